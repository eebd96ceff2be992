# OWN CHECKS
# Each check passes on the design and must fail on its bad case in
# tests/cases, on the items named below.

OWN_CHECKS_DIR = build/checks
# The configuration that the build is judged by, with the files it includes.
SIGNOFF_FILES := $(SIGNOFF_CONFIG) $(shell python3 -c 'import sys, tomllib; included = tomllib.load(open(sys.argv[1], "rb")).get("include", []); \
  print(*([included] if isinstance(included, str) else included))' $(SIGNOFF_CONFIG))
OWN_NETLIST ?= $(RESULTS_DIR)/6_final.v
OWN_CHAINS ?= $(RESULTS_DIR)/4_place_chains.txt
OWN_FINAL_ODB ?= $(RESULTS_DIR)/6_final.odb
OWN_START_ODB ?= $(RESULTS_DIR)/2_scan.odb
OWN_SPEF_DIR ?= $(HANDOFF_DIR)
OWN_SYNTH ?= $(SYNTH_NETLIST_FILES)
OWN_RTL_FILES ?= $(RTL_FILES)
SIMULATE = tools/simulate.sh
MACRO_MODELS = models/fakeregfile_64x64.sv models/fakeram7_64x256.sv
SIM_ARGUMENTS = $(foreach lib,$(LIB_FILES),--liberty $(lib)) $(foreach model,$(MACRO_MODELS),--model $(model)) \
  --simulate $(SIMULATE)
