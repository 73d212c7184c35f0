# Slack of the paths that a metal-only change made, in one mode at one
# corner, on the parasitics that sign-off extracted from the ECO layout.
# Setup is read at the slow corner and hold at the fast one.
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
foreach lib $::env(LIB_FILES_$corner) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set delay [expr {$corner eq "FF" ? "min" : "max"}]

set channel [open $::env(PATHS_LIST)]
set lines [split [string trim [read $channel]] \n]
close $channel
if {![llength $lines]} {
  error "eco paths: $::env(PATHS_LIST) lists no path"
}
set reported 0
foreach line $lines {
  lassign [split $line \t] label path_mode words
  if {$path_mode ne $mode} {
    continue
  }
  set args {}
  foreach {option text} $words {
    lappend args $option [get_pins [string map {[ \\[ ] \\]} $text]]
  }
  set ends [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $ends]} {
    error "eco paths: no $delay path $label in mode $mode"
  }
  set end [lindex $ends 0]
  puts [format "eco path: %-26s %-5s %-2s %-5s %8.1f ps at %s" $label $mode $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  incr reported
}
puts "eco paths: $reported paths of mode $mode at $corner"
