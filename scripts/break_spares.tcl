# A copy of the routed layout with one spare group taken out, for the
# floorplan check's reach item to fail on. The group taken is the only one
# in reach of the most cells. Writes BROKEN_DEF.
source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$spare_reach * $dbu}]

# group centres
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
set buckets [dict create]
dict for {group insts} $members {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  dict lappend buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $group $x $y]
}

# cells that only one group reaches, by group
set alone [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set bx [expr {int($x / $reach)}]
  set by [expr {int($y / $reach)}]
  set near {}
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$bx + $i}] [expr {$by + $j}]]
      if {[dict exists $buckets $key]} {
        foreach centre [dict get $buckets $key] {
          lassign $centre group cx cy
          if {abs($cx - $x) + abs($cy - $y) <= $reach} {
            lappend near $group
          }
        }
      }
    }
  }
  if {[llength $near] == 1} {
    dict incr alone [lindex $near 0]
  }
}
if {[dict size $alone] == 0} {
  error "every cell is in reach of two groups or more, so no single group can be taken out to fail the check"
}
set victim [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]

# the group and its tie nets go
set count [llength [dict get $members $victim]]
foreach inst [dict get $members $victim] {
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[regexp "^spare_${victim}_(hi|lo)\$" [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "break spares: group $victim taken out ($count cells), the only group in reach of [dict get $alone $victim] cells"
write_def $::env(BROKEN_DEF)
