# TOOLS
GATESYN = gatesyn
PNR = laypnr
OPENROAD = openroad
POPPY = poppy
EQCHECK = eqcheck

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
SYNTH_DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN))
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_THREADS = 4
SYNTH_SDC ?= constraints/$(DESIGN_TOP).sdc
SYNTH_NETLIST_FILES = $(SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth equiv-synth equiv-layout

synth: $(SYNTH_NETLIST_FILES)

$(SYNTH_NETLIST_FILES): $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl $(SYNTH_DESIGN)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_FILES="$(RTL_FILES)" $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its own folder, so each job runs in the
# real folder behind build/, with copies of its inputs one folder below.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))
EQUIV_DIR ?= build/equiv
# Both proofs take seconds, so a search that runs ten minutes has no answer coming.
EQUIV_WALL_S = 600
LAYOUT_NETLIST ?= $(RESULTS_DIR)/4_place.v

# Writes the job from tools/equiv.yaml.in into folder $(1) and runs it.
define equiv_job
	sed -e 's#@TOP@#$(DESIGN_TOP)#g' -e 's#@WALL@#$(EQUIV_WALL_S)#' \
	  -e "s#@LIBS@#$(EQUIV_LIB_LIST)#" tools/equiv.yaml.in > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
endef

# The synthesized netlist against the RTL.
equiv-synth: $(SYNTH_NETLIST_FILES)
	rm -rf $(EQUIV_DIR)/synth && mkdir -p $(EQUIV_DIR)/synth/inputs
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/synth/inputs/
	cp $(SYNTH_NETLIST_FILES) $(EQUIV_DIR)/synth/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/inputs/stages
	$(call equiv_job,$(EQUIV_DIR)/synth)

# The last netlist of the layout flow against the RTL. The scan chains are stitched there, so
# scan_en is held low and the scan outputs come off both designs.
equiv-layout: $(SYNTH_NETLIST_FILES) $(LAYOUT_NETLIST)
	rm -rf $(EQUIV_DIR)/layout && mkdir -p $(EQUIV_DIR)/layout/inputs
	$(GATESYN) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/layout/inputs/reference.findings -o $(EQUIV_DIR)/layout/inputs/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/layout/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/layout/reference.log; exit 1; }
	python3 tools/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(LAYOUT_NETLIST) $(EQUIV_DIR)/layout/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/layout/inputs/stages
	$(call equiv_job,$(EQUIV_DIR)/layout)

# The including makefile's first target stays the default.
.DEFAULT_GOAL :=

# LAYOUT
# The router's tree builder spends skew on timing unless it is bounded.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# PLACED DESIGN GUARD
# flow/guard.tcl stops on unconstrained endpoints, bounds that time no path, illegal macros and
# unconnected supplies. A constraint that names nothing is only a warning of the layout tool
# (STA-0349, and STA-0471 for an exception left empty), so its log is read for those too. guard-bad
# runs the same on the placed design with tests/cases/guard_unmatched.sdc and with
# tests/cases/guard_unbound.sdc, and each must fail for its own reason.
.PHONY: guard guard-bad
define run_guard
	SDC_FILE=$(1) $(PNR) -exit flow/guard.tcl > $(2) 2>&1 || { grep -h '^GUARD\|^Error' $(2); exit 1; }
	@if grep -h 'STA-0349\|STA-0471' $(2); then echo "GUARD constraints name objects that do not exist"; exit 1; fi
	@grep -h '^GUARD' $(2)
endef

guard: place
	$(call run_guard,$(FLOW_SDC),$(LOGS)/4_place_guard.log)

guard-bad: place
	@$(MAKE) -s guard-run-bad > $(LOGS)/4_place_guard_bad.out 2>&1 && { echo "guard accepted tests/cases/guard_unmatched.sdc"; exit 1; } || true
	@grep -q 'GUARD constraints name objects that do not exist' $(LOGS)/4_place_guard_bad.out
	@echo "guard rejects tests/cases/guard_unmatched.sdc"
	@$(MAKE) -s guard-run-unbound > $(LOGS)/4_place_guard_unbound.out 2>&1 && { echo "guard accepted tests/cases/guard_unbound.sdc"; exit 1; } || true
	@grep -q 'GUARD timing: set_max_delay 400 times no path' $(LOGS)/4_place_guard_unbound.out
	@echo "guard rejects tests/cases/guard_unbound.sdc"

.PHONY: guard-run-bad guard-run-unbound
guard-run-bad:
	$(call run_guard,tests/cases/guard_unmatched.sdc,$(LOGS)/4_place_guard_bad.log)

guard-run-unbound:
	$(call run_guard,tests/cases/guard_unbound.sdc,$(LOGS)/4_place_guard_unbound.log)
