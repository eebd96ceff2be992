# 1.2 GHZ GRADE
set smp_period 833.333
source [file join [file dirname [file dirname [info script]]] interleave_cal.sdc]
