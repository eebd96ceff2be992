# A speed grade's settings (GRADE=1200 reads flow/g1200.mk) come first, so that they hold over
# the defaults below and in the included files.
GRADE ?=
CONSTRAINT_FILES = $(wildcard constraints/*.sdc constraints/*/*.sdc)
ifneq ($(GRADE),)
include flow/g$(GRADE).mk
endif
-include tools/tools.mk
include flow/config.mk

ifndef PNR
$(error tools/tools.mk defines PNR, the command that runs a place-and-route script)
endif

export RESULTS_DIR = build/flow
export SYNTH_NETLIST_FILES ?= $(or $(SYNTH_OUT),build/synth)/netlist.v
FLOW_SDC ?= $(CONSTRAINTS_DIR)/$(DESIGN_NAME).sdc
MODES = func shift capture
MODE_SDC = $(CONSTRAINTS_DIR)/$(1).sdc
# The configuration and design description that sign-off and the own checks judge this build by.
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
DESIGN_FILE ?= design.json
STAMPS = $(RESULTS_DIR)/stamps
LOGS = $(RESULTS_DIR)/logs

.PHONY: all floorplan scan power place def timing image check-floorplan early test FORCE \
  cts route eco final gds handoff images signoff own-checks
.DELETE_ON_ERROR:

all: place def timing

# STAGE STAMPS

# A stage runs again only when the content of one of its inputs, or one of
# its settings, changes. Each stamp holds the hash of both and is rewritten
# only when that hash differs, so make sees the change through its date.
# A fourth argument puts the stamp in another folder.
define stamp
$(or $(4),$(STAMPS))/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D) $(LOGS)
	@{ sha256sum $(2); printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))') '$(PNR)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PLATFORM_VARS = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS NUM_CORES
FLOOR_VARS = $(PLATFORM_VARS) DIE_AREA CORE_AREA PLACE_SITE MACRO_PLACE_HALO \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V TAP_CELL_NAME PLACE_DENSITY MAKE_TRACKS
PLACE_VARS = $(PLATFORM_VARS) PLACE_DENSITY PLACE_ROUTE_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PITCH SPARE_VT ECO_TAP_PINS ECO_TAP_CELL ECO_HOOK_CELL

$(eval $(call stamp,floorplan,$(SYNTH_NETLIST_FILES) flow/lib.tcl flow/floorplan.tcl,$(FLOOR_VARS)))
$(eval $(call stamp,scan,$(RESULTS_DIR)/1_floorplan.odb flow/lib.tcl flow/scan.tcl,$(PLATFORM_VARS)))
$(eval $(call stamp,power,$(RESULTS_DIR)/2_scan.odb flow/lib.tcl flow/power.tcl,$(PLATFORM_VARS)))
$(eval $(call stamp,place,$(RESULTS_DIR)/3_power.odb $(CONSTRAINT_FILES) flow/lib.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(PLACE_VARS)))
$(eval $(call stamp,def,$(RESULTS_DIR)/4_place.odb flow/write_def.tcl,$(PLATFORM_VARS) TAP_CELL_NAME))
$(foreach m,$(MODES),$(eval $(call stamp,timing_$(m),$(RESULTS_DIR)/4_place.odb $(CONSTRAINT_FILES) flow/lib.tcl flow/timing.tcl flow/group_timing.tcl,$(PLATFORM_VARS))))

CORNER_VARS = $(PLACE_VARS) CORNERS FAST_LIB_FILES CLOCK_WIRE_LAYER CLOCK_TRUNK_LAYERS SET_RC_TCL SHIFT_SDC_FILE
CTS_VARS = $(CORNER_VARS) MACRO_PLACE_HALO PORT_BUFFER CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TOOL_ARGS CLOCK_CONTROLLER_CENTRE CLOCK_CONTROLLER_SHARE UNIT_GATE_SINKS UNIT_GATE_CELL \
  CLOCK_ROOT_WIRE_BUFFER CLOCK_ROOT_WIRE_SHARES UNIT_GATE_LARGE_CELL UNIT_GATE_LARGE_LOAD UNIT_GATE_INPUT_BUFFER \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
