# scan shift mode, times in ps and loads in fF
source [file join [file dirname [info script]] spgemm_ports.tcl]

# clocks
# A speed grade sets its own core period before it reads this file.
if {![info exists core_period]} {
  set core_period 833
}
set shift_period 5000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is left free here: this mode times its rise and fall into every scan
# flop and clock gate at the shift clock, as well as the shift paths.

# clk to pclk
# No chain crosses between the clocks, and their trees are not balanced to each
# other. Functional crossings between registers keep their functional bound of
# one core period. The bound starts at registers alone: scan_en, whose budget
# counts from clk, also reaches the pclk flops and clock gates, and is timed to
# them as a shift-clock path.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# the clocks are shifted as unrelated, so a crossing between registers has no
# hold relation
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]
# the same bound from the pclk registers
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# the clocks are shifted as unrelated, so a crossing between registers has no
# hold relation
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]

# resets
# rst_n is asynchronous and reaches only its two-flop synchronizers, with the
# bound of the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only its two-flop synchronizer, with the
# bound of the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports presetn]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM and register-file macros have a typical view only, so their arcs
# take 10% each way.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# budgets against the mean clock arrival, 40% of the shift period on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set budget [expr {0.4 * $shift_period}]

# core interfaces
port_budget $core $budget [concat $a_inputs $b_inputs $c_inputs $thru_inputs] [concat $a_outputs $b_outputs $c_outputs $thru_outputs]

# apb
port_budget $apb $budget $apb_inputs $apb_outputs

# scan
port_budget $core $budget $scan_core_inputs $scan_core_outputs
port_budget $apb $budget $scan_apb_inputs $scan_apb_outputs
