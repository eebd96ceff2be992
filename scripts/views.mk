# HAND-OFF VIEW CHECKS
# The Liberty views' port arcs against the final layout's timing at each
# corner, and the hand-off constraints' clocks and port delays against the
# specification. Each must fail on its bad case in tests/cases.

.PHONY: liberty-arcs liberty-arcs-bad handoff-sdc handoff-sdc-bad

PORT_TIMING_DIR = $(OWN_CHECKS_DIR)/views
PORT_TIMING = $(foreach c,$(CORNERS),$(PORT_TIMING_DIR)/port_timing.$(c).csv)
ARCS_SDC = $(HANDOFF_DIR)/func.sdc
ARCS_CHECK = python3 scripts/liberty_arcs.py --sdc $(ARCS_SDC)
ARCS_PAIRS = $(foreach c,$(CORNERS),$(c)=$(HANDOFF_DIR)/$(DESIGN_NAME).$(c).lib,$(PORT_TIMING_DIR)/port_timing.$(c).csv)
ARCS_BAD_FAULTS = $(call first_line_faults,tests/cases/liberty_arcs_bad.edit)

# One session a corner, with the constraints that the views were written
# with and that corner's extracted parasitics.
$(PORT_TIMING_DIR)/port_timing.%.csv: $(RESULTS_DIR)/6_final.odb $(HANDOFF_DIR)/$(DESIGN_NAME).%.spef $(VIEW_FUNC_SDC) \
  flow/port_timing.tcl $(BACK_END_TCL)
	@mkdir -p $(@D)
	VIEW_CORNER=$* SDC_FILE=$(VIEW_FUNC_SDC) VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME).$*.spef PORT_TIMING=$@ \
	  $(PNR) -exit flow/port_timing.tcl > $(@:.csv=.log) 2>&1 || { tail -20 $(@:.csv=.log); exit 1; }

liberty-arcs: $(VIEW_LIBS) $(PORT_TIMING) $(ARCS_SDC) scripts/liberty_arcs.py
	$(ARCS_CHECK) $(ARCS_PAIRS)

liberty-arcs-bad: $(VIEW_LIBS) $(PORT_TIMING) $(ARCS_SDC) scripts/liberty_arcs.py tests/cases/liberty_arcs_bad.edit
	$(call expect_fail,liberty_arcs_bad,$(ARCS_CHECK) --edit tests/cases/liberty_arcs_bad.edit $(ARCS_PAIRS),$(ARCS_BAD_FAULTS))

SDC_CHECK = python3 scripts/handoff_sdc.py --interface doc/interface.rst --integration doc/integration.rst \
  --signoff $(SIGNOFF_CONFIG) --design $(DESIGN_FILE)
SDC_CHECK_INPUTS = scripts/handoff_sdc.py doc/interface.rst doc/integration.rst $(DESIGN_FILE) $(SIGNOFF_FILES)
SDC_BAD_FAULTS = $(call first_line_faults,tests/cases/handoff_sdc_bad.sed)

handoff-sdc: $(HANDOFF_SDC) $(SDC_CHECK_INPUTS)
	$(SDC_CHECK) $(foreach m,$(MODES),$(m)=$(HANDOFF_DIR)/$(m).sdc)

handoff-sdc-bad: $(HANDOFF_SDC) $(SDC_CHECK_INPUTS)
	@mkdir -p $(OWN_CHECKS_DIR)/bad/sdc
	sed -f tests/cases/handoff_sdc_bad.sed $(HANDOFF_DIR)/func.sdc > $(OWN_CHECKS_DIR)/bad/sdc/func.sdc
	$(call expect_fail,handoff_sdc_bad,$(SDC_CHECK) func=$(OWN_CHECKS_DIR)/bad/sdc/func.sdc \
	  $(foreach m,$(filter-out func,$(MODES)),$(m)=$(HANDOFF_DIR)/$(m).sdc),$(SDC_BAD_FAULTS))