ROUTE_VARS = $(CORNER_VARS) SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTE_LAYER_ADJUSTMENT FILL_CELLS
BACK_END_TCL = flow/lib.tcl flow/corners.tcl

$(eval $(call stamp,cts,$(RESULTS_DIR)/4_place.odb $(CONSTRAINT_FILES) $(BACK_END_TCL) flow/clock_report.tcl flow/cts.tcl,$(CTS_VARS)))
$(eval $(call stamp,route,$(RESULTS_DIR)/5_cts.odb $(CONSTRAINT_FILES) $(BACK_END_TCL) flow/route.tcl,$(ROUTE_VARS)))

# The ECO stage runs only when ECO_ENDPOINTS names a file of endpoints; the
# final stage then takes its database in place of the routed one.
ECO_ENDPOINTS ?=
ECO_SPEF_DIR ?= build/signoff/$(DESIGN_NAME)/parasitics
ROUTED_ODB = $(RESULTS_DIR)/$(if $(ECO_ENDPOINTS),5_eco,5_route).odb
$(eval $(call stamp,eco,$(RESULTS_DIR)/5_route.odb $(ECO_ENDPOINTS) $(CONSTRAINT_FILES) $(BACK_END_TCL) flow/eco.tcl,$(ROUTE_VARS) RCX_RULES ECO_SPEF_DIR ECO_SPEF_FILES ECO_HOLD_CELL))
$(eval $(call stamp,final,$(ROUTED_ODB) $(BACK_END_TCL) flow/finish.tcl,$(CORNER_VARS)))

# STAGES

$(RESULTS_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(PNR) -exit flow/floorplan.tcl > $(LOGS)/1_floorplan.log 2>&1 || { tail -20 $(LOGS)/1_floorplan.log; exit 1; }
	@grep -h '^STAGE' $(LOGS)/1_floorplan.log

$(RESULTS_DIR)/2_scan.odb: $(STAMPS)/scan.sha256
	$(PNR) -exit flow/scan.tcl > $(LOGS)/2_scan.log 2>&1 || { tail -20 $(LOGS)/2_scan.log; exit 1; }
	@grep -h '^STAGE' $(LOGS)/2_scan.log

$(RESULTS_DIR)/3_power.odb: $(STAMPS)/power.sha256
	$(PNR) -exit flow/power.tcl > $(LOGS)/3_power.log 2>&1 || { tail -20 $(LOGS)/3_power.log; exit 1; }
	@grep -h '^STAGE' $(LOGS)/3_power.log

$(RESULTS_DIR)/4_place.odb: $(STAMPS)/place.sha256
	SDC_FILE=$(FLOW_SDC) $(PNR) -exit flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }
	@grep -h '^STAGE' $(LOGS)/4_place.log

$(RESULTS_DIR)/4_place.def $(RESULTS_DIR)/4_place.v &: $(STAMPS)/def.sha256
	$(PNR) -exit flow/write_def.tcl > $(LOGS)/4_place_def.log 2>&1 || { tail -20 $(LOGS)/4_place_def.log; exit 1; }

$(RESULTS_DIR)/timing_%.rpt: $(STAMPS)/timing_%.sha256
	SDC_FILE=$(call MODE_SDC,$*) MODE=$* $(PNR) -exit flow/timing.tcl > $(LOGS)/timing_$*.log 2>&1 || { tail -20 $(LOGS)/timing_$*.log; exit 1; }
	@grep -h '^MODE\|^GROUP' $@

$(RESULTS_DIR)/5_cts.odb: $(STAMPS)/cts.sha256
	SDC_FILE=$(FLOW_SDC) $(PNR) -exit flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }
	@grep -h '^STAGE\|^TIMING' $(LOGS)/5_cts.log

$(RESULTS_DIR)/5_route.odb: $(STAMPS)/route.sha256
	SDC_FILE=$(FLOW_SDC) $(PNR) -exit flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }
	@grep -h '^STAGE\|^TIMING' $(LOGS)/5_route.log

