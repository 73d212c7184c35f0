source [file join [file dirname [info script]] common.tcl]

# Spare cell groups for metal-only changes, placed after placement and ahead
# of the clock tree. Where the groups go follows from the rows and the placed
# cells: every site of the rows must lie within spare_cover of a group centre,
# and among centres that cover as much, the one amid denser placed logic wins.
load_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {expr {int(round($value * $::dbu))}}

# the rows, as {y x0 x1 orient} in dbu, and the site width
set rows {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

# occupied stretches of each row height, from the placed cells
set taken [dict create]
set cell_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pass-through fences, where no spare may stand
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# keep-outs along the macro edges that carry signal pins, as boxes
set clearance [um [expr {$spare_pin_clearance + $macro_halo}]]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    # the edge nearest the pin
    set pin [$iterm getBBox]
    set nearest {}
    foreach {edge far} [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                          south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]] {
      if {$nearest eq {} || $far < $nearest_far} {
        set nearest $edge
        set nearest_far $far
      }
    }
    dict set edges $nearest 1
  }
  foreach edge [dict keys $edges] {
    switch $edge {
      west  {lappend keepouts [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]}
      east  {lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]}
      south {lappend keepouts [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]]}
      north {lappend keepouts [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]]}
    }
  }
}
puts "spares: [llength $keepouts] macro pin edges kept clear, [llength $fences] fence boxes"

