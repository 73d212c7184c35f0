# Proves a netlist equal to the reference of the RTL. Arguments are pairs:
# work, reference (folder of ref.v and its findings), netlist, stages, top,
# clocks, constants (name value ..), outputs (left out of the comparison),
# budget (seconds), threads, libraries, renamed (source register and netlist
# instance ..).
set options [dict create constants {} outputs {} threads 1 budget 3600 renamed {}]
set options [dict merge $options $argv]
foreach key {work reference netlist stages top clocks libraries} {
  if {![dict exists $options $key]} {
    error "eqcheck.tcl needs $key"
  }
}
dict with options {}

# eqcheck refuses links in its paths and inputs in its own folder
set work [exec realpath -m $work]
file delete -force $work
file mkdir [file join $work in]
foreach name {ref.v ref.v.boxes} {
  file copy [file join $reference $name] [file join $work in $name]
}
if {[llength $outputs]} {
  exec tclsh [file join [file dirname [info script]] strip_outputs.tcl] $netlist [file join $work in net.v] {*}$outputs
} else {
  file copy $netlist [file join $work in net.v]
}
if {[catch {exec cp -rl $stages [file join $work in stages]}]} {
  file delete -force [file join $work in stages]
  exec cp -r $stages [file join $work in stages]
}

# A register that a metal change puts on a spare flop keeps the name of the
# spare, so its line of the ladder is pointed at that instance. The copy may
# be a hard link, so the ladder is written anew rather than changed in place.
if {[llength $renamed]} {
  set ladder [file join $work in stages ladder.txt]
  set channel [open $ladder r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach {source instance} $renamed {
    set index [lsearch -exact [lmap line $lines {lindex [split $line \t] 0}] $source]
    if {$index < 0} {
      error "eqcheck.tcl: the ladder has no register $source"
    }
    lset lines $index [join [lreplace [split [lindex $lines $index] \t] 2 2 $instance] \t]
    puts "renamed register: $source as $instance"
  }
  file delete $ladder
  set channel [open $ladder w]
  puts $channel [join $lines \n]
  close $channel
}

# Where the reference holds x or undriven nets, or a case that it takes as
# full or parallel, eqcheck lets any value pass there only under dont_care.
set golden_x free
set channel [open [file join $reference ref.found] r]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
    puts "reference finding: $line"
  }
}
close $channel

# job
proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set lines {}
lappend lines "input_paths:"
lappend lines {  - ['in/ref.v', 'in/ref.v.boxes']}
lappend lines {  - ['in/net.v', 'in/ref.v.boxes']}
lappend lines "verilog_design1_top: '$top'"
lappend lines "verilog_design2_top: '$top'"
lappend lines "liberty_files: [quoted $libraries]"
lappend lines "mode: replace"
lappend lines "golden_x: $golden_x"
lappend lines "coarse_cells: true"
lappend lines "clock: [quoted $clocks]"

# With two clocks eqcheck looks for no glitch or crossing. The timing and
# crossing checks of sign-off cover those.
if {[llength $clocks] > 1} {
  lappend lines "control_rule: off"
}
if {[llength $constants]} {
  lappend lines "constants: {[join [lmap {name value} $constants {string cat $name ": " $value}] {, }]}"
}
lappend lines {hints: ['in/stages']}
lappend lines "budget_wall_s: $budget"
lappend lines "threads: $threads"
lappend lines "report_json: report.json"
set channel [open [file join $work job.yaml] w]
puts $channel [join $lines \n]
close $channel

# Only exit 0 is a proof: 1 is a difference, and 2 and up give no answer.
cd $work
set status [catch {exec eqcheck --config job.yaml > eqcheck.log 2>@1} message options]
set code 0
if {$status} {
  set code 1
  set error [dict get $options -errorcode]
  if {[lindex $error 0] eq "CHILDSTATUS"} {
    set code [lindex $error 2]
  }
}
set channel [open eqcheck.log r]
set log [split [string trimright [read $channel]] \n]
close $channel
puts [join [lrange $log end-4 end] \n]
puts "eqcheck exit $code, log in [file join $work eqcheck.log]"
exit $code