$(RESULTS_DIR)/5_eco.odb: $(STAMPS)/eco.sha256
	SDC_FILE=$(FLOW_SDC) ECO_ENDPOINTS=$(ECO_ENDPOINTS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  $(PNR) -exit flow/eco.tcl > $(LOGS)/5_eco.log 2>&1 || { tail -20 $(LOGS)/5_eco.log; exit 1; }
	@grep -h '^STAGE\|^TIMING' $(LOGS)/5_eco.log

FINAL = $(addprefix $(RESULTS_DIR)/6_final.,odb def v lef)

$(FINAL) &: $(STAMPS)/final.sha256
	ROUTED_ODB=$(ROUTED_ODB) $(PNR) -exit flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }
	@grep -h '^STAGE\|^SLVT' $(LOGS)/6_final.log

# GDS

# KLayout finds the LEFs of the technology file relative to the DEF's own
# folder, so the file is written for build/flow. The macros have no layout
# and stream as empty cells.
KLAYOUT_TECH = $(RESULTS_DIR)/klayout.lyt
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_64x64|fakeram7_64x256

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='^($(GDS_ALLOW_EMPTY))$$' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@grep -h 'WARNING\|ERROR' $(LOGS)/6_gds.log || true

# HAND-OFF VIEWS

# Liberty and SPEF come from one session a corner, with constraints that
# name no driving cell, since a driver would count into every arc. Each
# mode's constraints are written flat against this layout's clock arrival.
HANDOFF_DIR = $(RESULTS_DIR)/handoff
VIEW_SDC_DIR = $(HANDOFF_DIR)/undriven
HANDOFF = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME).,lef v slow.lib fast.lib slow.spef fast.spef) \
  $(foreach m,$(MODES),$(HANDOFF_DIR)/$(m).sdc) $(RESULTS_DIR)/pin_table.csv

VIEW_FUNC_SDC = $(VIEW_SDC_DIR)/$(call MODE_SDC,func)

$(VIEW_FUNC_SDC): $(CONSTRAINT_FILES)
	for file in $(CONSTRAINT_FILES); do \
	  mkdir -p $(VIEW_SDC_DIR)/$$(dirname $$file) && sed '/^set_driving_cell/d' $$file > $(VIEW_SDC_DIR)/$$file || exit 1; \
	done

$(HANDOFF_DIR)/$(DESIGN_NAME).%.lib $(HANDOFF_DIR)/$(DESIGN_NAME).%.spef &: $(RESULTS_DIR)/6_final.odb $(VIEW_FUNC_SDC) flow/views.tcl
	VIEW_CORNER=$* SDC_FILE=$(VIEW_FUNC_SDC) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR) -exit flow/views.tcl > $(LOGS)/view_$*.log 2>&1 || { tail -20 $(LOGS)/view_$*.log; exit 1; }

