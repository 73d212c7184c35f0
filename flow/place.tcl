source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [field_geometry]
set_dont_use $dont_use

# regions of the plan
set boxes [dict create]
foreach name {south west east north} {
  dict set boxes $name [region_box $geometry $name]
}
for {set leaf 0} {$leaf < [llength $bank_slots]} {incr leaf} {
  dict set boxes channel_$leaf [region_box $geometry channel [lindex $bank_slots $leaf]]
}

# free sites of each region: its rows less the taps in them
set taps {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend taps [[$inst getBBox] getBox]
  }
}
set room [dict create]
dict for {name box} $boxes {
  set rect [odb::Rect]
  $rect init {*}[lmap value $box {expr {int(round($value * $dbu))}}]
  set area 0.0
  foreach row [$block getRows] {
    if {[$rect overlaps [$row getBBox]]} {
      set overlap [$rect intersect [$row getBBox]]
      set area [expr {$area + double([$overlap dx]) * [$overlap dy]}]
    }
  }
  foreach tap $taps {
    if {[$rect contains $tap]} {
      set area [expr {$area - double([$tap dx]) * [$tap dy]}]
    }
  }
  dict set room $name [expr {$area / $dbu / $dbu}]
}

proc report_regions {label areas} {
  set over {}
  dict for {name room} $::room {
    set area [expr {[dict exists $areas $name] ? [dict get $areas $name] : 0.0}]
    set density [expr {$area / $room}]
    puts [format "place: %-8s %-10s %8.1f um2 of cells in %8.1f um2, density %5.1f%%" \
            $label $name $area $room [expr {100 * $density}]]
    if {$density > $::region_density_limit} {
      lappend over $name
    }
  }
  return $over
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# starting density of each region, from the cells that the plan puts there
set regions [plan_regions]
set members [dict create]
set areas [dict create]
dict for {inst region} $regions {
  if {![dict exists $boxes $region]} {
    error "[$inst getName] belongs to $region, which the floorplan lacks"
  }
  dict lappend members $region $inst
  dict set areas $region [expr {([dict exists $areas $region] ? [dict get $areas $region] : 0.0) + [cell_area $inst]}]
}
puts "place: [dict size $regions] cells by region, the rest free"
set over [report_regions start $areas]
if {[llength $over] > 0} {
  error "regions over [expr {100 * $region_density_limit}]% at the start: $over"
}

# The pass-through stages are fenced into their strips, since their place on
# the bus is free as far as wire length goes. A fence is closed to every other
# cell, so a lane beside the banks stays open for clock and repair buffers.
# Only cells named by the rules join a fence. The gates between two stages
# stay free, since a driver fenced beside its register would send the wire
# across the die and back.
foreach name $fenced_regions {
  lassign [dict get $boxes $name] x0 y0 x1 y1
  if {$name eq "west"} {
    set x1 [expr {$x1 - $fence_lane}]
  } else {
    set x0 [expr {$x0 + $fence_lane}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {int(round($value * $dbu))}}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    if {[cell_region [$inst getName]] ne {}} {
      $group addInst $inst
    }
  }
}

global_placement -timing_driven -density $place_density

# Soft blockages keep the cells out of the south mouths of the channels,
# where the banks' buses fan out, if the routes there overflow.
if {![check_routability -report_file [file join $::env(RESULTS_DIR) congestion.rpt]]} {
  set field_bottom [lindex [dict get $geometry rows] 0]
  for {set channel 0} {$channel < 3} {incr channel} {
    lassign [region_box $geometry channel [list 0 $channel]] x0 y0 x1 y1
    create_blockage -soft -region [list $x0 [expr {$field_bottom - $macro_halo - $mouth_depth}] \
                                    $x1 [expr {$field_bottom - $macro_halo}]]
  }
  global_placement -timing_driven -density $place_density -incremental
}

# every port that switches meets a buffer of its own before any logic
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

# setup repair with ideal clocks, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# density of each region as placed, by where the cells stand
set areas [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set areas $name [expr {([dict exists $areas $name] ? [dict get $areas $name] : 0.0) + [cell_area $inst]}]
      break
    }
  }
}
report_regions placed $areas

report_design_area
report_worst_slack -max
report_tns

save_stage place
