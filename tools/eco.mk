# ECO SYNTHESIS
# The patched copy is synthesized by the same script as the release, with its own files.
$(ECO_SYNTH): $(ECO_DIR)/design.json $(CONSTRAINT_FILES) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_FILES="$(ECO_RTL_FILES)" $(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

# ECO POINTS
# The equivalence checker compares the 1.0 synthesis with that of the patched RTL. It exits 1 on
# the difference that is expected, so its report is judged instead: eco_points.py writes each
# register of the diagnosis one a line for scripts/eco_edits.py, and fails on any verdict but a
# difference it could place, or on a missing report.
$(ECO_CHANGED): $(ECO_SYNTH) $(BASE_SYNTH) tools/eco_points.py
	rm -rf $(EQUIV_DIR)/eco && mkdir -p $(EQUIV_DIR)/eco/inputs
	cp $(BASE_SYNTH) $(EQUIV_DIR)/eco/inputs/release.v
	cp $(ECO_SYNTH) $(EQUIV_DIR)/eco/inputs/patched.v
	sed -e 's#@TOP@#$(DESIGN_TOP)#g' -e 's#@WALL@#$(EQUIV_WALL_S)#' \
	  -e "s#@LIBS@#$(EQUIV_LIB_LIST)#" tools/eco_points.yaml.in > $(EQUIV_DIR)/eco/job.yaml
	cd $$(realpath $(EQUIV_DIR)/eco) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || true; }
	python3 tools/eco_points.py $(EQUIV_DIR)/eco/report.json --output $@

# RELEASE 1.3 POINTS
# The same comparison between the grade's base synthesis and that of release 1.3's sources.
$(ECO13_CHANGED): $(ECO13_SYNTH) $(BASE13_SYNTH) tools/eco_points.py
	rm -rf $(ECO13_DIR)/equiv/eco && mkdir -p $(ECO13_DIR)/equiv/eco/inputs
	cp $(BASE13_SYNTH) $(ECO13_DIR)/equiv/eco/inputs/release.v
	cp $(ECO13_SYNTH) $(ECO13_DIR)/equiv/eco/inputs/patched.v
	sed -e 's#@TOP@#$(DESIGN_TOP)#g' -e 's#@WALL@#$(EQUIV_WALL_S)#' \
	  -e "s#@LIBS@#$(EQUIV_LIB_LIST)#" tools/eco_points.yaml.in > $(ECO13_DIR)/equiv/eco/job.yaml
	cd $$(realpath $(ECO13_DIR)/equiv/eco) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || true; }
	python3 tools/eco_points.py $(ECO13_DIR)/equiv/eco/report.json --output $@
