source [file join [file dirname [info script]] .. flow common.tcl]

set target_utilization 0.62
set target_aspect 1.5
set target_signal_top M7
set target_power_layers {M8 M9}
set scan_chain_count 16

set failures 0
proc verdict {item ok text} {
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

# settings
verdict settings [expr {$utilization == $target_utilization && $aspect == $target_aspect}] \
  "utilization $utilization, aspect $aspect"
set signal_top [lindex [split $signal_layers -] end]
verdict settings [expr {$signal_top eq $target_signal_top && $top_signal_layer eq $target_signal_top}] \
  "signal layers $signal_layers"
verdict settings [expr {$macro_halo > 0}] "macro halo $macro_halo um"

# outline
set core [$block getCoreArea]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($core_aspect - $target_aspect) < 0.01}] \
  [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $core_aspect]

# cells, taps and macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match *WELLTAP* [$master getType]] && ![string match *ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set placed [expr {$unplaced == 0}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
if {$placed} {
  puts [format "NOTE utilization %.1f%% as placed (cells %.0f um2, macros %.0f um2)" \
          [expr {100 * $used}] $cell_area $macro_area]
} else {
  verdict utilization [expr {abs($used - $target_utilization) < 0.01}] \
    [format "%.2f%% at the start (cells %.0f um2, macros %.0f um2)" [expr {100 * $used}] $cell_area $macro_area]
}

# macros: placed and fixed, never turned, banks mirrored west of their channel
set banks {}
set turned {}
foreach inst $macros {
  if {![$inst isFixed] || [$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
verdict macro [expr {[llength $macros] > 0 && [llength $turned] == 0}] \
  "[llength $macros] macros, [llength $turned] unfixed or turned [lrange $turned 0 2]"

# A bank faces its partner across one channel. Any facing bank further off
# than a bank's width beyond the narrowest channel lies across another one.
set bank_width [um [[[ord::get_db] findMaster $bank_master] getWidth]]
set gaps {}
set strays {}
foreach inst $banks {
  set box [$inst getBBox]
  set facing {}
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} {
      continue
    }
    if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax]} {
      lappend facing [um [expr {[$other_box xMin] - [$box xMax]}]]
    }
    if {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin]} {
      lappend facing [um [expr {[$box xMin] - [$other_box xMax]}]]
    }
  }
  set gap [expr {[llength $facing] > 0 ? [tcl::mathfunc::min {*}$facing] : 0}]
  lappend gaps $gap
  if {$gap < $min_channel || $gap >= $min_channel + $bank_width} {
    lappend strays [format "%s %.2f um" [$inst getName] $gap]
  }
}
verdict channel [expr {[llength $banks] > 0 && [llength $strays] == 0}] \
  [format "%d banks face channels of %.2f to %.2f um across, %d do not %s" [llength $banks] \
     [lindex [lsort -real $gaps] 0] [lindex [lsort -real $gaps] end] [llength $strays] [lrange $strays 0 2]]

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {int(round($macro_halo * $dbu)) - 1}]
set keepouts {}
foreach inst $macros {
  set rect [[$inst getBBox] getBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$rect xMin] - $halo}] [expr {[$rect yMin] - $halo}] \
    [expr {[$rect xMax] + $halo}] [expr {[$rect yMax] + $halo}]
  lappend keepouts [list [$inst getName] $keepout]
}
set intruders {}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[[lindex $keepout 1] overlaps [$row getBBox]]} {
      lappend intruders "row [$row getName] at [lindex $keepout 0]"
    }
  }
}
if {$placed} {
  foreach inst $cells {
    set rect [[$inst getBBox] getBox]
    foreach keepout $keepouts {
      if {[[lindex $keepout 1] overlaps $rect]} {
        lappend intruders "[$inst getName] at [lindex $keepout 0]"
      }
    }
  }
}
verdict keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] rows or cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# pins on their edges, on signal layers
set die [$block getDieArea]
set sides [dict create north $north_ports south $south_ports west $west_ports east $east_ports]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name [$bterm getName]
  set wanted {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend wanted $side
      }
    }
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" :
                  [$box yMin] == [$die yMin] ? "south" :
                  [$box xMin] == [$die xMin] ? "west" :
                  [$box xMax] == [$die xMax] ? "east" : "inside"}]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getRoutingLevel]
    }
  }
  set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
  if {[llength $wanted] != 1 || $side ne [lindex $wanted 0] || [tcl::mathfunc::max 0 {*}$layers] > $top_level} {
    lappend misplaced "$name on $side for $wanted"
  }
}
verdict pins [expr {$count > 0 && [llength $misplaced] == 0}] \
  "$count ports, [llength $misplaced] off their edge or layer [lrange $misplaced 0 2]"

