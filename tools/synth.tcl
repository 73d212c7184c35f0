# arguments: OUT_DIR LEAVES THREADS SDC SOURCES..
lassign $argv out_dir leaves threads sdc
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# libraries, slow corner, macros last
read_liberty {*}$::env(LIB_FILES_SS)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset or a
# falling edge. The flow swaps DFFHQN for SDFH itself, so synthesis places no
# scan flop.
set barred {DFFHQx4_* DFFASRHQN* DFFLQN* DFFLQx4_* SDFH* SDFL* DHL* DLL*}

# flops and clock gates stay in LVT, the logic may take SLVT or RVT
foreach flavour {R SL} {
  lappend barred DFF*_ASAP7_75t_$flavour ICG*_ASAP7_75t_$flavour
}
set_dont_use $barred

# Registers keep their names and stay even where constant or equal, so that the
# sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top spgemm -parameter LEAVES=$leaves {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Sign-off counts port budgets from the mean clock arrival at the registers,
# so the ports here take the registers' clock edge, with no tree before it.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages [file join $out_dir stages]

# netlist and reports
write_netlist [file join $out_dir spgemm.v]
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]
report_estimate > [file join $out_dir estimate.txt]
report_checks -path_count 20 -format end > [file join $out_dir timing.txt]
report_checks >> [file join $out_dir timing.txt]
report_check_types > [file join $out_dir design_rules.txt]
report_self_check > [file join $out_dir self_check.txt]

# cell counts: total, flops, macros and clock gates, by threshold flavour, and
# flops by the top-level instance that holds them (logic cells of a flat
# netlist carry no instance path)
set counts [dict create total 0 flops 0 macros 0 clock_gates 0 LVT 0 SLVT 0 RVT 0]
set flavours {L LVT SL SLVT R RVT}
set units [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[string match DFF* $master]} {
    dict incr counts flops
    dict incr units [lindex [split [get_full_name $cell] .] 0]
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[string match fake* $master]} {
    dict incr counts macros
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    dict incr counts [dict get $flavours $tag]
  }
}
set report [open [file join $out_dir cells.txt] w]
dict for {name count} $counts {
  puts $report [format "%-12s %8d" $name $count]
}
set kit_cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
if {$kit_cells > 0} {
  puts $report [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / $kit_cells}]]
}
puts $report ""
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-40s %8d" $unit [dict get $units $unit]]
}
close $report
