source [file dirname [info script]]/lib.tcl
load_design $::env(RESULTS_DIR)/2_scan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID

# Rails on M1 and M2 along the rows, M5 straps every 20 rows and M6 straps
# every 40, which become the block's supply pins. The grid stops at M6,
# below the V6 spacing rule that pdngen's default cuts break.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID

# Both macros bring horizontal VDD and VSS bars on M4. M5 straps across
# each macro join every bar and reach the M6 straps overhead. The halo
# matches the placement keep-out.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_64x256} \
  -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_power