# pass-through twins: each thru_out pin at the height, on the layer and of the
# width of its thru_in pin, in bit order up the band of the lower two bank
# rows with valid between the halves of the data, centered on a track
proc pin_shape {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set boxes [lmap bpin [$bterm getBPins] {$bpin getBoxes}]
  if {[llength [concat {*}$boxes]] != 1} {
    return {}
  }
  set box [lindex [concat {*}$boxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set geometry [field_geometry]
set band_bottom [expr {round([lindex [dict get $geometry rows] 0] * $dbu)}]
set band_top [expr {round(([lindex [dict get $geometry rows] 1] + [dict get $geometry height]) * $dbu)}]
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getNumGridPatternsY] > 0} {
    dict set tracks [[$grid getTechLayer] getName] [$grid getGridPatternY 0]
  }
}
set data_width 0
while {[$block findBTerm "thru_in_data\[$data_width\]"] ne "NULL"} {
  incr data_width
}
set thru_pins {}
for {set bit 0} {$bit < $data_width} {incr bit} {
  if {$bit == $data_width / 2} {
    lappend thru_pins thru_in_valid
  }
  lappend thru_pins "thru_in_data\[$bit\]"
}
set mismatched {}
set last_center -1
foreach name $thru_pins {
  regsub {^thru_in} $name thru_out twin
  set in_shape [pin_shape $name]
  set out_shape [pin_shape $twin]
  if {$in_shape eq {} || $out_shape eq {}} {
    lappend mismatched "$name or $twin has no single pin shape"
    continue
  }
  lassign $in_shape layer in_x0 y0 in_x1 y1
  lassign $out_shape out_layer out_x0 out_y0 out_x1 out_y1
  set center [expr {($y0 + $y1) / 2}]
  set on_track 0
  if {[dict exists $tracks $layer]} {
    lassign [dict get $tracks $layer] origin count step
    set on_track [expr {($center - $origin) % $step == 0 && ($center - $origin) / $step < $count}]
  }
  if {$out_layer ne $layer || $out_y0 != $y0 || $out_y1 != $y1} {
    lappend mismatched "$twin [format %.3f [um $out_y0]] $out_layer against $name [format %.3f [um $y0]] $layer"
  } elseif {$in_x0 != [$die xMin] || $out_x1 != [$die xMax]} {
    lappend mismatched "$name or $twin off its edge"
  } elseif {!$on_track} {
    lappend mismatched "$name off the $layer tracks"
  } elseif {$y0 < $band_bottom || $y1 > $band_top} {
    lappend mismatched "$name outside the band"
  } elseif {$center <= $last_center} {
    lappend mismatched "$name out of bit order"
  }
  set last_center $center
}
verdict pass-through [expr {[llength $thru_pins] > 1 && [llength $mismatched] == 0}] \
  "[llength $thru_pins] twins, [llength $mismatched] apart [lrange $mismatched 0 2]"

