set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# LIBRARIES
# The first file sets the units (ps, fF). SLVT is read for the clock cells that the RTL places and for
# paths that RVT and LVT can't meet; leak_price below keeps it off the others. Macros' Liberty comes last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Every flop maps to DFFHQN, whose scan twin SDFH the layout swaps in. DFFHQx4 has no twin, and the
# falling-edge and asynchronous-reset flops have none that the chains use. The small xp cells are
# barred as in the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL*}

# DESIGN
set_thread_count $::env(SYNTH_THREADS)
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Registers keep their names and stored polarity, so sign-off and the equivalence check pair them
# one to one with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# The clock cells that the RTL places stay as written.
set_dont_touch [get_cells {*u_icg *u_mux.u_mux *u_mux.u_select_inv}]

# A speed grade's constraints source the shared files one folder up.
read_sdc -read_dir /opt/signoff -read_dir [file normalize [file dirname $::env(SYNTH_SDC)]/..] $::env(SYNTH_SDC)
set_layout_estimate -figures {leak_price 0.3}

# SYNTHESIS
synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# EQUIVALENCE REFERENCE
write_reference -findings $out/reference.findings $out/reference.v
