source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
set database_dir $::env(RESULTS_DIR)
set report_file $::env(HOLD_REPORT)
set stages {spares cts route eco}
set repair_stages {cts route eco}
set classes {scan functional macro port}

foreach stage $stages {
  if {![file exists [file join $database_dir $stage.odb]]} {
    error "no database of stage $stage in $database_dir"
  }
}

# The hold repair names its buffers hold<N>. The setup repair puts the same
# masters down as rebuffer<N>, so the name tells the two apart. A hold buffer
# must first appear in a stage that repairs hold and stay to the end, and
# every other buffer that these stages add must carry a name of its own repair.
set hold_pattern {^hold[0-9]+$}
set other_buffers {
  setup {^rebuffer[0-9]+$}
  slew {^load_slew[0-9]+$}
  clock {^clkbuf_|_clock_buffer_[0-9]+$}
  scan_port {^scan_(in|out)_buffer_[0-9]+$}
}
proc stage_cells {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      dict set found [$inst getName] [$master getName]
    }
  }
  return $found
}

# inserting stage of each hold buffer
set inserted [dict create]
set others [dict create]
set previous [dict create]
foreach stage $stages {
  if {$stage eq "eco"} {
    load_stage_corners eco
  } else {
    read_db [file join $database_dir $stage.odb]
  }
  set present [stage_cells]
  dict for {name stage_of_name} $inserted {
    if {![dict exists $present $name]} {
      error "hold buffer $name of the $stage_of_name stage is missing from the $stage database"
    }
  }
  set holding 0
  dict for {name master} $present {
    if {[regexp $hold_pattern $name]} {
      incr holding
    }
    if {[dict exists $previous $name] || ![regexp {^(BUF|HB)} $master]} {
      continue
    }
    if {[regexp $hold_pattern $name]} {
      if {$stage ni $repair_stages} {
        error "$name is in the $stage database, ahead of any hold repair"
      }
      dict set inserted $name $stage
      continue
    }
    if {$stage eq [lindex $stages 0]} {
      continue
    }
    set kind {}
    foreach {repair pattern} $other_buffers {
      if {[regexp $pattern $name]} {
        set kind $repair
        break
      }
    }
    if {$kind eq {}} {
      error "buffer $name ($master), new in the $stage database, has the name of no repair"
    }
    dict incr others $kind
  }
  if {$holding != [dict size $inserted]} {
    error "the $stage database holds $holding hold buffers, but [dict size $inserted] were inserted up to it"
  }
  puts "hold count: $stage database holds $holding hold buffers"
  set previous $present
  if {$stage ne "eco"} {
    ord::clear
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# driver of a net as {kind object}: port, macro, register or logic
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return [list macro $iterm]
      } elseif {[dict exists $::registers $inst]} {
        return [list register $iterm]
      }
      return [list logic $iterm]
    }
  }
  return {}
}

# real driver of a net, up through buffers and inverters, as {kind object
# repeaters passed}
proc real_driver {net} {
  set passed {}
  while {1} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    lassign $driver kind object
    if {$kind ne "logic" || ![is_repeater [$object getInst]]} {
      return [list $kind $object $passed]
    }
    lappend passed [$object getInst]
    set net [[[$object getInst] findITerm A] getNet]
  }
}

# real loads of a net, down through buffers and inverters, as {kind object}
proc real_loads {net} {
  set loads {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_repeater $load]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isBlock]} {
          lappend loads [list macro $iterm]
        } elseif {[dict exists $::registers $load] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend loads [list scan_input $iterm]
        } elseif {[dict exists $::registers $load]} {
          lappend loads [list register $iterm]
        } else {
          lappend loads [list logic $iterm]
        }
      }
    }
    set front $next
  }
  return $loads
}

# startpoint kinds that feed a logic gate, through logic
set cone_kinds [dict create]
proc cone_kinds {gate} {
  if {[dict exists $::cone_kinds $gate]} {
    return [dict get $::cone_kinds $gate]
  }
  set kinds {}
  set seen [dict create $gate 1]
  set front [list $gate]
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq {}} {
          continue
        }
        lassign $driver kind object
        if {$kind ne "logic"} {
          lappend kinds $kind
        } elseif {![dict exists $seen [$object getInst]]} {
          dict set seen [$object getInst] 1
          lappend next [$object getInst]
        }
      }
    }
    set front $next
  }
  set kinds [lsort -unique $kinds]
  dict set ::cone_kinds $gate $kinds
  return $kinds
}