# supply straps on M8 and M9, rails on M1 and M2, signal wires up to M7; the
# macros' own stripes below M8 must lie over a macro
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
# a macro grid's stripes may reach over its halo
proc over_macro {box} {
  set reach [expr {int(round($::macro_grid_halo * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  foreach macro $::macro_boxes {
    if {[$box xMin] >= [$macro xMin] - $reach && [$box xMax] <= [$macro xMax] + $reach &&
        [$box yMin] >= [$macro yMin] - $reach && [$box yMax] <= [$macro yMax] + $reach} {
      return 1
    }
  }
  return 0
}
set strap_layers {}
set macro_stripe_layers {}
set stray_stripes 0
set rail_layers {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    verdict grid 0 "no $net net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      switch [$box getWireShapeType] {
        STRIPE {
          if {$layer in $target_power_layers} {
            dict incr strap_layers $layer
          } elseif {[over_macro $box]} {
            dict incr macro_stripe_layers $layer
          } else {
            incr stray_stripes
            dict incr strap_layers $layer
          }
        }
        FOLLOWPIN {
          dict incr rail_layers $layer
        }
      }
    }
  }
}
verdict grid [expr {[llength $strap_layers] > 0 && [lsort [dict keys $strap_layers]] eq $target_power_layers}] \
  "straps on [lsort [dict keys $strap_layers]]"
verdict grid [expr {$stray_stripes == 0}] \
  "macro stripes on [lsort [dict keys $macro_stripe_layers]], $stray_stripes stripes below M8 outside a macro"
verdict grid [expr {[lsort [dict keys $rail_layers]] eq {M1 M2}}] "rails on [lsort [dict keys $rail_layers]]"
set high_wires 0
set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
verdict layers [expr {$high_wires == 0}] "$high_wires signal nets above $target_signal_top"

# scan: no plain flop, and every SE fed from scan_en through an even number of inverters
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list pin $other]
    }
  }
  return {}
}

proc scan_enable_parity {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $iterm] kind source
    if {$kind eq "port"} {
      return [expr {$source eq "scan_en" ? $inversions % 2 : -1}]
    }
    if {$kind ne "pin"} {
      return -1
    }
    set cell [[[$source getInst] getMaster] getName]
    if {[regexp {INV} $cell]} {
      incr inversions
    } elseif {![regexp {BUF|^HB} $cell]} {
      return -1
    }
    set iterm [[$source getInst] findITerm A]
  }
  return -1
}

# A latch that is open while its clock is low and whose output feeds scan
# inputs alone is a lockup latch of a chain, and no plain register.
proc is_lockup {inst} {
  if {![regexp {^DLL} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  return 1
}

set plain {}
set flops {}
set lockups 0
set spare_flops 0
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[idle_spare $inst]} {
    # a spare's pins are tied, and it joins a chain only by a metal change
    if {[string match SDFH* $cell]} {
      incr spare_flops
    }
  } elseif {[is_lockup $inst]} {
    incr lockups
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
    lappend plain "[$inst getName] ($cell)"
  } elseif {[string match SDFH* $cell]} {
    lappend flops $inst
  }
}
verdict scan [expr {[llength $plain] == 0}] "[llength $flops] scan flops, $lockups lockup latches, [llength $plain] plain [lrange $plain 0 2], $spare_flops spare flops apart"
set wrong_enable 0
foreach flop $flops {
  if {[scan_enable_parity [$flop findITerm SE]] != 0} {
    incr wrong_enable
  }
}
verdict scan [expr {[llength $flops] > 0 && $wrong_enable == 0}] "$wrong_enable SE pins not driven by scan_en"

