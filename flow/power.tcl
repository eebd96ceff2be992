source [file dirname [info script]]/lib.tcl
load_design $::env(RESULTS_DIR)/2_scan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID

# Rails on M1 and M2 along the rows, and M5 and M6 straps every 5.4 um,
# joined upward by M7 straps every 10.8 um.
# The M5 offset keeps the rail vias 6.5 um from the ensemble macro's west
# face, whose 64 read pins take every M4 track, and 2.5 um from each
# histogram pin face. Vias 3 um from that face blocked the pins' M4 exits.
# M8 and M9 carry no signals, so they take wide straps that spread the bump
# current over the die; the block's pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 2.2 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 put cuts closer than the spacing rules
# allow, so each connection gets its cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID

# Both macros bring horizontal VDD and VSS bars on M4. A histogram macro
# draws about 8 mW through 8 um of bar, so M5 straps cross the bars every
# 1.08 um and reach the M6 straps overhead. The halo matches the placement
# keep-out.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_64x256} \
  -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.216 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_power