# A layout with spare cells lists them, and their flops stand off the chains.
OWN_SPARES ?= $(if $(SPARE_PITCH),$(RESULTS_DIR)/4_place_spares.txt)
SCAN_CHECK = python3 scripts/scan_shift.py $(SIM_ARGUMENTS) --bench tests/scan_shift_tb.sv $(if $(OWN_SPARES),--spares $(OWN_SPARES))
CLOCK_CHECK = python3 scripts/clock_pulses.py $(SIM_ARGUMENTS) --design $(DESIGN_FILE) --bench tests/clock_controller_tb.sv
UNKNOWN_CHECK = python3 scripts/unknown_outputs.py $(SIM_ARGUMENTS) --design $(DESIGN_FILE) --bench tests/unknown_outputs_tb.sv
TARGET_CHECK = python3 scripts/check_targets.py --synth $(OWN_SYNTH)
TARGET_REPORTS = $(foreach m,$(MODES),$(OWN_CHECKS_DIR)/targets/$(m).rpt)
# The build's mode constraints and the shared files that a grade's mode files source.
TARGET_SDC = $(sort $(wildcard $(CONSTRAINTS_DIR)/*.sdc constraints/*.sdc))

.PHONY: own-checks own-checks-bad scan-shift unknown-outputs clock-pulses check-targets \
  pin-table pin-table-bad doc-pins exception-table exception-table-bad lef-pins lef-pins-bad \
  view-corners view-corners-bad pin-table-grade pin-table-grade-bad

own-checks: scan-shift unknown-outputs clock-pulses check-targets own-checks-bad \
  pin-table pin-table-bad exception-table exception-table-bad lef-pins lef-pins-bad view-corners view-corners-bad \
  liberty-arcs liberty-arcs-bad handoff-sdc handoff-sdc-bad
ifneq ($(GRADE),)
own-checks: pin-table-grade pin-table-grade-bad
endif

scan-shift: $(OWN_NETLIST) $(OWN_CHAINS)
	@mkdir -p $(OWN_CHECKS_DIR)
	$(SCAN_CHECK) --chains $(OWN_CHAINS) --work $(OWN_CHECKS_DIR)/scan $(OWN_NETLIST) > $(OWN_CHECKS_DIR)/scan.log; status=$$?; cat $(OWN_CHECKS_DIR)/scan.log; exit $$status

unknown-outputs: $(DESIGN_FILE)
	@mkdir -p $(OWN_CHECKS_DIR)
	$(UNKNOWN_CHECK) --work $(OWN_CHECKS_DIR)/unknown $(OWN_RTL_FILES) > $(OWN_CHECKS_DIR)/unknown.log; status=$$?; cat $(OWN_CHECKS_DIR)/unknown.log; exit $$status

clock-pulses: $(OWN_NETLIST) $(DESIGN_FILE)
	@mkdir -p $(OWN_CHECKS_DIR)
	$(CLOCK_CHECK) --work $(OWN_CHECKS_DIR)/clocks $(OWN_NETLIST) > $(OWN_CHECKS_DIR)/clocks.log; status=$$?; cat $(OWN_CHECKS_DIR)/clocks.log; exit $$status

# TARGET REPORTS
# One report of the database before placement, for the starting
# utilization, and one of the final database in each mode.
$(OWN_CHECKS_DIR)/targets/start.rpt: $(OWN_START_ODB) flow/target_report.tcl $(BACK_END_TCL) flow/clock_report.tcl
	@mkdir -p $(@D)
	TARGET_DB=$< TARGET_REPORT=$@ SDC_FILE= $(PNR) -exit flow/target_report.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -20 $(@:.rpt=.log); exit 1; }

$(OWN_CHECKS_DIR)/targets/%.rpt: $(OWN_FINAL_ODB) $(call MODE_SDC,%) $(foreach c,$(CORNERS),$(OWN_SPEF_DIR)/$(DESIGN_NAME).$(c).spef) \
  flow/target_report.tcl $(BACK_END_TCL) flow/clock_report.tcl
	@mkdir -p $(@D)
	TARGET_DB=$< TARGET_REPORT=$@ SDC_FILE=$(call MODE_SDC,$*) MODE=$* TARGET_SPEF_DIR=$(OWN_SPEF_DIR) \
	  $(PNR) -exit flow/target_report.tcl > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }

check-targets: $(OWN_CHECKS_DIR)/targets/start.rpt $(TARGET_REPORTS) $(OWN_SYNTH)
	$(TARGET_CHECK) --start $< $(foreach r,$(TARGET_REPORTS),--report $(r)) $(foreach f,$(TARGET_SDC),--sdc $(f)) \
	  > $(OWN_CHECKS_DIR)/targets.log; status=$$?; cat $(OWN_CHECKS_DIR)/targets.log; exit $$status

# BAD CASES
# Runs a check that must fail, then requires a line "FAIL ITEM" for each
# item of the list, which is separated by semicolons.
define expect_fail
	@mkdir -p $(OWN_CHECKS_DIR)/bad
	@$(2) > $(OWN_CHECKS_DIR)/bad/$(1).log 2>&1 && { echo "$(1): accepted"; exit 1; } || true
	@echo "$(3)" | tr ';' '\n' | while read -r item; do \
	  grep -q "^FAIL $$item" $(OWN_CHECKS_DIR)/bad/$(1).log || { echo "$(1): not failed on $$item"; exit 1; }; \
	done || exit 1
	@echo "$(1): rejected on $(3)"
endef

UNKNOWN_BAD_RTL = $(OWN_CHECKS_DIR)/bad/unknown_rtl
# The folder that holds the rtl/ of the sources that synthesis read.
OWN_RTL_ROOT ?= .
TARGET_BAD_ITEMS = outline:;start_utilization:;slvt:;pin_sides:;pin_order:;skew_func_clk_smp:;insertion_func_clk_smp:;clock_slew_func_slow:

own-checks-bad: $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_SYNTH) $(DESIGN_FILE)
	$(call expect_fail,scan_chains_short,$(SCAN_CHECK) --chains tests/cases/scan_chains_short.txt \
	  --work $(OWN_CHECKS_DIR)/bad/scan_short $(OWN_NETLIST),chain 3:)
	$(call expect_fail,scan_misstitch,$(SCAN_CHECK) --chains $(OWN_CHAINS) --edit tests/cases/scan_misstitch.edit \
	  --work $(OWN_CHECKS_DIR)/bad/scan_misstitch $(OWN_NETLIST),chain 2:)
	rm -rf $(UNKNOWN_BAD_RTL) && mkdir -p $(UNKNOWN_BAD_RTL) && cp -r $(OWN_RTL_ROOT)/rtl $(UNKNOWN_BAD_RTL)/
	patch -s -d $(UNKNOWN_BAD_RTL) -p1 < tests/cases/unknown_out_valid.patch
	$(call expect_fail,unknown_out_valid,$(UNKNOWN_CHECK) --work $(OWN_CHECKS_DIR)/bad/unknown \
	  $(addprefix $(UNKNOWN_BAD_RTL)/,$(patsubst $(OWN_RTL_ROOT)/%,%,$(RTL_FILES))),out_valid:)
	$(call expect_fail,clock_window_open,$(CLOCK_CHECK) --edit tests/cases/clock_window_open.edit \
	  --work $(OWN_CHECKS_DIR)/bad/clocks $(OWN_NETLIST),capture [0-9])
	$(call expect_fail,targets_bad,$(TARGET_CHECK) --start tests/cases/targets_bad.rpt --report tests/cases/targets_bad.rpt \
	  --sdc tests/cases/targets_bad.sdc,$(TARGET_BAD_ITEMS))

# HAND-OFF TABLES
# The pin table comes from the final DEF, the port table of the interface
# note and the port budgets of the sign-off configuration. The hand-off
# builds it, because the sign-off command compares it with the committed one.
PIN_TABLE_FILE ?= $(RESULTS_DIR)/pin_table.csv
PIN_TABLE_COMMITTED ?= doc/pin_table.csv
PIN_TABLE = python3 scripts/pin_table.py --signoff $(SIGNOFF_CONFIG)
PIN_TABLE_INPUTS = scripts/pin_table.py doc/interface.rst $(SIGNOFF_FILES)
EXCEPTION_CHECK = python3 scripts/exception_table.py --doc doc/integration.rst --signoff $(SIGNOFF_CONFIG)
HANDOFF_SDC = $(foreach m,$(MODES),$(HANDOFF_DIR)/$(m).sdc)
LEF_CHECK = python3 scripts/lef_pins.py
first_line_faults = $(shell sed -n '1s/^# expect FAIL: //p' $(1))
PIN_TABLE_BAD_FAULTS = $(call first_line_faults,tests/cases/pin_table_bad.def)
EXCEPTIONS_BAD_FAULTS = $(call first_line_faults,tests/cases/exceptions_bad.sed)
LEF_PINS_BAD_FAULTS = $(call first_line_faults,tests/cases/lef_pins_bad.lef)

$(PIN_TABLE_FILE): $(RESULTS_DIR)/6_final.def $(PIN_TABLE_INPUTS)
	@mkdir -p $(@D)
	$(PIN_TABLE) $< --output $@

pin-table: $(PIN_TABLE_FILE)

doc-pins: $(RESULTS_DIR)/6_final.def $(PIN_TABLE_INPUTS)
	$(PIN_TABLE) $< --output $(PIN_TABLE_COMMITTED)

pin-table-bad:
	$(call expect_fail,pin_table_bad,$(PIN_TABLE) tests/cases/pin_table_bad.def \
	  --output $(OWN_CHECKS_DIR)/bad/pin_table.csv,$(PIN_TABLE_BAD_FAULTS))

# A speed grade keeps every pin of release 1.0, so its committed table may
# differ from 1.0's only in the period of a clock, which must be the grade's.
PIN_TABLE_BASE = doc/pin_table.csv
GRADE_PINS_CHECK = python3 scripts/pin_table_grade.py --base $(PIN_TABLE_BASE) --signoff $(SIGNOFF_CONFIG)
GRADE_PINS_BAD_FAULTS = $(call first_line_faults,tests/cases/pin_table_grade_bad.sed)

pin-table-grade: $(PIN_TABLE_COMMITTED) $(PIN_TABLE_BASE) scripts/pin_table_grade.py $(SIGNOFF_FILES)
	$(GRADE_PINS_CHECK) $(PIN_TABLE_COMMITTED)

pin-table-grade-bad: $(PIN_TABLE_COMMITTED) $(PIN_TABLE_BASE) scripts/pin_table_grade.py $(SIGNOFF_FILES)
	@mkdir -p $(OWN_CHECKS_DIR)/bad
	sed -f tests/cases/pin_table_grade_bad.sed $(PIN_TABLE_COMMITTED) > $(OWN_CHECKS_DIR)/bad/pin_table_grade.csv
	$(call expect_fail,pin_table_grade_bad,$(GRADE_PINS_CHECK) $(OWN_CHECKS_DIR)/bad/pin_table_grade.csv,$(GRADE_PINS_BAD_FAULTS))

# Every exception of the written constraints of each mode must be a row of
# the integration notes' table, and every row an exception.
exception-table: $(HANDOFF_SDC) doc/integration.rst scripts/exception_table.py $(SIGNOFF_FILES)
	$(EXCEPTION_CHECK) $(HANDOFF_SDC)

exception-table-bad: $(HANDOFF_SDC) doc/integration.rst scripts/exception_table.py $(SIGNOFF_FILES)
	@mkdir -p $(OWN_CHECKS_DIR)/bad/exceptions
	sed -f tests/cases/exceptions_bad.sed $(HANDOFF_DIR)/func.sdc > $(OWN_CHECKS_DIR)/bad/exceptions/func.sdc
	$(call expect_fail,exceptions_bad,$(EXCEPTION_CHECK) $(OWN_CHECKS_DIR)/bad/exceptions/func.sdc \
	  $(filter-out %/func.sdc,$(HANDOFF_SDC)),$(EXCEPTIONS_BAD_FAULTS))

# The abstract's pins against the layout's: names, direction, use, layers
# and rectangles, supply straps included.
lef-pins: $(RESULTS_DIR)/6_final.def $(HANDOFF_DIR)/$(DESIGN_NAME).lef scripts/lef_pins.py
	$(LEF_CHECK) $(RESULTS_DIR)/6_final.def $(HANDOFF_DIR)/$(DESIGN_NAME).lef

lef-pins-bad:
	$(call expect_fail,lef_pins_bad,$(LEF_CHECK) tests/cases/lef_pins_bad.def tests/cases/lef_pins_bad.lef,$(LEF_PINS_BAD_FAULTS))

# Each corner's timing view must carry its own delays: a session with both
# corners loaded gives the fast view the slow clock-to-output. The bad case
# offers the slow view as the fast one.
VIEW_CHECK = python3 scripts/view_corners.py
VIEW_LIBS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME).,slow.lib fast.lib)

view-corners: $(VIEW_LIBS) scripts/view_corners.py
	$(VIEW_CHECK) $(VIEW_LIBS)

view-corners-bad: $(VIEW_LIBS) scripts/view_corners.py
	$(call expect_fail,view_corners_bad,$(VIEW_CHECK) $(HANDOFF_DIR)/$(DESIGN_NAME).slow.lib \
	  $(HANDOFF_DIR)/$(DESIGN_NAME).slow.lib,corner:)
include scripts/views.mk
