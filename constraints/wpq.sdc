# clocks
# a speed grade sets its core period first, and the shift mode its tester clocks
if {![info exists core_period]} {
    set core_period 1111
}
if {![info exists clk_period]} {
    set clk_period $core_period
    set reg_clk_period 20000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port groups
set host_inputs [get_ports {hw_valid hw_addr* hw_data* hw_mask* hw_poison lk_valid lk_addr* rsp_ready}]
set host_outputs [get_ports {hw_ready lk_ready rsp_valid rsp_kind rsp_data* rsp_cover* rsp_poison}]
set dram_inputs [get_ports {dw_ready dr_ready dr_rvalid dr_rdata*}]
set dram_outputs [get_ports {dw_valid dw_addr* dw_data* dw_be* dr_valid dr_addr* dr_rready}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set asynchronous_inputs [get_ports {rst_n reg_rst_n pwr_fail}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 $host_outputs
set_load 10 $dram_outputs
set_load 5 $register_outputs
set_load 5 $test_outputs

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# the port delays are those of the links outside, the same in every grade, and only the
# shift mode stretches them with its clock
set core_stretch [expr {$clk_period / double($core_period)}]
set register_stretch [expr {$reg_clk_period / 20000.0}]

# host links
set host_delay [expr {445 * $core_stretch}]
set_input_delay {*}$core_side -max $host_delay $host_inputs
set_input_delay {*}$core_side -min 0 $host_inputs
set_output_delay {*}$core_side -max $host_delay $host_outputs
set_output_delay {*}$core_side -min 0 $host_outputs

# dram ports
set dram_delay [expr {555 * $core_stretch}]
set_input_delay {*}$core_side -max $dram_delay $dram_inputs
set_input_delay {*}$core_side -min 0 $dram_inputs
set_output_delay {*}$core_side -max $dram_delay $dram_outputs
set_output_delay {*}$core_side -min 0 $dram_outputs

# register port
set register_delay [expr {10000 * $register_stretch}]
set_input_delay {*}$register_side -max $register_delay $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max $register_delay $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# test ports
set_input_delay {*}$core_side -max $host_delay $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max $host_delay $test_outputs
set_output_delay {*}$core_side -min 0 $test_outputs

# asynchronous inputs
# each of these pins enters through a two-flop synchronizer of its own domain, so the pin
# has no clock and only the wire to the first stage is bounded, to one core period
set_max_delay -ignore_clock_latency $core_period -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# register crossing
# the request is synchronized and the payload held stable until the request has passed the
# synchronizer, at least two core cycles, so every path between the clocks is bounded to one
# core period of the grade instead of timed
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
