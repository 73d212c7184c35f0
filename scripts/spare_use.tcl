# Spares of a layout after a metal-only change: those wired into the design,
# with the nets that they join, the groups still complete, and the placed
# cells whose nearest complete group is now beyond the reach.
source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_REPORT) w]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# groups, their idle cells and their centres
set size [expr {2 + [tcl::mathop::+ {*}[lmap {kind master count} $spare_group {set count}]]}]
set groups [dict create]
set used {}
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> group]} {
    continue
  }
  dict lappend groups $group $inst
  if {![idle_spare $inst]} {
    lappend used $inst
  }
}
if {![dict size $groups]} {
  error "the layout has no spares"
}

puts $report [format "%-5s %-20s %-22s %s" group cell master "pins and nets"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  regexp $spare_pattern [$inst getName] -> group
  set joins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend joins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
  }
  puts $report [format "%-5s %-20s %-22s %s" $group [$inst getName] [[$inst getMaster] getName] [join $joins " "]]
}

set complete {}
dict for {group cells} $groups {
  if {[llength $cells] == $size && [llength [lmap inst $cells {expr {[idle_spare $inst] ? [continue] : $inst}}]] == 0} {
    set x 0.0
    set y 0.0
    foreach inst $cells {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    lappend complete [list $group [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  }
}
set touched [lsort -integer -unique [lmap inst $used {regexp $spare_pattern [$inst getName] -> group; set group}]]

# placed cells beyond the reach of every complete group
set reach [expr {$spare_reach * $dbu}]
set beyond {}
set beyond_logic {}
set checked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest {}
  foreach entry $complete {
    lassign $entry group cx cy
    if {abs($cx - $x) > $reach || abs($cy - $y) > $reach} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  incr checked
  if {$nearest eq {} || $nearest > $reach} {
    lappend beyond [$inst getName]
    if {![regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
      lappend beyond_logic [$inst getName]
    }
  }
}
puts $report ""
puts $report "[llength $used] spare cells used in groups [join $touched {, }]"
puts $report "[llength $complete] of [dict size $groups] groups complete"
puts $report [format "%d of %d placed cells beyond %.0f um of a complete group, %d of them neither fill, decap nor tap%s" \
  [llength $beyond] $checked $spare_reach [llength $beyond_logic] \
  [expr {[llength $beyond_logic] ? ", among them [lrange $beyond_logic 0 4]" : ""}]]
close $report
puts "spare use: [llength $used] cells in [llength $touched] groups, [llength $complete] complete groups left, [llength $beyond] of $checked cells beyond reach, [llength $beyond_logic] of them logic"