# A buffer takes the first class that fits, in this order: port when an input
# port drives it or feeds its driver's logic, or an output port is a load;
# macro when a macro output does the same; scan when a register output drives
# it and a scan input is a load; functional when registers alone feed it.
set counts [dict create]
set area [dict create]
set masters [dict create]
set class_of [dict create]
set padded [dict create]
foreach class $classes {
  dict set area $class 0.0
  dict set padded $class [dict create]
  foreach stage $repair_stages {
    dict set counts $class $stage 0
  }
}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  set name [$inst getName]
  if {![dict exists $inserted $name]} {
    continue
  }
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    error "hold buffer $name is a [$master getName], not a buffer"
  }
  set driver [real_driver [[$inst findITerm A] getNet]]
  set loads [real_loads [[$inst findITerm Y] getNet]]
  if {$driver eq {} || [llength $loads] == 0} {
    error "hold buffer $name cannot be classified: it has [expr {$driver eq {} ? "no driver" : "no loads"}]"
  }
  lassign $driver source object
  set sources [expr {$source eq "logic" ? [cone_kinds [$object getInst]] : $source}]
  set sinks [lsort -unique [lmap load $loads {lindex $load 0}]]
  if {"port" in $sources || "port" in $sinks} {
    set class port
  } elseif {"macro" in $sources} {
    set class macro
  } elseif {$source eq "register" && "scan_input" in $sinks} {
    set class scan
  } elseif {$sources eq "register"} {
    set class functional
  } else {
    error "hold buffer $name cannot be classified: driven by $source fed from {$sources}, loads {$sinks}"
  }
  set stage [dict get $inserted $name]
  dict set class_of $name $class
  dict set counts $class $stage [expr {[dict get $counts $class $stage] + 1}]
  dict set area $class [expr {[dict get $area $class] + [cell_area $inst]}]
  dict incr masters [$master getName]

  # padded endpoints, for the timing below
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      dict set padded $class [$object getName] [get_ports [$object getName]]
    } elseif {$kind eq "logic"} {
      foreach pin [get_fanout -from [sta::db_to_sta_pin $object] -endpoints_only -flat] {
        dict set padded $class [get_full_name $pin] $pin
      }
    } else {
      set pin [sta::db_to_sta_pin $object]
      dict set padded $class [get_full_name $pin] $pin
    }
  }
}

# totals
set total [dict size $inserted]
set counted 0
foreach class $classes {
  foreach stage $repair_stages {
    incr counted [dict get $counts $class $stage]
  }
}
if {$counted != $total || [tcl::mathop::+ {*}[dict values $masters]] != $total} {
  error "$counted hold buffers were classified and [tcl::mathop::+ {*}[dict values $masters]] counted by master, of $total"
}

# Scan hops run from a register output to the next register's scan input
# through buffers and inverters alone. A hop whose registers hang on one
# clock net sees the least skew.
set hop_groups {shared split lockup}
foreach group $hop_groups {
  dict set hop_count $group 0
  dict set hop_padded $group 0
  dict set hop_buffers $group [dict create]
}
set scan_clocks [dict create]
foreach inst [dict keys $registers] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set driver [real_driver [$scan_input getNet]]
  if {$driver eq {} || [lindex $driver 0] ne "register"} {
    continue
  }
  dict set scan_clocks [[$inst findITerm CLK] getNet] 1
  lassign $driver kind object passed
  set launch_clock [[[$object getInst] findITerm CLK] getNet]
  # a lockup latch launches on its flop's net at the falling edge, so its
  # hops form a group of their own
  if {[regexp {^DLL} [[[$object getInst] getMaster] getName]]} {
    set group lockup
  } else {
    set group [expr {$launch_clock eq [[$inst findITerm CLK] getNet] ? "shared" : "split"}]
  }
  dict incr hop_count $group
  set buffers 0
  foreach repeater $passed {
    if {[dict exists $inserted [$repeater getName]]} {
      dict set hop_buffers $group [$repeater getName] 1
      incr buffers
    }
  }
  if {$buffers > 0} {
    dict incr hop_padded $group
  }
}
set on_hops [dict merge {*}[dict values $hop_buffers]]
set scan_class [dict filter $class_of value scan]
if {[dict size $on_hops] != [dict size $scan_class]} {
  error "[dict size $on_hops] hold buffers lie on scan hops, but [dict size $scan_class] are classed as scan"
}

