source [file join [file dirname [info script]] common.tcl]

load_stage_corners spares
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is far above what the tree is routed
# on, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

# wires for the repairs of this stage
proc repair_parasitics {} {
  if {$::cts_repair_parasitics eq "global_routing"} {
    route_globally
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set cts_repair_kinds [expr {$cts_repair_hold ? [list -setup -hold -hold_margin $cts_hold_margin {*}$hold_repair_options] : [list -setup]}]

# The tree builder would put the banks and register files on a tree of
# their own, clocked well before their registers. They come off the clock
# here and are tapped by hand from the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      dict lappend macro_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew $cts_max_skew -sink_clustering_size $cts_leaf_registers
set_propagated_clock [all_clocks]

# The chains are stitched on the tree's leaf nets, then the long hops and the
# port buffers get buffers and legal places.
estimate_parasitics -placement
stitch_chains
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# ungated nets of the clk tree with the slow arrival at their drivers
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne {}} {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set box [[$driver getInst] getBBox]
      lappend taps [list $net [get_property $pin arrival_max_rise] \
                      [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      lappend taps [list $net 0.0 [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}

# Each macro gets a branch of its own: a chain of buffers from a net of the
# register tree to its clock pins, one buffer every branch_spacing um, so that
# a tap high in the tree can reach a macro across the die with a sharp edge.
# The tap is chosen so that the macro's clock leads its earliest driving
# register by about macro_lead at the fast corner, which meets the macros'
# 50 ps hold with no buffers on the write buses; the write and address paths
# give up the same time. Taps are tried in the order of a simple guess, and
# the first one measured inside the window is kept.
set macro_lead 70.0
set lead_window {65.0 90.0}
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_spacing 45.0
set branch_stage_delay 14.0
set branch_wire_delay 0.12
set branch_extra_stages 4
set tap_tries 16

proc fast_arrival {pin} {
  get_property $pin arrival_min_rise
}

proc iterm_pin {iterm} {
  get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

proc remove_branch {chain} {
  foreach inst [lindex $chain 0] {
    odb::dbInst_destroy $inst
  }
  foreach net [lindex $chain 1] {
    odb::dbNet_destroy $net
  }
}

# buffers from (x0, y0) to (x1, y1), the first fed by tap_net and the last
# driving the macro's clock pins; returns {instances nets}
proc build_branch {name tap_net pins x0 y0 x1 y1 extra} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::branch_buffer]
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($distance / $::branch_spacing))) + $extra}]
  set insts {}
  set nets {}
  set input_net $tap_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master "${name}_clock_buffer_$stage"]
    set net [odb::dbNet_create $block "${name}_clock_$stage"]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend insts $inst
    lappend nets $net
    set input_net $net
  }
  foreach pin $pins {
    $pin connect $input_net
  }
  return [list $insts $nets]
}

# Taps a macro's clock pins from the tree; returns {lead chain}.
proc tap_macro {macro pins} {
  global taps macro_lead lead_window branch_spacing branch_stage_delay branch_wire_delay \
    branch_extra_stages tap_tries macro_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name [$macro getName]
  set earliest [earliest_driver_arrival $name]
  set target [expr {$earliest - $macro_lead}]

  # the last buffer stands a few microns off the pin, outside the halo
  set pin_box [[lindex $pins 0] getBBox]
  set macro_box [$macro getBBox]
  if {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]} {
    set x1 [expr {[$macro_box xMin] / double($dbu) - $macro_halo - 1.0}]
  } else {
    set x1 [expr {[$macro_box xMax] / double($dbu) + $macro_halo + 1.0}]
  }
  set y1 [expr {[$pin_box yCenter] / double($dbu)}]
  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net arrival tap_x tap_y
    set driver_arrival [expr {[llength [$tap_net getBTerms]] > 0 ? 0.0 : {}}]
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_arrival [fast_arrival [iterm_pin $iterm]]
      }
    }
    if {$driver_arrival eq {}} {
      continue
    }
    set distance [expr {abs($tap_x - $x1) + abs($tap_y - $y1)}]
    set stages [expr {max(1, int(ceil($distance / $branch_spacing)))}]
    for {set extra 0} {$extra <= $branch_extra_stages} {incr extra} {
      set guess [expr {$driver_arrival + ($stages + $extra) * $branch_stage_delay + $branch_wire_delay * $distance}]
      lappend ranked [list $guess [list {*}$tap $extra]]
    }
  }

  # Each measurement corrects the guesses of the taps still untried by the
  # mean error of the guesses so far.
  set best {}
  set chain {}
  set correction 0.0
  set errors {}
  for {set try 0} {$try < $tap_tries && [llength $ranked] > 0} {incr try} {
    set order [lsort -real -index 0 [lmap entry $ranked {
      list [expr {abs([lindex $entry 0] + $correction - $target)}] {*}$entry
    }]]
    lassign [lindex $order 0] score guess tap
    set ranked [lmap entry [lrange $order 1 end] {lrange $entry 1 end}]
    lassign $tap tap_net arrival tap_x tap_y extra
    remove_branch $chain
    set chain [build_branch $name $tap_net $pins $tap_x $tap_y $x1 $y1 $extra]
    estimate_parasitics -placement
    set measured [fast_arrival [iterm_pin [lindex $pins 0]]]
    set lead [expr {$earliest - $measured}]
    lappend errors [expr {$measured - $guess}]
    set correction [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    if {$best eq {} || abs($lead - $macro_lead) < abs([lindex $best 0] - $macro_lead)} {
      set best [list $lead $tap_net $tap_x $tap_y $extra]
    }
    if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} {
      break
    }
  }
  lassign $best lead tap_net tap_x tap_y extra
  remove_branch $chain
  set chain [build_branch $name $tap_net $pins $tap_x $tap_y $x1 $y1 $extra]
  puts [format "cts: %s on %s through %d buffers, %.1f ps ahead of its earliest register at FF" \
          $name [$tap_net getName] [llength [lindex $chain 0]] $lead]
  return [list $lead $chain]
}

