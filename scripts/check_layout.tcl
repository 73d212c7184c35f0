source [file join [file dirname [info script]] .. flow common.tcl]

set max_slvt_share 0.32
set min_gated_share 0.90

set failures 0
proc verdict {item ok text} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc note {item text} {
  puts [format "%s %-12s %s" NOTE $item $text]
}

proc finish {} {
  puts "check_layout: $::failures failed on $::env(CHECK_DEF)"
  exit [expr {$::failures > 0}]
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# inputs
set inputs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(CHECK_DEF)]
set missing [lmap path $inputs {if {[file readable $path]} continue else {set path}}]
if {[llength $missing] > 0} {
  verdict inputs 0 "cannot read $missing"
  finish
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# cells by kind and threshold voltage
# Fill and decap cells (class CORE SPACER) and taps carry no logic, so they
# count toward neither the utilization nor the Vt mix. Fill cells are told by
# their LEF class because the fill router's own instances are named fill.*.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells {}
set macro_count 0
set spacer_count 0
set tap_count 0
set vt_counts [dict create L 0 SL 0 R 0]
set unparsed [dict create]
set decap_count 0
set decap_area 0.0
set spacer_area 0.0
set spares {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macro_count
  } elseif {$type eq "CORE_SPACER"} {
    incr spacer_count
    set spacer_area [expr {$spacer_area + [area_um2 $master]}]
    if {[string match DECAP* [$master getName]]} {
      incr decap_count
      set decap_area [expr {$decap_area + [area_um2 $master]}]
    }
  } elseif {[string match *WELLTAP* $type] || [string match *ENDCAP* $type]} {
    set tap_area [expr {$tap_area + [area_um2 $master]}]
    incr tap_count
  } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    dict incr vt_counts $vt
    lappend cells $inst
    if {[idle_spare $inst]} {
      lappend spares $inst
      set spare_area [expr {$spare_area + [area_um2 $master]}]
    }
  } else {
    dict incr unparsed "[$master getName] ($type)"
  }
}
verdict cells [expr {[llength $cells] > 0 && [dict size $unparsed] == 0}] \
  [format "%d standard cells, %d macros, %d taps, %d fill and decap, %d unparsed masters%s" \
     [llength $cells] $macro_count $tap_count $spacer_count [dict size $unparsed] \
     [expr {[dict size $unparsed] ? " such as [lrange [dict keys $unparsed] 0 2]" : ""}]]

# spares and decap
# The spares are counted among the standard cells, and decap among the fill,
# whose area is that of the free sites.
set spare_flops [llength [lmap inst $spares {if {[string match SDFH* [[$inst getMaster] getName]]} {set inst} else continue}]]
note spares [format "%d spare cells (%d flops), %.1f um2, %.2f%% of %d standard cells and %.2f%% of their %.0f um2" \
               [llength $spares] $spare_flops $spare_area [percent [llength $spares] [llength $cells]] [llength $cells] \
               [percent $spare_area $cell_area] $cell_area]
note decap [format "%d decap cells, %.1f um2, %.1f%% of the %.0f um2 of free sites" \
              $decap_count $decap_area [percent $decap_area $spacer_area] $spacer_area]

# utilization
# The statement of work sets 62% only at the start of placement, and no bar for
# the routed layout, so the figure here is a note. Cells are counted as in the
# floorplan check, without taps, so that the two figures compare.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [percent [expr {$cell_area + $macro_area}] $core_area]
if {$cell_area > 0 && $macro_area > 0 && $core_area > 0} {
  note utilization [format "%.1f%% as routed, %.1f%% at the start (cells %.0f um2, macros %.0f um2, core %.0f um2, taps of %.0f um2 left out)" \
                      $used [expr {100 * $utilization}] $cell_area $macro_area $core_area $tap_area]
} else {
  verdict utilization 0 [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
}

# vt mix
set standard [llength $cells]
set slvt [percent [dict get $vt_counts SL] $standard]
verdict vt_mix [expr {$standard > 0 && $slvt <= 100 * $max_slvt_share}] \
  [format "SLVT %.2f%% of %d cells (at most %.0f%%), LVT %.2f%%, RVT %.2f%%" $slvt $standard \
     [expr {100 * $max_slvt_share}] [percent [dict get $vt_counts L] $standard] [percent [dict get $vt_counts R] $standard]]

# clocked cells
set flops {}
set latches 0
set gates 0
set unknown {}
foreach inst $cells {
  set master [$inst getMaster]
  set clock_pin {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock_pin [$inst getITerm $mterm]
    }
  }
  set name [$master getName]
  if {$clock_pin eq {}} {
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $name]} {
      lappend unknown "[$inst getName] ($name without a clock pin)"
    }
    continue
  }
  if {[string match ICG* $name]} {
    incr gates
  } elseif {[idle_spare $inst]} {
    continue
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    lappend flops [list $inst $clock_pin]
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    # a latch holds state on its clock like a flop, so it is counted with them
    lappend flops [list $inst $clock_pin]
    incr latches
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
verdict clocked [expr {[llength $flops] > 0 && $gates > 0 && [llength $unknown] == 0}] \
  "[llength $flops] flops ($latches latches among them), $gates clock gates, [llength $unknown] other clocked cells[expr {[llength $unknown] ? " such as [lrange $unknown 0 2]" : ""}]"

# flops behind clock gates
# A flop is gated when the first cell before its clock pin, past buffers and
# inverters, is a clock gate driving from GCLK.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq {}} {
      return undriven
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && [[$driver getMTerm] getName] eq "GCLK"} {
      return gate
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $name]} {
      return "cell $name"
    }
    set iterm [$inst findITerm A]
  }
  return loop
}

set ungated 0
set units [dict create]
set sources [dict create]
foreach flop $flops {
  lassign $flop inst clock_pin
  set source [clock_source $clock_pin]
  if {$source ne "gate"} {
    incr ungated
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    dict incr units $unit
    dict incr sources $source
  }
}
set flop_count [llength $flops]
set gated [percent [expr {$flop_count - $ungated}] $flop_count]
verdict clock_gating [expr {$flop_count > 0 && $gated >= 100 * $min_gated_share}] \
  [format "%.2f%% of %d flops behind clock gates (at least %.0f%%), %d ungated, %d spare flops apart" \
     $gated $flop_count [expr {100 * $min_gated_share}] $ungated $spare_flops]
if {$ungated > 0} {
  note ungated "by unit: [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {string cat $unit " " $count}] ", "]"
  note ungated "by clock source: [join [lmap {source count} $sources {string cat $source " " $count}] ", "]"
}

# clock slew limit in the constraints
# The slew at every clock-tree pin is measured only when the constraints limit
# it. Should a limit appear, this check fails until that measurement is added.
set constraint_dir [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) :
                          [file join [file dirname [info script]] .. constraints]}]
set constraint_files [lsort [glob -nocomplain -types f [file join $constraint_dir *.sdc] [file join $constraint_dir *.tcl]]]
set limits {}
foreach path $constraint_files {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n;"] {
    set line [string trim $line]
    if {[regexp {^set_max_transition\M} $line] && [regexp -- {-clock_path\M} $line]} {
      lappend limits "[file tail $path]: $line"
    }
  }
}
if {[llength $constraint_files] == 0} {
  verdict clock_slew 0 "no constraint files in $constraint_dir"
} elseif {[llength $limits] > 0} {
  verdict clock_slew 0 "[llength $limits] clock-path slew limits, not measured by this check: [lindex $limits 0]"
} else {
  note clock_slew "does not apply, no set_max_transition -clock_path in [join [lmap path $constraint_files {file tail $path}] ", "]"
}

finish
