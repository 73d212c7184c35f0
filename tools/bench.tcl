# Runs each bench run that design.json lists on the RTL in the simulator, with
# +period_ns of the first clock added last, as sign-off does. A run passes
# when it exits 0 and its last line is BENCH PASS.
# arguments: DESIGN_JSON OUT_DIR TIMEOUT_S MODEL_FILES..
package require json
lassign $argv design_file out_dir timeout
set models [lrange $argv 3 end]

set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]

# sources: the design, macro and cell models it lacks, then the bench
set sources [dict get $design files]
foreach model $models {
  if {$model ni $sources} {
    lappend sources $model
  }
}
lappend sources {*}[dict get $bench files]
set words {}
foreach folder [concat [dict get $design inc] [dict get $bench inc]] {
  lappend words -I $folder
}
if {[dict exists $bench defines]} {
  dict for {name value} [dict get $bench defines] {
    lappend words -D$name=$value
  }
}
if {[dict exists $bench timescale]} {
  lappend words --timescale [dict get $bench timescale]
}
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

file mkdir $out_dir
set passed 0
set failed 0
foreach plusargs [dict get $bench plusargs] {
  set name [string map {+ "" " " ,} $plusargs]
  set log [file join $out_dir [string map {/ _ = - , _} $name].log]
  set status [catch {
    exec timeout $timeout {*}$::env(SIM_RUN) --top [dict get $bench top] {*}$words {*}$sources {*}$plusargs +period_ns=$period > $log 2>@1
  }]
  set channel [open $log r]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  if {!$status && [lindex $lines end] eq "BENCH PASS" && "BENCH FAIL" ni $lines} {
    incr passed
    puts "pass  $name"
  } else {
    incr failed
    puts "FAIL  $name ($log)"
  }
}
puts "bench: $passed passed, $failed failed"
exit [expr {$failed > 0}]