# Hold slack at the endpoints that each class pads, with the padding and
# without it. Both run on placement estimates, since the routed wires of the
# nets that lose their buffers are no longer valid.
proc hold_slacks {pins corner} {
  set slacks [dict create]
  foreach path [find_timing_paths -to $pins -path_delay min -corner $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  if {[dict size $slacks] == 0} {
    error "no hold paths end at the [llength $pins] padded endpoints at the $corner corner"
  }
  return $slacks
}

unset_case_analysis [get_ports scan_en]
set corners {fast slow}
foreach state {padded bare} {
  if {$state eq "bare"} {
    remove_buffers [get_cells [dict keys $inserted]]
    set left [llength [get_cells -quiet hold*]]
    if {$left > 0} {
      error "$left hold buffers are left after their removal"
    }
  }
  estimate_parasitics -placement
  foreach class $classes {
    foreach corner $corners {
      dict set slacks $class $state $corner [hold_slacks [dict values [dict get $padded $class]] $corner]
    }
  }
}

# worst slack and failing endpoints of a class, as text
proc slack_summary {slacks} {
  set failing 0
  foreach slack [dict values $slacks] {
    if {$slack < 0} {
      incr failing
    }
  }
  format "%.1f (%d)" [tcl::mathfunc::min {*}[dict values $slacks]] $failing
}

# report
set lines [list "Hold buffers of the layout in $database_dir by class and inserting stage" ""]
lappend lines [format "%-12s %8s %8s %8s %8s %10s" class {*}$repair_stages total "area um2"]
foreach class $classes {
  set row [lmap stage $repair_stages {dict get $counts $class $stage}]
  lappend lines [format "%-12s %8d %8d %8d %8d %10.1f" $class {*}$row [tcl::mathop::+ {*}$row] [dict get $area $class]]
}
set row [lmap stage $repair_stages {
  tcl::mathop::+ {*}[lmap class $classes {dict get $counts $class $stage}]
}]
set total_area [tcl::mathop::+ {*}[dict values $area]]
lappend lines [format "%-12s %8d %8d %8d %8d %10.1f" total {*}$row $total $total_area]
lappend lines ""
lappend lines "masters: [join [lmap {master count} $masters {list $master $count}] {, }]"
lappend lines "other buffers that these stages added: [join [lmap {kind count} $others {list $kind $count}] {, }]"
lappend lines [format "share: %d of %d standard cells (%.1f%%), %.1f of %.1f um2 of their area (%.1f%%)" \
                 $total $cell_count [expr {100.0 * $total / $cell_count}] \
                 $total_area $cell_area [expr {100.0 * $total_area / $cell_area}]]
lappend lines ""
lappend lines "Scan hops by the clock nets of their two registers ([dict size $scan_clocks] clock nets reach scan registers)" ""
lappend lines [format "%-20s %8s %8s %14s" "clock pins" hops padded "hold buffers"]
foreach group $hop_groups label {"on one net" "on two nets" "through a latch"} {
  lappend lines [format "%-20s %8d %8d %14d" $label [dict get $hop_count $group] [dict get $hop_padded $group] \
                   [dict size [dict get $hop_buffers $group]]]
}
lappend lines ""
lappend lines "Worst hold slack in ps (failing endpoints) where each class pads, placement estimates, scan_en free" ""
lappend lines [format "%-12s %9s %14s %14s %14s %14s %9s" class endpoints "FF padded" "FF bare" "SS padded" "SS bare" "fail bare"]
foreach class $classes {
  set row {}
  foreach corner $corners {
    foreach state {padded bare} {
      lappend row [slack_summary [dict get $slacks $class $state $corner]]
    }
  }
  set failing [dict create]
  foreach corner $corners {
    dict for {pin slack} [dict get $slacks $class bare $corner] {
      if {$slack < 0} {
        dict set failing $pin 1
      }
    }
  }
  lappend lines [format "%-12s %9d %14s %14s %14s %14s %9d" $class [dict size [dict get $padded $class]] {*}$row [dict size $failing]]
}

set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
