# PLATFORM
export DESIGN_NAME = interleave_cal
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export LIB_FILES = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export NUM_CORES = 4

# FLOORPLAN
# The outline was derived at the RTL freeze for 52% starting utilization and is now fixed.
export DIE_AREA = 0 0 196.992 123.120
export CORE_AREA = 1.08 1.08 195.912 122.040
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# PLACEMENT
export PLACE_DENSITY = 0.62
# Share of routing capacity that placement's route estimate aims at.
export PLACE_ROUTE_TARGET = 0.9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Spare-cell clusters on a grid of this pitch in um (none when empty), of this threshold.
export SPARE_PITCH ?=
export SPARE_VT = L
# Load pins given a driver of their own for a planned change (none when empty), and its cells.
export ECO_TAP_PINS ?=
export ECO_TAP_CELL = BUFx4_ASAP7_75t_L
export ECO_HOOK_CELL = AOI21x1_ASAP7_75t_L

# CORNERS
# From the clock tree on, every stage times the slow and the fast corner.
# The macros have a typical view only, which serves both.
export CORNERS = slow fast
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))

# Buffer beside each port that switches.
export PORT_BUFFER = BUFx4_ASAP7_75t_R
# The folder of the mode constraints (a speed grade has its own), and shift mode's constraints,
# timed with the flow's from the clock tree on.
CONSTRAINTS_DIR ?= constraints
export SHIFT_SDC_FILE = $(CONSTRAINTS_DIR)/shift.sdc

# CLOCK TREE
# Every clock-tree cell is SLVT. Clock wires are estimated on M5, the
# middle of the layers that leaves and trunks take, and trunks route on M6
# and M7.
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_LAYERS = M6-M7
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 24
# Most registers under one unit clock gate before the gate is copied (no copies at this grade).
export UNIT_GATE_SINKS =
export UNIT_GATE_CELL =
# Unit gates that drive more than the load in fF once the tree stands take the larger cell, and
# a gate that drives buffers alone takes them onto its clock input, resized to the input buffer,
# where its trunk leaves room (neither at this grade).
export UNIT_GATE_LARGE_CELL =
export UNIT_GATE_LARGE_LOAD = 10
export UNIT_GATE_INPUT_BUFFER =
# Domains whose controller moves to the middle of its clock pins (none at this grade).
export CLOCK_CONTROLLER_CENTRE =
export CLOCK_CONTROLLER_SHARE = 1.0
# Cell of the buffers placed on a moved controller's root wire before the tree, and where they
# stand, as shares of the wire's length from the pin (none at this grade).
export CLOCK_ROOT_WIRE_BUFFER =
export CLOCK_ROOT_WIRE_SHARES = 0
export CTS_CLUSTER_DIAMETER = 40
# Skew bound of the tree itself, in ps, below the 80 ps of the specification
# to leave room for the macro pins and routing.
export CTS_MAX_SKEW = 50
# Slack margins of repair, in ps. Hold is repaired with the fast corner loaded.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Capacity kept back on every routing layer for the detailed router.
export ROUTE_LAYER_ADJUSTMENT = 0.25
# Fill of each flavour, since the filler's implant must match its neighbours'.
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ECO
# Sign-off names its parasitics by the kit's corner; each maps to ours.
export ECO_SPEF_FILES = slow SS.spef fast FF.spef shift_fast FF.spef
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
