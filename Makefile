-include tools/tools.mk
include flow/config.mk

ifndef PNR
$(error tools/tools.mk defines PNR, the command that runs a place-and-route script)
endif

export RESULTS_DIR = build/flow
export SYNTH_NETLIST_FILES ?= $(or $(SYNTH_OUT),build/synth)/netlist.v
FLOW_SDC ?= constraints/$(DESIGN_NAME).sdc
MODES = func shift capture
MODE_SDC = constraints/$(1).sdc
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
define stamp
$(STAMPS)/$(1).sha256: FORCE $(2)
	@mkdir -p $$(@D) $(LOGS)
	@{ sha256sum $(2); printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))') '$(PNR)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PLATFORM_VARS = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS NUM_CORES
FLOOR_VARS = $(PLATFORM_VARS) CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE MACRO_PLACE_HALO \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V TAP_CELL_NAME PLACE_DENSITY MAKE_TRACKS
PLACE_VARS = $(PLATFORM_VARS) PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(eval $(call stamp,floorplan,$(SYNTH_NETLIST_FILES) flow/lib.tcl flow/floorplan.tcl,$(FLOOR_VARS)))
$(eval $(call stamp,scan,$(RESULTS_DIR)/1_floorplan.odb flow/lib.tcl flow/scan.tcl,$(PLATFORM_VARS)))
$(eval $(call stamp,power,$(RESULTS_DIR)/2_scan.odb flow/lib.tcl flow/power.tcl,$(PLATFORM_VARS)))
$(eval $(call stamp,place,$(RESULTS_DIR)/3_power.odb $(FLOW_SDC) flow/lib.tcl flow/place.tcl flow/scan_stitch.tcl,$(PLACE_VARS)))
$(eval $(call stamp,def,$(RESULTS_DIR)/4_place.odb flow/write_def.tcl,$(PLATFORM_VARS) TAP_CELL_NAME))
$(foreach m,$(MODES),$(eval $(call stamp,timing_$(m),$(RESULTS_DIR)/4_place.odb $(call MODE_SDC,$(m)) flow/lib.tcl flow/timing.tcl,$(PLATFORM_VARS))))

CORNER_VARS = $(PLACE_VARS) CORNERS FAST_LIB_FILES CLOCK_WIRE_LAYER CLOCK_TRUNK_LAYERS SET_RC_TCL
CTS_VARS = $(CORNER_VARS) MACRO_PLACE_HALO CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TOOL_ARGS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
ROUTE_VARS = $(CORNER_VARS) SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTE_LAYER_ADJUSTMENT FILL_CELLS
BACK_END_TCL = flow/lib.tcl flow/corners.tcl

$(eval $(call stamp,cts,$(RESULTS_DIR)/4_place.odb $(FLOW_SDC) $(BACK_END_TCL) flow/clock_report.tcl flow/cts.tcl,$(CTS_VARS)))
$(eval $(call stamp,route,$(RESULTS_DIR)/5_cts.odb $(FLOW_SDC) $(BACK_END_TCL) flow/route.tcl,$(ROUTE_VARS)))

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
	@grep -h '^MODE' $@

$(RESULTS_DIR)/5_cts.odb: $(STAMPS)/cts.sha256
	SDC_FILE=$(FLOW_SDC) $(PNR) -exit flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }
	@grep -h '^STAGE\|^TIMING' $(LOGS)/5_cts.log

$(RESULTS_DIR)/5_route.odb: $(STAMPS)/route.sha256
	SDC_FILE=$(FLOW_SDC) $(PNR) -exit flow/route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }
	@grep -h '^STAGE\|^TIMING' $(LOGS)/5_route.log

floorplan: $(RESULTS_DIR)/1_floorplan.odb
scan: $(RESULTS_DIR)/2_scan.odb
power: $(RESULTS_DIR)/3_power.odb
place: $(RESULTS_DIR)/4_place.odb
def: $(RESULTS_DIR)/4_place.def $(RESULTS_DIR)/4_place.v
timing: $(foreach m,$(MODES),$(RESULTS_DIR)/timing_$(m).rpt)
cts: $(RESULTS_DIR)/5_cts.odb
route: $(RESULTS_DIR)/5_route.odb

# CHECKS

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/config.mk $(foreach f,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(f))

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
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/4_place.def

image: $(RESULTS_DIR)/4_place.png

$(RESULTS_DIR)/4_place.png: $(RESULTS_DIR)/4_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ DEF_FILE=$< $(OPENROAD) -exit flow/image.tcl > $(LOGS)/image.log 2>&1

test: check-floorplan early
