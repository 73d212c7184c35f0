# Setup endpoints under a slack bound, by class, on a routed netlist with
# given constraints and parasitics. Used to read a layout at another clock.
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(PATHS_CORNER)
set bound_ps [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : 0}]
foreach lib $::env(LIB_FILES_$corner) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

# unit of a pin or port: the first level of its instance name
proc unit_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\..*} $name {} unit
  return $unit
}

proc is_macro {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return 0
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [string match fake* $master]
}

# class of a path from its start and end pins, first rule that holds
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_port [expr {[get_ports -quiet $end_name] ne ""}]
  if {[string match thru* $start_name] || [string match thru* $end_name]} {
    return pass-through
  }
  if {$start_port} {
    regsub {_.*} $start_name {} interface
    return "port input $interface"
  }
  if {$end_port} {
    regsub {_.*} $end_name {} interface
    return "port output $interface"
  }
  if {[is_macro $start]} {
    return "macro read"
  }
  if {[is_macro $end]} {
    return "macro write"
  }
  if {[string match */ENA $end_name] && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} {
    return "clock gate enable"
  }
  set start_unit [unit_of $start]
  set end_unit [unit_of $end]
  if {[string match nodes* $start_unit] && $start_unit eq $end_unit} {
    return "merge node loop"
  }
  if {[string match nodes* $start_unit] && [string match nodes* $end_unit]} {
    return "merge node to node"
  }
  regsub {\[[0-9]+\]} $start_unit {[*]} start_unit
  regsub {\[[0-9]+\]} $end_unit {[*]} end_unit
  return "register $start_unit to $end_unit"
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $bound_ps]
set detail [open $::env(PATHS_DETAIL) w]
array set count {}
array set worst {}
array set total {}
array set example {}
foreach path $paths {
  set slack [expr {[$path slack] * 1e12}]
  set start [$path startpoint]
  set end [$path pin]
  set class [path_class $start $end]
  puts $detail [format "%8.1f\t%s\t%s\t%s" $slack $class [get_full_name $start] [get_full_name $end]]
  if {![info exists count($class)]} {
    set count($class) 0
    set total($class) 0.0
    set worst($class) $slack
    set example($class) [list $start $end]
  }
  incr count($class)
  if {$slack < 0} {
    set total($class) [expr {$total($class) + $slack}]
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set example($class) [list $start $end]
  }
}
close $detail

set summary [open $::env(PATHS_SUMMARY) w]
puts $summary [format "%-40s %9s %10s %12s" class endpoints "worst ps" "total ps"]
foreach class [lsort [array names count]] {
  puts $summary [format "%-40s %9d %10.1f %12.1f" $class $count($class) $worst($class) $total($class)]
}
close $summary

# the worst path of each class in full
set reports $::env(PATHS_REPORTS)
file delete $reports
foreach class [lsort [array names count]] {
  lassign $example($class) start end
  set channel [open $reports a]
  puts $channel "\n### $class, worst $worst($class) ps"
  close $channel
  report_checks -path_delay max -from $start -to $end -fields {fanout cap slew} -digits 1 >> $reports
}
puts "grade paths: [llength $paths] endpoints at or under $bound_ps ps at $corner"
