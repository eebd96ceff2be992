# SPEED GRADE
# Every figure that follows the clk_smp period is derived here, in ps, from that period alone. A
# grade's own folder (constraints/g1200) sets smp_period before it sources a mode's file; without it
# the 1.125 GHz grade of releases 1.0 and 1.1 holds.
if {![info exists smp_period]} {
  set smp_period 888.889
}
# Setup uncertainty: 3% of the period.
set smp_setup_uncertainty [format %.3f [expr {0.03 * $smp_period}]]
# Bound of the static test pin and of the scan ports outside shift: one period, whole ps down.
set smp_port_bound [expr {int(floor($smp_period))}]
# Bound of every clock-domain crossing: half the period, whole ps down (specification, Clock-domain
# crossings).
set crossing_bound [expr {int(floor($smp_period / 2.0))}]
# Bound of scan_en's fall at the SE pins and test enables: three periods, whole ps down.
set scan_en_fall_bound [expr {int(floor(3.0 * $smp_period))}]
