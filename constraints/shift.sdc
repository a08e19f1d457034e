# the tester drives both clocks at 100 MHz
set clk_period 10000
set reg_clk_period 10000

# shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
