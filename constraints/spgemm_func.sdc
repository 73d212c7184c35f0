# functional mode, times in ps and loads in fF
source [file join [file dirname [info script]] spgemm_ports.tcl]

# clocks
# A speed grade sets its own core period before it reads this file.
if {![info exists core_period]} {
  set core_period 833
}
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is low throughout functional operation, so the scan multiplexers and
# the clock gates' test pins hold still here; shift mode times scan_en.
set_case_analysis 0 [get_ports scan_en]

# clk to pclk
# The clocks are asynchronous. Words cross only while the four-phase handshake
# holds them, so the bound of one core period keeps every bit settled before
# the synchronized request or acknowledge that qualifies it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks have no hold relation; the handshake orders the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk, for the held address, data and request
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation; the handshake orders the crossing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n is asynchronous and reaches only its two-flop synchronizers; one core
# period bounds its wire to them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only its two-flop synchronizer; it gets
# the same bound as rst_n.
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

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# a nonzeros
port_budget $core 335 $a_inputs $a_outputs

# b request and b fill
port_budget $core 455 $b_inputs $b_outputs

# c out
port_budget $core 375 $c_inputs $c_outputs

# pass-through
port_budget $core 415 $thru_inputs $thru_outputs

# apb
port_budget $apb 4000 $apb_inputs $apb_outputs

# scan
port_budget $core [expr {0.4 * $core_period}] $scan_core_inputs $scan_core_outputs
port_budget $apb [expr {0.4 * $apb_period}] $scan_apb_inputs $scan_apb_outputs
