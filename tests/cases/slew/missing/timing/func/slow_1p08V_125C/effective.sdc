set_max_transition 0.937500 [current_design]
set_max_transition -clock_path 0.180000 [get_clocks {clk_core}]
