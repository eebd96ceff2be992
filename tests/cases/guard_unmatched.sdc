# A copy of the flow constraints with one exception that names no cell.
source constraints/interleave_cal.sdc
set_false_path -from [get_cells no_such_register*]
