set loads {full partial idle}
set limit_pct {partial 45.0 idle 15.0}
set annotated_min_pct 95.0
set scope spgemm_power_tb/bench/dut
set out_dir $::env(POWER_DIR)

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "power: $::failures failures"
    exit 1
  }
  puts "power: PASS"
  exit 0
}

# inputs
set activity {}
foreach load $loads {
  dict set activity $load $::env(POWER_VCD_[string toupper $load])
}
set inputs [concat $::env(LIB_FILES_TT) $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) \
  $::env(POWER_DEF) $::env(POWER_SDC) [dict values $activity]]
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
  lappend inputs $spef
} else {
  lappend inputs $::env(RCX_RULES)
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
if {$failures > 0} {
  finish
}

# design at tt
foreach lib $::env(LIB_FILES_TT) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# Every pin that the report counts, whatever the source of its activity, is
# taken from the annotation report before any activity is read.
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
set pin_count 0
foreach line [split $text \n] {
  if {[regexp {^\s*\S+\s+(\d+)\s*$} $line -> count]} {
    incr pin_count $count
  }
}
if {$pin_count == 0} {
  fail "no pins in the activity annotation report"
  finish
}

# power by load
file mkdir $out_dir
set groups {Sequential Combinational Clock Macro Pad Total}
foreach load $loads {
  set file [dict get $activity $load]
  sta::redirect_string_begin
  read_vcd -scope $scope $file
  set text [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    fail "$load: no annotation count from $file"
    set annotated 0
  }
  set share [expr {100.0 * $annotated / $pin_count}]
  dict set result $load annotated_pct $share
  if {$share < $annotated_min_pct} {
    fail [format "%s: %.1f%% of %d pins annotated from %s, under %.0f%%" $load $share $pin_count $file $annotated_min_pct]
  }

  sta::redirect_string_begin
  report_power -digits 4
  set text [sta::redirect_string_end]
  set report [open [file join $out_dir $load.rpt] w]
  puts $report "activity $file"
  puts $report [format "pins annotated %d of %d (%.1f%%)" $annotated $pin_count $share]
  puts $report $text
  close $report

  foreach group $groups {
    set number {[-+0-9.eE]+}
    if {[regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $text -> internal switching leakage total]} {
      dict set result $load $group [expr {1000.0 * $total}]
    } else {
      fail "$load: no $group row in the power report"
      dict set result $load $group 0.0
    }
  }
  set cells [expr {[dict get $result $load Total] - [dict get $result $load Macro]}]
  dict set result $load cells $cells
  puts [format "power: %-8s total %8.3f mW, standard cells %8.3f mW (clock %.3f, sequential %.3f, combinational %.3f), macros %8.3f mW, pins annotated %.1f%%" \
    $load [dict get $result $load Total] $cells [dict get $result $load Clock] [dict get $result $load Sequential] \
    [dict get $result $load Combinational] [dict get $result $load Macro] $share]
}

# spares' leakage, the same at every load since their inputs are tied
set spares [get_cells -quiet spare_*]
if {[llength $spares] == 0} {
  fail "no spare cells in $::env(POWER_DEF)"
} else {
  sta::redirect_string_begin
  report_power -instances $spares -digits 6
  set text [sta::redirect_string_end]
  set spare_leakage 0.0
  set rows 0
  set number {[-+0-9.eE]+}
  foreach line [split $text \n] {
    if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(spare_\\S+)\\s*\$" $line -> internal switching leakage total name]} {
      set spare_leakage [expr {$spare_leakage + $leakage}]
      incr rows
    }
  }
  if {$rows != [llength $spares]} {
    fail "the power report lists $rows of [llength $spares] spare cells"
  } else {
    puts [format "power: spares %d cells, leakage %.3f uW at every load (%.4f%% of full load)" \
      $rows [expr {1e6 * $spare_leakage}] [expr {100.0 * 1e3 * $spare_leakage / [dict get $result full Total]}]]
  }
}

# standard-cell power against full load
set full [dict get $result full cells]
if {$full <= 0.0} {
  fail "full load gives no standard-cell power"
  finish
}
dict for {load limit} $limit_pct {
  set ratio [expr {100.0 * [dict get $result $load cells] / $full}]
  set line [format "%s standard-cell power %.3f mW is %.1f%% of full load %.3f mW (limit %.0f%%)" \
    $load [dict get $result $load cells] $ratio $full $limit]
  if {$ratio > $limit} {
    fail $line
  } else {
    puts "PASS $line"
  }
}
finish
