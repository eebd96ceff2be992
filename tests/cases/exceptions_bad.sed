# expect FAIL: func: constraints only: set_max_delay; func: document only: set_max_delay; func: constraints only: set_multicycle_path
0,/ \(444\|416\)\.0000$/s// 500.0000/
$a\
set_multicycle_path -setup 2 -from [get_cells {u_fifo_in.words[0][0]$_DFFE_PP_}] -to [get_clocks {clk_smp}]
