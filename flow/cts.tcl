source [file join [file dirname [info script]] common.tcl]

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach lib $::env(LIB_FILES_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FILES_FF) {
  read_liberty -corner fast $lib
}
read_db [file join $::env(RESULTS_DIR) scan_stitch.odb]
read_sdc $::env(SDC_FILE)
source [file join $platform_dir setRC.tcl]
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is far above what the tree is routed
# on, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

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
  -max_skew 40
set_propagated_clock [all_clocks]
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

# Each macro is fed by a buffer of its own from a tree net, so that its
# clock leads its earliest register by about the lead below at the slow
# corner. The lead keeps the macros' hold at the fast corner with no data
# buffers, and the write and address paths give up the same time. The
# buffer stands by its tap and drives the wire to the macro. A few taps
# are tried, by the arrival that a simple wire estimate gives, and the one
# measured closest to the lead is kept.
set macro_lead 110.0
set lead_window {90.0 140.0}
set tap_buffer BUFx8_ASAP7_75t_L
set tap_tries 8

proc clock_arrival {iterm} {
  get_property [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc tap_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrival $iterm]
    }
  }
  return 0.0
}

dict for {macro pins} $macro_clocks {
  set earliest {}
  set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  foreach clock_pin [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $clock_pin is_register_clock]} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival > -1e20 && ($earliest eq {} || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq {}} {
    error "no registers drive [$macro getName]"
  }
  set target [expr {$earliest - $macro_lead}]

  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {[$pin_box xCenter] / double($dbu)}]
  set y [expr {[$pin_box yCenter] / double($dbu)}]
  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set guess [expr {[tap_arrival $tap_net] + 25.0 + 0.35 * $distance}]
    lappend ranked [list [expr {abs($guess - $target)}] $tap]
  }

  set net [odb::dbNet_create $block "[$macro getName]_clock"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] "[$macro getName]_clock_buffer"]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]

  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_tries - 1}]] {
    lassign [lindex $entry 1] tap_net arrival tap_x tap_y
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap_net
    $buffer setLocation [expr {int($tap_x * $dbu)}] [expr {int($tap_y * $dbu)}]
    estimate_parasitics -placement
    set lead [expr {$earliest - [clock_arrival [lindex $pins 0]]}]
    if {$best eq {} || abs($lead - $macro_lead) < abs([lindex $best 0] - $macro_lead)} {
      set best [list $lead $tap_net $tap_x $tap_y]
    }
    if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} {
      break
    }
  }
  lassign $best lead tap_net tap_x tap_y
  $input disconnect
  $input connect $tap_net
  $buffer setLocation [expr {int($tap_x * $dbu)}] [expr {int($tap_y * $dbu)}]
  puts [format "cts: %s on %s, %.1f ps ahead of its earliest register" [$macro getName] [$tap_net getName] $lead]
}
estimate_parasitics -placement
detailed_placement
set_dont_touch [get_cells *_clock_buffer]

# Port budgets follow the tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -hold -hold_margin 10
detailed_placement

# Shift paths run from QN to SI, which the functional constraints hold
# still. Hold is repaired on them with scan_en free and then held again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
read_sdc $::env(SDC_FILE)
detailed_placement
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