proc branch_lead {macro pins} {
  expr {[earliest_driver_arrival [$macro getName]] - [fast_arrival [iterm_pin [lindex $pins 0]]]}
}

set branches [dict create]
dict for {macro pins} $macro_clocks {
  dict set branches $macro [lindex [tap_macro $macro $pins] 1]
}
estimate_parasitics -placement
detailed_placement
foreach chain [dict values $branches] {
  set_dont_touch [get_cells [lmap inst [lindex $chain 0] {$inst getName}]]
}

# The tree builder clocks a gate at the head of the buffer chain that balances
# its registers with the rest of the tree. A gate whose enable comes from an
# input port then needs the port to settle long before the mean clock, which
# the port budget counts from. Such a gate moves down its chain below the
# buffers that stand beside it and drive a single buffer, which then join the
# ungated tree. The gate takes a stronger cell for the wire that the last of
# them drove, and its registers keep about the same latency.
proc move_gate_down {gate} {
  set clock_net [[$gate findITerm CLK] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chain {}
  set net $gated_net
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    if {[llength [$output getITerms]] != 2 || abs($x - $gate_x) + abs($y - $gate_y) > $::port_gate_reach * $dbu} {
      break
    }
    lappend chain $inst
    set net $output
  }
  if {![llength $chain]} {
    return 0
  }
  set below_net $net
  [$gate findITerm CLK] disconnect
  [$gate findITerm GCLK] disconnect
  set first [[lindex $chain 0] findITerm A]
  $first disconnect
  $first connect $clock_net
  foreach iterm [$below_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  [$gate findITerm CLK] connect $below_net
  [$gate findITerm GCLK] connect $gated_net
  $gate swapMaster [[ord::get_db] findMaster $::port_gate_master]
  return [llength $chain]
}

if {$port_gates_down} {
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable [get_pins [get_full_name [get_cells [$gate getName]]]/ENA]
    set ports [lsearch -all -inline -not -glob [lmap pin [get_fanin -to $enable -startpoints_only] {get_full_name $pin}] */*]
    if {![llength [lsearch -all -inline -not -exact $ports scan_en]]} {
      continue
    }
    set before [get_property [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] arrival_max_rise]
    set moved [move_gate_down $gate]
    estimate_parasitics -placement
    puts [format "cts: %s, enabled from a port, moved below %d buffers, clock at %.1f ps slow, was %.1f" [$gate getName] $moved \
            [get_property [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] arrival_max_rise] $before]
  }
  detailed_placement
}

# Port budgets follow the tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
repair_parasitics
report_clock_skew
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_worst_slack -max
report_worst_slack -min

repair_timing {*}$cts_repair_kinds
detailed_placement

# The repair moves register clocks a little, so a macro whose lead fell
# under the window is tapped again and hold is repaired once more.
estimate_parasitics -placement
set moved 0
dict for {macro pins} $macro_clocks {
  if {[branch_lead $macro $pins] >= [lindex $lead_window 0]} {
    continue
  }
  set chain [dict get $branches $macro]
  unset_dont_touch [get_cells [lmap inst [lindex $chain 0] {$inst getName}]]
  remove_branch $chain
  set chain [lindex [tap_macro $macro $pins] 1]
  dict set branches $macro $chain
  set_dont_touch [get_cells [lmap inst [lindex $chain 0] {$inst getName}]]
  incr moved
}
if {$moved > 0} {
  detailed_placement
  repair_parasitics
  repair_timing {*}$cts_repair_kinds
  detailed_placement
}

# Shift paths run from QN to SI, which the functional constraints hold
# still. Hold is repaired on them with scan_en free and then held again.
if {$cts_repair_hold} {
  unset_case_analysis [get_ports scan_en]
  repair_parasitics
  repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
  read_sdc $::env(SDC_FILE)
  detailed_placement
}

# hops padded with several buffers take a lockup latch in their place
if {[scan_lockup_hops] > 0} {
  detailed_placement
}
check_placement

# macro clocks against their registers
estimate_parasitics -placement
dict for {macro pins} $macro_clocks {
  set name [$macro getName]
  set clock_pin [get_pins [get_full_name [get_cells $name]]/[[[lindex $pins 0] getMTerm] getName]]
  puts [format "cts: %s clock at %.1f ps slow, %.1f ps fast early" $name \
          [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
}
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells [lmap m [dict keys $macro_clocks] {$m getName}]] -filter "direction == input"] -format end -group_path_count 20

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
