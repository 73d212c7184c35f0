source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage eco

write_def [file join $::env(RESULTS_DIR) final.def]

# taps, decap and fill carry no logic, so the netlist for equivalence leaves
# them out; the spares stay in it
write_verilog -remove_cells [list $tap_master FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*] [file join $::env(RESULTS_DIR) final.v]

# The router's markers and nets left without wires stop the flow.
set block [ord::get_db_block]
set markers 0
set report [open [file join $::env(RESULTS_DIR) eco_drc.rpt]]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $report
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "final: $markers router violations, [llength $unrouted] nets without wires"
if {$markers > 0 || [llength $unrouted] > 0} {
  error "the routed layout has $markers router violations and [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