# placed cell density in square windows, which weighs each sample
set window [um $spare_density_window]
set cell_area [dict create]
foreach box $cell_boxes {
  lassign $box x0 y0 x1 y1
  set key [list [expr {(($x0 + $x1) / 2) / $window}] [expr {(($y0 + $y1) / 2) / $window}]]
  dict incr cell_area $key [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set row_area [dict create]

# samples along the rows: every few rows, every spare_sample_pitch along each
set pitch [um $spare_sample_pitch]
set row_step [expr {max(1, int(round(double($pitch) / $row_height)))}]
set samples [dict create]
set ys [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
set segments [dict create]
foreach row $rows {
  lassign $row y x0 x1
  dict lappend segments $y [list $x0 $x1]
  set iy [lsearch -sorted -integer $ys $y]
  for {set column [expr {$x0 / $window}]} {$column * $window < $x1} {incr column} {
    set overlap [expr {min($x1, ($column + 1) * $window) - max($x0, $column * $window)}]
    dict incr row_area [list $column [expr {$y / $window}]] [expr {$overlap * $row_height}]
  }
  if {$iy % $row_step != 0} {
    continue
  }
  for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
    set cy [expr {$y + $row_height / 2}]
    dict set samples [list [expr {$x / $pitch}] [expr {$iy / $row_step}]] [list $x $cy]
  }
}
set weights [dict create]
set candidates {}
dict for {key point} $samples {
  lassign $point x y
  set wkey [list [expr {$x / $window}] [expr {$y / $window}]]
  set density [expr {[dict exists $cell_area $wkey] && [dict get $row_area $wkey] > 0 ? double([dict get $cell_area $wkey]) / [dict get $row_area $wkey] : 0.0}]
  dict set weights $key [expr {1.0 + $density}]
  if {![in_boxes $x $y $fences] && ![in_boxes $x $y $keepouts]} {
    lappend candidates $key
  }
}
puts "spares: [dict size $samples] samples of the rows, [llength $candidates] of them open to a group"

# sample offsets within the cover, in sample steps
set cover [um $spare_cover]
set step_y [expr {$row_step * $row_height}]
set offsets {}
set reach_y [expr {$cover / $step_y}]
for {set dy -$reach_y} {$dy <= $reach_y} {incr dy} {
  set left [expr {$cover - abs($dy) * $step_y}]
  set reach_x [expr {$left / $pitch}]
  for {set dx -$reach_x} {$dx <= $reach_x} {incr dx} {
    lappend offsets $dx $dy
  }
}

# greedy cover: each pick takes the candidate whose uncovered samples weigh most
set score [dict create]
foreach key $candidates {
  lassign $key kx ky
  set sum 0.0
  foreach {dx dy} $offsets {
    set other [list [expr {$kx + $dx}] [expr {$ky + $dy}]]
    if {[dict exists $weights $other]} {
      set sum [expr {$sum + [dict get $weights $other]}]
    }
  }
  dict set score $key $sum
}
set covered [dict create]
set centres {}
while {[dict size $covered] < [dict size $samples]} {
  set best {}
  set best_score 0.0
  dict for {key value} $score {
    if {$value > $best_score + 0.5} {
      set best $key
      set best_score $value
    }
  }
  if {$best eq {}} {
    set left [dict size $samples]
    incr left -[dict size $covered]
    error "$left samples of the rows are beyond $spare_cover um of every place open to a spare group"
  }
  lappend centres [dict get $samples $best]
  lassign $best bx by
  foreach {dx dy} $offsets {
    set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
    if {![dict exists $samples $key] || [dict exists $covered $key]} {
      continue
    }
    dict set covered $key 1
    set weight [dict get $weights $key]
    lassign $key sx sy
    foreach {ex ey} $offsets {
      set other [list [expr {$sx + $ex}] [expr {$sy + $ey}]]
      if {[dict exists $score $other]} {
        dict set score $other [expr {[dict get $score $other] - $weight}]
      }
    }
  }
}
set picked [llength $centres]

# A later pick can cover all that an earlier one took: such groups go, the
# one amid the sparsest logic first.
set count [dict create]
set reaches {}
foreach centre $centres {
  lassign $centre cx cy
  set bx [expr {$cx / $pitch}]
  set by [expr {[lsearch -sorted -integer $ys [expr {$cy - $row_height / 2}]] / $row_step}]
  set keys {}
  foreach {dx dy} $offsets {
    set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
    if {[dict exists $samples $key]} {
      lappend keys $key
      dict incr count $key
    }
  }
  set weight 0.0
  foreach key $keys {
    set weight [expr {$weight + [dict get $weights $key]}]
  }
  lappend reaches [list $centre $keys $weight]
}
set kept {}
foreach reach [lsort -real -index 2 $reaches] {
  lassign $reach centre keys
  set needed 0
  foreach key $keys {
    if {[dict get $count $key] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $centre
  } else {
    foreach key $keys {
      dict incr count $key -1
    }
  }
}
set centres [lsort -integer -index 0 [lsort -integer -index 1 $kept]]
puts "spares: [llength $centres] groups cover every sample within $spare_cover um ([expr {$picked - [llength $centres]}] of $picked picks dropped as covered by others)"

# free stretches of a row height, from the taken ones, inside the row segments
proc free_stretches {y} {
  set spans [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
  set free {}
  foreach segment [dict get $::segments $y] {
    lassign $segment x0 x1
    set start $x0
    foreach span $spans {
      lassign $span s0 s1
      if {$s1 <= $start || $s0 >= $x1} {
        continue
      }
      if {$s0 > $start} {
        lappend free [list $start $s0]
      }
      set start [expr {max($start, $s1)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
  }
  return $free
}
set orients [dict create]
foreach row $rows {
  dict set orients [lindex $row 0] [lindex $row 3]
}

# nearest free place for a cell of the given width to a point, outside the
# fences; returns {x y} of its lower left corner
proc nearest_place {cx cy width} {
  set best {}
  set best_distance {}
  # rows from the one nearest the point outward
  set ys $::ys
  set middle [lsearch -sorted -integer -bisect $ys [expr {$cy - $::row_height / 2}]]
  set order {}
  for {set k 0} {$k < [llength $ys]} {incr k} {
    foreach index [list [expr {$middle - $k}] [expr {$middle + $k + 1}]] {
      if {$index >= 0 && $index < [llength $ys]} {
        lappend order [lindex $ys $index]
      }
    }
    if {$best_distance ne {} && abs([lindex $ys [expr {max(0, $middle - $k)}]] + $::row_height / 2 - $cy) >= $best_distance
        && abs([lindex $ys [expr {min([llength $ys] - 1, $middle + $k + 1)}]] + $::row_height / 2 - $cy) >= $best_distance} {
      break
    }
    foreach y $order {
      set dy [expr {abs($y + $::row_height / 2 - $cy)}]
      if {$best_distance ne {} && $dy >= $best_distance} {
        continue
      }
      foreach stretch [free_stretches $y] {
        lassign $stretch s0 s1
        if {$s1 - $s0 < $width} {
          continue
        }
        # the site nearest the point where the cell fits
        set x [expr {$cx - $width / 2}]
        set x [expr {max($s0, min($s1 - $width, $x))}]
        set x [expr {$s0 + (($x - $s0) / $::site_width) * $::site_width}]
        if {[in_boxes $x $y $::fences] || [in_boxes [expr {$x + $width - 1}] $y $::fences]} {
          continue
        }
        set distance [expr {$dy + abs($x + $width / 2 - $cx)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    set order {}
  }
  return $best
}

# the groups: flops first, then the gates, then the tie cells
set members {}
foreach {kind master count} $spare_group {
  for {set n 0} {$n < $count} {incr n} {
    lappend members ${kind}_$n $kind $master
  }
}
lappend members tiehi tiehi $spare_tie_high tielo tielo $spare_tie_low
set order [lsort -decreasing -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 2]] getWidth] - [[[ord::get_db] findMaster [lindex $b 2]] getWidth]}
}}} [lmap {name kind master} $members {list $name $kind $master}]]

set cells 0
set area 0.0
set group 0
set spare_names {}
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format spare_%02d_ $group]
  set high [odb::dbNet_create $block ${prefix}hi]
  set low [odb::dbNet_create $block ${prefix}lo]
  foreach member $order {
    lassign $member name kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare $kind"
    }
    set place [nearest_place $cx $cy [$master getWidth]]
    if {$place eq {}} {
      error "no free place for $prefix$name"
    }
    lassign $place x y
    set inst [odb::dbInst_create $block $master $prefix$name]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    dict lappend taken $y [list [$box xMin] [$box xMax]]
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend spare_names $prefix$name
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect [expr {$kind in $spare_high_kinds ? $high : $low}]
      }
    }
    switch $kind {
      tiehi {[$inst findITerm H] connect $high}
      tielo {[$inst findITerm L] connect $low}
    }
  }
  incr group
}
global_connect

# Nothing may use, resize or remove a spare: the gates, the tie cells and the
# tie nets are held. The flops stay free, since the tree builder stops on a
# held flop, and nothing else reaches them: their clock is tied and their
# output open.
set held [lsearch -all -inline -not -glob $spare_names *_flop_*]
set_dont_touch [get_cells $held]
set_dont_touch [get_nets spare_*]

# each spare input tied and each output open
set loose {}
foreach name $spare_names {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
      lappend loose $name/[[$iterm getMTerm] getName]
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && ![string match tie* [regsub $spare_pattern $name {}]]} {
      lappend loose $name/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose] > 0} {
  error "[llength $loose] spare pins are not tied or not open, such as [lrange $loose 0 4]"
}

check_placement
set design_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d groups, %d cells, %.1f um2 (%.2f%% of the placed cell area)" \
        $group $cells $area [expr {100 * $area / $design_area}]]

save_stage spares
write_def [file join $::env(RESULTS_DIR) placed.def]
