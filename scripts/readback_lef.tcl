set out_dir $::env(READBACK_DIR)
set block_lef $::env(READBACK_LEF)
set pin_file $::env(READBACK_PINS)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $block_lef
read_verilog [file join [file dirname [info script]] readback_lef.v]
link_design spgemm_lef_top

# The block sits 17.28 um in from the die's corner, a whole number of every
# track pitch from M1 to M9 and of the row height, so that its pins stay on the
# top's tracks.
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set block [$top findInst block]
set master [$block getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set margin 17.28
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] \
  -site asap7sc7p5t
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

place_macro -macro_name block -location [list $margin $margin] -orientation R0 -exact
$block setPlacementStatus FIRM
set box [$block getBBox]
set left [$box xMin]
set bottom [$box yMin]
set right [$box xMax]
set top_edge [$box yMax]
puts [format "readback_lef: block %.3f x %.3f um at %.2f %.2f in a die of %.3f x %.3f um" $block_width $block_height $margin $margin $die_width $die_height]

# the edge nearest to a pin, and whether the pin touches it
proc edge_of {iterm} {
  global left bottom right top_edge
  set pin [$iterm getBBox]
  set distances [list \
    west [expr {[$pin xMin] - $left}] \
    east [expr {$right - [$pin xMax]}] \
    north [expr {$top_edge - [$pin yMax]}] \
    south [expr {[$pin yMin] - $bottom}]]
  lassign [lsort -integer -stride 2 -index 1 $distances] edge distance
  list $edge [expr {$distance == 0}]
}

proc pin_layer {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# clock ports on the south edge below the block's own clock pins
foreach clock {clk pclk} {
  set pin [[$block findITerm $clock] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $clock -layer [pin_layer [$block findITerm $clock]] -location [list $x 0] -force_to_die_boundary
}

# each register 4 um out from the block pin that it drives or reads
set gap [expr {4 * $dbu}]
foreach inst [$top getInsts] {
  if {$inst eq $block} continue
  set net [[$inst findITerm D] getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $block} { set target $iterm }
  }
  set pin [$target getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [lindex [edge_of $target] 0] {
    west { set x [expr {$left - $gap - $width}] }
    east { set x [expr {$right + $gap}] }
    north { set y [expr {$top_edge + $gap}] }
    south { set y [expr {$bottom - $gap - $height}] }
  }
  place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
check_placement -verbose

# route
set_routing_layers -signal M2-M7
global_route -allow_congestion
detailed_route -output_drc [file join $out_dir lef_drc.rpt] -verbose 0

# the pin order file against the abstract, pin by pin
set file [open $pin_file]
set lines [split [string trim [read $file]] \n]
close $file
set listed {}
foreach line [lrange $lines 2 end] {
  lassign [split $line ,] name edge layer offset width
  dict set listed $name [list $edge $layer $offset $width]
}
set block_right [$master getWidth]
set block_top [$master getHeight]
set mismatches {}
set matched 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[$shape xMin] == 0} {
    set lef [list west [expr {([$shape yMin] + [$shape yMax]) / 2.0}] [expr {[$shape yMax] - [$shape yMin]}]]
  } elseif {[$shape xMax] == $block_right} {
    set lef [list east [expr {([$shape yMin] + [$shape yMax]) / 2.0}] [expr {[$shape yMax] - [$shape yMin]}]]
  } elseif {[$shape yMax] == $block_top} {
    set lef [list north [expr {([$shape xMin] + [$shape xMax]) / 2.0}] [expr {[$shape xMax] - [$shape xMin]}]]
  } elseif {[$shape yMin] == 0} {
    set lef [list south [expr {([$shape xMin] + [$shape xMax]) / 2.0}] [expr {[$shape xMax] - [$shape xMin]}]]
  } else {
    set lef [list inside 0 0]
  }
  lassign $lef edge offset extent
  set layer [[$shape getTechLayer] getName]
  if {![dict exists $listed $name]} {
    lappend mismatches "$name is not in the pin order"
    continue
  }
  lassign [dict get $listed $name] listed_edge listed_layer listed_offset listed_width
  if {$listed_edge ne $edge || $listed_layer ne $layer
      || abs($listed_offset * $dbu - $offset) > 0.5 || abs($listed_width * $dbu - $extent) > 0.5} {
    lappend mismatches "$name is [expr {$edge eq "inside" ? "on no edge" : "$edge $layer [expr {$offset / $dbu}]"}] in the LEF and $listed_edge $listed_layer $listed_offset in the pin order"
  } else {
    incr matched
  }
  dict unset listed $name
}
foreach name [dict keys $listed] {
  lappend mismatches "$name is in the pin order but not in the LEF"
}

# wire and via rectangles of a net by layer
proc net_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $rects }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[$shape getTechVia] getBoxes] {
        dict lappend rects [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      dict lappend rects [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

proc reached {rects layers box} {
  foreach layer $layers {
    if {![dict exists $rects $layer]} continue
    foreach rect [dict get $rects $layer] {
      lassign $rect x0 y0 x1 y1
      if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return 1 }
    }
  }
  return 0
}

# every net with two or more pins routed, and every pin met by its wire
set report [open [file join $out_dir lef.txt] w]
set failures 0
foreach mismatch [lrange $mismatches 0 9] {
  puts $report "FAIL $mismatch"
}
if {[llength $mismatches]} {
  puts $report "FAIL [llength $mismatches] pins differ between the LEF and the pin order"
  incr failures
}
puts $report "pin order: $matched pins agree with the LEF in edge, layer, offset and width"
set nets 0
set covered {}
foreach net [$top getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} continue
  incr nets
  set rects [net_rects $net]
  if {![dict size $rects]} {
    puts $report "FAIL net [$net getName] is not routed"
    incr failures
    continue
  }
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set layers [pin_layer $iterm]
    set ok [reached $rects $layers [$iterm getBBox]]
    if {[$iterm getInst] eq $block} {
      lassign [edge_of $iterm] edge on_edge
      dict lappend covered $edge {*}$layers
      puts $report [format "pin %-18s %-6s %-3s net %-16s %s" [[$iterm getMTerm] getName] $edge [join $layers ,] [$net getName] [expr {$ok ? "reached" : "not reached"}]]
      if {!$on_edge} {
        puts $report "FAIL $name lies inside the block, off its $edge edge"
        incr failures
      }
    }
    if {!$ok} {
      puts $report "FAIL $name on [join $layers ,] is not reached by the wire of [$net getName]"
      incr failures
    }
  }
  foreach bterm [$net getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    if {![reached $rects [lsort -unique $layers] [$bterm getBBox]]} {
      puts $report "FAIL port [$bterm getName] is not reached by its wire"
      incr failures
    }
  }
}

# block pins with no second pin on their net, the M9 supplies among them
set open_pins 0
foreach iterm [$block getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr open_pins
  }
}

# markers of the global and the detailed route
set markers 0
foreach category [$top getMarkerCategories] {
  set count [$category getMarkerCount]
  if {$count} {
    puts $report "FAIL $count markers of [$category getName]"
    incr failures
  }
  incr markers $count
}
dict for {edge layers} $covered {
  puts $report "edge $edge: pins on [join [lsort -unique $layers] {, }]"
}
puts $report "readback_lef: $nets nets routed to the block, $open_pins block pins left open, $markers markers, $failures failures"
close $report

set report [open [file join $out_dir lef.txt]]
puts -nonewline [read $report]
close $report
if {$failures} {
  exit 1
}
