source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners route
set block [ord::get_db_block]

# parasitics of the routed wires
set rules [file join $platform_dir rcx_patterns.rules]
set spef [file join $::env(RESULTS_DIR) route.spef]
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# cells as routed, to find what the repairs add, resize or move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repairs on the extracted wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# Shift paths run from QN to SI, which the functional constraints hold
# still. Hold is repaired on them with scan_en free and then held again.
# The scan_en tree's slews are repaired there too, since its nets are held
# constant in the functional constraints.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
read_sdc $::env(SDC_FILE)
detailed_placement

# New, resized and moved cells lose the wires on their pins, which the
# router then lays again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires taken up"
global_route -end_incremental
detailed_route -output_drc [file join $::env(RESULTS_DIR) eco_drc.rpt] -verbose 1

# fill: the widest cell first, so decap wherever one fits and plain filler in
# what is left
proc flavoured {masters} {
  set cells {}
  foreach master $masters {
    foreach flavour {R L SL} {
      lappend cells ${master}_ASAP7_75t_$flavour
    }
  }
  return $cells
}
filler_placement [concat [flavoured $decap_masters] [flavoured $filler_masters]]
global_connect
check_placement

# The database and DEF are written ahead of the last extraction, which would
# drop the router's patches.
save_stage eco
write_def [file join $::env(RESULTS_DIR) routed.def]

set spef [file join $::env(RESULTS_DIR) eco.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# clock lead of each macro over its earliest driving register at FF
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set earliest [earliest_driver_arrival $name]
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set pin [get_pins [get_full_name [get_cells $name]]/[[$iterm getMTerm] getName]]
      set lead [expr {$earliest - [get_property $pin arrival_min_rise]}]
      puts [format "eco: %s/%s %.1f ps ahead of its earliest register at FF%s" $name \
              [[$iterm getMTerm] getName] $lead [expr {$lead < $macro_lead_floor ? ", under $macro_lead_floor ps" : ""}]]
    }
  }
}