# chains: each SI fed from scan_in or the QN of the flop before, through
# buffers; each chain ends on its scan_out
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {BUF|^HB|INV} $cell]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[next_loads [$output getNet]]
      }
    } elseif {[regexp {^DLL} $cell] && [[$iterm getMTerm] getName] eq "D"} {
      # a lockup latch on a hop between two clock nets
      set output [[$iterm getInst] findITerm Q]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[next_loads [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

proc shift_source {flop} {
  set iterm [$flop findITerm SI]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $iterm] kind source
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {BUF|^HB|INV} $cell]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return {}
}

set looped 0
foreach flop $flops {
  if {[shift_source $flop] eq $flop} {
    incr looped
  }
}
set want_chains [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
# Until the chains are stitched each SI loops on its own QN; CHECK_CHAINS=1
# then asks for whole chains.
if {$looped == [llength $flops] && !$want_chains} {
  puts [format "%s %-12s %s" SKIP chains "not checked, the chains are not stitched yet: each of $looped SI pins loops on its own QN"]
} else {
  set visited [dict create]
  set chains 0
  set broken {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    set loads [next_loads [$port getNet]]
    set length 0
    while {1} {
      set flop_loads [lsearch -all -inline -index 0 $loads flop]
      set port_loads [lsearch -all -inline -index 0 $loads port]
      if {[llength $flop_loads] == 0 && $port_loads eq [list [list port "scan_out\[$chain\]"]]} {
        incr chains
        break
      }
      if {[llength $flop_loads] != 1 || [llength $port_loads] != 0} {
        lappend broken "chain $chain forks or stops after $length flops"
        break
      }
      set flop [lindex $flop_loads 0 1]
      if {[dict exists $visited $flop]} {
        lappend broken "chain $chain meets [$flop getName] twice"
        break
      }
      dict set visited $flop $chain
      incr length
      set loads [next_loads [[$flop findITerm QN] getNet]]
    }
  }
  verdict chains [expr {$chains == $scan_chain_count && [dict size $visited] == [llength $flops]}] \
    "$chains of $scan_chain_count chains whole, [dict size $visited] of [llength $flops] flops on them [lrange $broken 0 2]"
}

# spares: every group complete and idle, and one in reach of every placed cell
set want_spares [expr {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES)}]
if {!$want_spares} {
  puts [format "%s %-12s %s" SKIP spares "not asked for: before placement the flow has placed no spares, and after a metal-only change some are used"]
} else {
  set expected [dict create tiehi 1 tielo 1]
  foreach {kind master count} $spare_group {
    dict set expected $kind $count
  }
  set groups [dict create]
  set centres [dict create]
  set wired {}
  foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName] prefix group]} {
      continue
    }
    set kind [string range [$inst getName] [string length $prefix] end]
    regexp {^(.+)_\d+$} $kind -> kind
    if {![idle_spare $inst]} {
      lappend wired [$inst getName]
      continue
    }
    dict set groups $group $kind [expr {([dict exists $groups $group $kind] ? [dict get $groups $group $kind] : 0) + 1}]
    dict lappend centres $group [$inst getBBox]
  }
  set complete {}
  set incomplete {}
  dict for {group kinds} $groups {
    set whole [expr {[dict size $kinds] == [dict size $expected]}]
    dict for {kind count} $expected {
      if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
        set whole 0
      }
    }
    if {$whole} {
      set x 0.0
      set y 0.0
      set boxes [dict get $centres $group]
      foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      lappend complete [list $group [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
    } else {
      lappend incomplete $group
    }
  }
  verdict spares [expr {[llength $complete] > 0 && [llength $incomplete] == 0 && [llength $wired] == 0}] \
    "[llength $complete] complete groups of [dict size $groups], incomplete [lrange $incomplete 0 4], [llength $wired] spare-named cells wired into the design [lrange $wired 0 2]"

  # reach, by buckets as wide as the reach
  set reach [expr {$spare_reach * $dbu}]
  set buckets [dict create]
  foreach entry $complete {
    lassign $entry group x y
    dict lappend buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $x $y]
  }
  set checked 0
  set beyond 0
  set worst 0.0
  set worst_cell {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set bx [expr {int($x / $reach)}]
    set by [expr {int($y / $reach)}]
    set nearest {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [list [expr {$bx + $i}] [expr {$by + $j}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach centre [dict get $buckets $key] {
          lassign $centre cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    incr checked
    if {$nearest eq {} || $nearest > $reach} {
      incr beyond
      if {$beyond == 1} {
        set worst_cell [format "%s at (%.1f, %.1f)" [$inst getName] [um $x] [um $y]]
      }
    } elseif {$nearest > $worst} {
      set worst $nearest
    }
  }
  verdict spares [expr {$checked > 0 && $beyond == 0}] \
    [format "%d of %d placed cells beyond %.0f um of a complete group%s, the farthest within reach at %.2f um" \
       $beyond $checked $spare_reach [expr {$beyond ? ", first $worst_cell" : ""}] [um $worst]]
}

puts "check_floorplan: $failures failed on $::env(CHECK_DEF)"
exit [expr {$failures > 0}]
