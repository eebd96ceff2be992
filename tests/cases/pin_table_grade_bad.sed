# expect FAIL: in_valid: x (um); tap_valid: Layer; clk_smp: budget
s/^\(in_valid,[^,]*,[^,]*,[^,]*,\)[0-9]*\./\1199./
/^tap_valid,/s/,M5,/,M7,/
s/"clock, 833\.333 ps period"/"clock, 888.889 ps period"/