$(HANDOFF_DIR)/%.sdc: $(RESULTS_DIR)/6_final.odb $(CONSTRAINT_FILES) flow/mode_sdc.tcl
	@mkdir -p $(@D)
	MODE=$* SDC_FILE=$(call MODE_SDC,$*) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR) -exit flow/mode_sdc.tcl > $(LOGS)/sdc_$*.log 2>&1 || { tail -20 $(LOGS)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME).%: $(RESULTS_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# PICTURES

# The global router's overflow edges, drawn over the die with its macros and pins.
$(RESULTS_DIR)/5_congestion.png: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/5_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/5_global_route_congestion.rpt $(@:.png=.ppm)
	convert $(@:.png=.ppm) $@

$(RESULTS_DIR)/6_final.png: $(RESULTS_DIR)/6_final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ DEF_FILE=$< $(OPENROAD) -exit flow/image.tcl > $(LOGS)/image_final.log 2>&1

floorplan: $(RESULTS_DIR)/1_floorplan.odb
scan: $(RESULTS_DIR)/2_scan.odb
power: $(RESULTS_DIR)/3_power.odb
place: $(RESULTS_DIR)/4_place.odb
def: $(RESULTS_DIR)/4_place.def $(RESULTS_DIR)/4_place.v
timing: $(foreach m,$(MODES),$(RESULTS_DIR)/timing_$(m).rpt)
cts: $(RESULTS_DIR)/5_cts.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/5_eco.odb
final: $(FINAL)
gds: $(RESULTS_DIR)/6_final.gds
handoff: $(HANDOFF)
images: $(RESULTS_DIR)/4_place.png $(RESULTS_DIR)/6_final.png $(RESULTS_DIR)/5_congestion.png

# CHECKS

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/config.mk $(foreach f,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(f))$(if $(SPARE_PITCH), --spare-pitch $(SPARE_PITCH))

# The check must pass on the placed design and fail each bad case on every
# rule that the case's first line names.
check-floorplan: $(RESULTS_DIR)/4_place.def
	$(FLOORPLAN_CHECK) $(RESULTS_DIR)/4_place.def
	@for case in tests/cases/floorplan_*.def; do \
	  $(FLOORPLAN_CHECK) $$case > $(LOGS)/$$(basename $$case).log 2>&1 && { echo "$$case: accepted"; exit 1; }; \
	  sed -n '1s/^# expect FAIL: //p' $$case | tr ',' '\n' | sed 's/^ *//' | while read -r rule; do \
	    grep -q "^FAIL $$rule:" $(LOGS)/$$(basename $$case).log || { echo "$$case: not failed on $$rule"; exit 1; }; \
	  done || exit 1; \
	  echo "$$case: rejected on $$(sed -n '1s/^# expect FAIL: //p' $$case)"; \
	done

early: $(RESULTS_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/4_place.def

image: $(RESULTS_DIR)/4_place.png

$(RESULTS_DIR)/4_place.png: $(RESULTS_DIR)/4_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ DEF_FILE=$< $(OPENROAD) -exit flow/image.tcl > $(LOGS)/image.log 2>&1

test: check-floorplan early

# The paths of scan_en's bound in capture and of the reset pins' bound, on the final layout.
.PHONY: bound-report
bound-report: $(RESULTS_DIR)/6_final.odb $(HANDOFF_DIR)/$(DESIGN_NAME).slow.spef
	for mode in capture func; do \
	  BOUND_MODE=$$mode SDC_FILE=$(CONSTRAINTS_DIR)/$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/bound_report.tcl \
	    > $(LOGS)/bound_$$mode.log 2>&1 || { tail -20 $(LOGS)/bound_$$mode.log; exit 1; }; \
	  sed -n '/^===/,$$p' $(LOGS)/bound_$$mode.log | grep -v '^\[INFO'; \
	done

# Runs a script of one's own in the layout tool with the flow's settings, to look into a stage.
.PHONY: inspect
inspect:
	$(PNR) -exit $(SCRIPT)

# SIGN-OFF

# Release 1.5 is built again from the sources, release 1.4's layout first and the metal-only change
# on it, to GDS and the hand-off views, before the sign-off command and the project's own checks
# run. Both run whatever the other gives, and the target fails if either does.
signoff:
	rm -rf build/g1200 $(R14_SOURCES) $(R15_SOURCES) $(R15_DIR)
	$(MAKE) g1200-release
	$(MAKE) r15-release
	signoff run signoff/$(DESIGN_NAME)_r15.toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) r15-own-checks || status=1; \
	exit $$status

# PATCHED SOURCES
# main's sources are release 1.0's and stay as they are. A release's patches apply to a copy of them,
# from which its bench, model tests and synthesis run. $(1) is the copy's folder, $(2) its patches.
SOURCE_TREES = rtl models model tb tests design.json doc
SOURCE_FILES = $(shell git ls-files $(SOURCE_TREES) 2> /dev/null || find $(SOURCE_TREES) -type f -not -path '*/__pycache__/*' | sort)

define patched_sources
$(eval $(call stamp,$(notdir $(1)),$(2) $(SOURCE_FILES) scripts/eco_design.py,,build/source_stamps))
$(1)/design.json: build/source_stamps/$(notdir $(1)).sha256
	rm -rf $(1) && mkdir -p $(1)/src
	@tar -cf - $(SOURCE_FILES) | tar -xf - -C $(1)/src
	for file in $(2); do patch -s -p1 -d $(1)/src < $$$$file || exit 1; done
	python3 scripts/eco_design.py $(1)/src/design.json --root $(1)/src --output $$@
endef

# The project's own checks on the final layout hang on this target from
# their own include.
own-checks: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds

include scripts/checks.mk

# RELEASE 1.4: THE 1.2 GHZ GRADE, AND THE BASE OF RELEASE 1.5
# Release 1.3's sources with the mends of eco/release_1_4.patch, laid out anew at clk_smp 1.2 GHz
# by the same flow, with the settings of flow/g1200.mk in build/g1200 and spare-cell clusters in
# the base layers. g1200-TARGET makes TARGET for the grade once the sources are in place (g1200-gds,
# g1200-handoff, g1200-own-checks, g1200-early and so on). The ECO stages of release 1.1
# (flow/eco.tcl, flow/eco_function.tcl, scripts/eco_edits.py, tools/eco.mk) and release 1.3's
# mapping onto the spares (flow/eco_spare.tcl, the main of scripts/spare_edits.py) are not part
# of this build; they run at commit 371cb3a.
G1200_PERIOD_NS = 0.833333
R14_SOURCES = build/r14src
R14_PATCHES = eco/fit_window_reset.patch eco/drop_count_clear.patch eco/release_1_4.patch

# The copy belongs to the top level: a grade's own make takes it as files.
ifeq ($(GRADE),)
$(eval $(call patched_sources,$(R14_SOURCES),$(R14_PATCHES)))
endif

.PHONY: release r14-src r14-model r14-mutants

r14-src: $(R14_SOURCES)/design.json

g1200-%: $(R14_SOURCES)/design.json
	$(MAKE) --no-print-directory GRADE=1200 $*

# A grade's release is its GDS and hand-off views, and the design description that sign-off reads.
release: gds handoff $(DESIGN_FILE)

ifneq ($(GRADE),)
$(DESIGN_FILE): $(SYNTH_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --period-ns $(G$(GRADE)_PERIOD_NS) --sdc $(FLOW_SDC) --output $@

grade-design: $(DESIGN_FILE)
endif

r14-model: $(R14_SOURCES)/design.json
	cd $(R14_SOURCES)/src && python3 -m pytest -q -p no:cacheprovider model
	cd $(R14_SOURCES)/src && python3 tests/cases/gen_cases.py --check

# The bench must catch each hand-made mutant of the drop count's clear (tests/cases/drop_clear_*.sed).
r14-mutants: $(R14_SOURCES)/design.json
	PERIOD_NS=$(G1200_PERIOD_NS) scripts/drop_clear_mutants.sh $(R14_SOURCES)/src build/drop_clear_mutants

# The README's picture: release 1.4's routed layout, 640 pixels across.
.PHONY: r14-picture
r14-picture:
	$(MAKE) --no-print-directory g1200-release
	$(MAKE) --no-print-directory GRADE=1200 build/g1200/flow/6_final.png
	convert build/g1200/flow/6_final.png -resize 640x -colors 256 doc/layout_1400.png

# RELEASE 1.5: A METAL-ONLY CHANGE ON RELEASE 1.4
# Release 1.4's layout (make g1200-release) is the base. The mend of eco/release_1_5.patch, applied
# after release 1.4's patches to a copy of the sources, is mapped onto the base's spare cells, and
# the unit gate over its share of the clk_smp insertion hands its far leaf buffers to other copies
# of the same gate. The changed nets are routed with every other wire held, and the final
# database, GDS and views come from the grade's rules in build/r15.
R15_SOURCES = build/r15src
R15_PATCHES = $(R14_PATCHES) eco/release_1_5.patch
R15_DIR = build/r15
R15_FLOW = $(R15_DIR)/flow
R15_STAMPS = $(R15_DIR)/stamps
R15_SYNTH = $(R15_DIR)/synth/$(DESIGN_TOP).v
R15_GRADE = GRADE=1200 GRADE_DIR=$(R15_DIR) GRADE_SOURCES=$(R15_SOURCES) \
  GRADE_CONFIG=signoff/$(DESIGN_NAME)_r15.toml
BASE15_RESULTS := build/g1200/flow
BASE15_SYNTH := build/g1200/synth/$(DESIGN_TOP).v

R15_LOGIC_EDITS = $(R15_DIR)/edits_logic.txt
R15_CLOCK_EDITS = $(R15_DIR)/edits_clock.txt
R15_HOLD_EDITS = $(R15_DIR)/edits_hold.txt
R15_PASS1 = $(R15_DIR)/pass1
R15_ODB = $(R15_FLOW)/5_eco_spare.odb
# The changed clock nets had wires up to M7, the trunk layers; every other net is held.
R15_ROUTE_LAYERS = M2-M7
# The plan's share of the clk_smp insertion for a unit gate (specification, Clock plan). A gate
# over it keeps its leaves within 12 um, which leaves it the 8 to 11 fF of the copies that meet
# the share, and hands the rest to copies whose gated clock comes within 10 ps of its own.
R15_GATE_SHARE_PS = 35
R15_LEAF_REACH_UM = 12
R15_ARRIVAL_WINDOW_PS = 10
# A scan hop that the leaf moves bring under 8 ps of hold at the fast corner takes a spare buffer;
# release 1.4's worst hold there was 8.8 ps at sign-off.
R15_HOLD_MARGIN_PS = 8

.PHONY: r15-src r15-synth r15-edits r15-layout r15-release r15-own-checks r15-model r15-mutants

# These rules belong to the top level: a grade's own make takes their results as files.
ifeq ($(GRADE),)
$(eval $(call patched_sources,$(R15_SOURCES),$(R15_PATCHES)))

$(R15_SYNTH): $(R15_SOURCES)/design.json
	$(MAKE) --no-print-directory $(R15_GRADE) synth

# The spares that build the new term (scripts/done_owed_edits.py).
$(eval $(call stamp,r15_logic_edits,$(R15_SYNTH) $(BASE15_SYNTH) $(BASE15_RESULTS)/6_final.def $(BASE15_RESULTS)/4_place_spares.txt scripts/done_owed_edits.py scripts/spare_edits.py scripts/netlist_cones.py,,$(R15_STAMPS)))

$(R15_LOGIC_EDITS): $(R15_STAMPS)/r15_logic_edits.sha256
	python3 scripts/done_owed_edits.py --old $(BASE15_SYNTH) --new $(R15_SYNTH) --rtl $(R15_SOURCES)/src \
	  $(foreach lib,$(filter-out %SEQ_%,$(LIB_FILES)),--liberty $(lib)) --layout $(BASE15_RESULTS)/6_final.def \
	  --spares $(BASE15_RESULTS)/4_place_spares.txt --output $@ | tee $(R15_DIR)/edits_logic.log

# The leaf moves of the unit gates over their share, from the base's extracted parasitics.
$(eval $(call stamp,r15_clock_edits,$(BASE15_RESULTS)/6_final.odb $(BASE15_RESULTS)/handoff/$(DESIGN_NAME).slow.spef $(BASE15_RESULTS)/handoff/$(DESIGN_NAME).fast.spef constraints/g1200/func.sdc flow/eco_clock_edits.tcl flow/clock_report.tcl flow/corners.tcl flow/lib.tcl,R15_GATE_SHARE_PS R15_LEAF_REACH_UM R15_ARRIVAL_WINDOW_PS,$(R15_STAMPS)))

$(R15_CLOCK_EDITS): $(R15_STAMPS)/r15_clock_edits.sha256
	@mkdir -p $(R15_DIR)
	ECO_START_ODB=$(BASE15_RESULTS)/6_final.odb ECO_SDC=constraints/g1200/func.sdc \
	  ECO_SPEF_DIR=$(BASE15_RESULTS)/handoff ECO_CLOCK=clk_smp ECO_GATE_SHARE_PS=$(R15_GATE_SHARE_PS) \
	  ECO_LEAF_REACH_UM=$(R15_LEAF_REACH_UM) ECO_ARRIVAL_WINDOW_PS=$(R15_ARRIVAL_WINDOW_PS) \
	  ECO_CLOCK_EDITS=$@ $(PNR) -exit flow/eco_clock_edits.tcl > $(R15_DIR)/edits_clock.log 2>&1 \
	  || { tail -20 $(R15_DIR)/edits_clock.log; exit 1; }
	@grep -h '^ECO' $(R15_DIR)/edits_clock.log

# One pass of the change on the base, in folder $(1) with the edit lists $(2).
define r15_pass
	@mkdir -p $(1)/logs
	ECO_START_ODB=$(BASE15_RESULTS)/6_final.odb ECO_EDITS="$(2)" RESULTS_DIR=$(1) \
	  $(PNR) -exit flow/eco_metal.tcl > $(1)/logs/5_eco_edits.log 2>&1 || { tail -20 $(1)/logs/5_eco_edits.log; exit 1; }
	@grep -h '^STAGE\|^ECO' $(1)/logs/5_eco_edits.log
	ECO_ROUTE_LAYERS=$(R15_ROUTE_LAYERS) RESULTS_DIR=$(1) $(PNR) -exit flow/eco_route.tcl > $(1)/logs/5_eco_route.log 2>&1 \
	  || { tail -20 $(1)/logs/5_eco_route.log; exit 1; }
	@grep -h '^ECO\|DRT-0199' $(1)/logs/5_eco_route.log | tail -3
	python3 scripts/splice_routes.py $(1)/5_eco_edits.def $(1)/5_eco_scratch.def \
	  --nets $(1)/eco_nets.txt --branches $(1)/eco_branches.txt --output $(1)/5_eco_spare.def
	RESULTS_DIR=$(1) $(PNR) -exit flow/eco_load.tcl > $(1)/logs/5_eco_load.log 2>&1 \
	  || { tail -20 $(1)/logs/5_eco_load.log; exit 1; }
	@grep -h '^STAGE' $(1)/logs/5_eco_load.log
endef

R15_PASS_FILES = $(BASE15_RESULTS)/6_final.odb flow/lib.tcl flow/eco_metal.tcl flow/eco_route.tcl flow/eco_load.tcl \
  scripts/splice_routes.py

# First pass: the DONE hold and the leaf moves, to find the scan hops that the moves bring under
# the hold margin.
$(eval $(call stamp,r15_pass1,$(R15_PASS_FILES) $(R15_LOGIC_EDITS) $(R15_CLOCK_EDITS),$(ROUTE_VARS) R15_ROUTE_LAYERS,$(R15_STAMPS)))

$(R15_PASS1)/5_eco_spare.odb: $(R15_STAMPS)/r15_pass1.sha256
	$(call r15_pass,$(R15_PASS1),$(R15_LOGIC_EDITS) $(R15_CLOCK_EDITS))

$(eval $(call stamp,r15_hold_edits,$(R15_PASS1)/5_eco_spare.odb $(R15_LOGIC_EDITS) $(R15_CLOCK_EDITS) $(BASE15_RESULTS)/4_place_spares.txt constraints/g1200/func.sdc flow/eco_hold_edits.tcl flow/corners.tcl flow/lib.tcl,R15_HOLD_MARGIN_PS RCX_RULES,$(R15_STAMPS)))

$(R15_HOLD_EDITS): $(R15_STAMPS)/r15_hold_edits.sha256
	ECO_ROUTED_ODB=$(R15_PASS1)/5_eco_spare.odb ECO_SDC=constraints/g1200/func.sdc \
	  ECO_EDITS="$(R15_LOGIC_EDITS) $(R15_CLOCK_EDITS)" ECO_SPARES=$(BASE15_RESULTS)/4_place_spares.txt \
	  ECO_HOLD_MARGIN_PS=$(R15_HOLD_MARGIN_PS) ECO_HOLD_EDITS=$@ $(PNR) -exit flow/eco_hold_edits.tcl \
	  > $(R15_DIR)/edits_hold.log 2>&1 || { tail -20 $(R15_DIR)/edits_hold.log; exit 1; }
	@grep -h '^ECO' $(R15_DIR)/edits_hold.log

# The change itself: all three edit lists on the base.
$(eval $(call stamp,r15_spare,$(R15_PASS_FILES) $(R15_LOGIC_EDITS) $(R15_CLOCK_EDITS) $(R15_HOLD_EDITS),$(ROUTE_VARS) R15_ROUTE_LAYERS,$(R15_STAMPS)))

$(R15_ODB): $(R15_STAMPS)/r15_spare.sha256
	$(call r15_pass,$(R15_FLOW),$(R15_LOGIC_EDITS) $(R15_CLOCK_EDITS) $(R15_HOLD_EDITS))
endif

r15-src: $(R15_SOURCES)/design.json
r15-synth: $(R15_SYNTH)
r15-edits: $(R15_LOGIC_EDITS) $(R15_CLOCK_EDITS) $(R15_HOLD_EDITS)
r15-layout: $(R15_ODB)

r15-release: $(R15_ODB)
	$(MAKE) --no-print-directory $(R15_GRADE) ROUTED_ODB=$(R15_ODB) release

r15-own-checks: r15-release
	$(MAKE) --no-print-directory $(R15_GRADE) ROUTED_ODB=$(R15_ODB) own-checks \
	  OWN_START_ODB=$(BASE15_RESULTS)/2_scan.odb OWN_CHAINS=$(BASE15_RESULTS)/4_place_chains.txt \
	  OWN_SPARES=$(BASE15_RESULTS)/4_place_spares.txt

r15-model: $(R15_SOURCES)/design.json
	cd $(R15_SOURCES)/src && python3 -m pytest -q -p no:cacheprovider model
	cd $(R15_SOURCES)/src && python3 tests/cases/gen_cases.py --check

# The bench must catch each hand-made mutant of the drop count's clear (tests/cases/drop_clear_*.sed),
# and release 1.4's DONE hold (tests/cases/done_owed_release_1_4.sed).
r15-mutants: $(R15_SOURCES)/design.json
	PERIOD_NS=$(G1200_PERIOD_NS) MUTANTS="$(wildcard tests/cases/drop_clear_*.sed) tests/cases/done_owed_release_1_4.sed" \
	  scripts/drop_clear_mutants.sh $(R15_SOURCES)/src build/r15_mutants

# The README's picture: release 1.5's routed layout, 640 pixels across.
.PHONY: r15-picture
r15-picture: r15-release
	$(MAKE) --no-print-directory $(R15_GRADE) ROUTED_ODB=$(R15_ODB) $(R15_FLOW)/6_final.png
	convert $(R15_FLOW)/6_final.png -resize 640x -colors 256 doc/layout_1500.png

# CONTINUOUS INTEGRATION
# Release 1.4's model tests, the sign-off command's lock, design, bench, mutant and coverage checks,
# the flow through global placement (spare cells included) with its guard, the placed netlist proved
# equal to the RTL, the early sign-off of the placed layout, the floorplan check, and the hand-made
# mutants of the drop count's clear. Every step runs, and the last line counts them.
CI_STEPS = ci-model ci-signoff g1200-guard g1200-guard-bad g1200-equiv-layout g1200-ci-early \
  g1200-check-floorplan r15-mutants
CI_ONLY = lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-signoff ci-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model: r15-model

# The grade's bench runs at its own clk_smp period, from its design description.
ci-signoff: $(R15_SOURCES)/design.json
	$(MAKE) --no-print-directory $(R15_GRADE) grade-design
	signoff run signoff/$(DESIGN_NAME)_r15.toml --only $(CI_ONLY) -j 8 --out build/signoff/ci

ci-early: $(RESULTS_DIR)/4_place.def $(DESIGN_FILE)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/4_place.def -j 8 --out build/signoff/ci-early$(GRADE)
