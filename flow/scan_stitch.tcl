source [file join [file dirname [info script]] common.tcl]

load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set apb_chain 15
set port_buffer BUFx2_ASAP7_75t_L
set row_pitch 2.16

# clock port behind a clock pin, through gates and buffers
set sources [dict create]
proc clock_port {net} {
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set port {}
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach name {CLK A} {
        set input [$inst findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::sources $net $port
  return $port
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "[$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  dict lappend flops $port $inst
}

# A synchronizer's first stage is followed in its chain by its own second
# stages, so that no chain ends on it and its output feeds nothing else.
set second_stages [dict create]
foreach inst [concat {*}[dict values $flops]] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*sync[^.]*)\.data_out} $name -> prefix]} {
    dict lappend second_stages $prefix $inst
  }
}
set units [dict create clk {} pclk {}]
dict for {clock members} $flops {
  foreach inst $members {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*sync[^.]*)\.data_out} $name]} {
      continue
    }
    set unit [list $inst]
    if {[regexp {^(.*sync[^.]*)\.first_stage} $name -> prefix]} {
      if {![dict exists $second_stages $prefix]} {
        error "synchronizer $prefix has no second stage"
      }
      lappend unit {*}[dict get $second_stages $prefix]
    }
    dict lappend units $clock [concat [location $inst] [list $unit]]
  }
}

# Each chain goes north through the west half of its band and south through
# the east half, in rows of a few cell heights taken in alternate directions.
proc snake {items} {
  if {[llength $items] == 0} {
    return {}
  }
  set middle [lindex [lsort -real [lmap item $items {lindex $item 0}]] [expr {[llength $items] / 2}]]
  set west {}
  set east {}
  foreach item $items {
    lassign $item x y unit
    set row [expr {int(floor($y / $::row_pitch))}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $row $key $unit]
    } else {
      lappend east [list $row [expr {-$key}] $unit]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $west]] {
    lappend order {*}[lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $east]] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

# bands of the clk flops, west to east, of equal flop counts
set core_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain != $apb_chain} {
    lappend core_chains $chain
  }
}
set core_units [lsort -real -index 0 [dict get $units clk]]
set total [llength [dict get $flops clk]]
set bands {}
set band {}
set count 0
foreach item $core_units {
  lappend band $item
  incr count [llength [lindex $item 2]]
  if {$count >= $total * ([llength $bands] + 1) / double([llength $core_chains])} {
    lappend bands $band
    set band {}
  }
}
if {[llength $band] > 0} {
  lappend bands $band
}

# bands go to the chains in the order of their ports along the edge
proc port_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
set by_port [lsort -real -index 1 [lmap chain $core_chains {
  list $chain [expr {([port_x "scan_in\[$chain\]"] + [port_x "scan_out\[$chain\]"]) / 2}]
}]]
set order [dict create]
foreach entry $by_port band $bands {
  dict set order [lindex $entry 0] [snake $band]
}
dict set order $apb_chain [snake [dict get $units pclk]]

# ports take a buffer each, placed by the first or last flop of the chain
proc port_buffer {name input output near} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# The SDFH flop has only QN, so each flop inverts the shifted data and a
# chain of N flops passes scan_in to scan_out inverted N times.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $order $chain]
  set in_net [$block findNet "scan_in\[$chain\]"]
  set out_net [$block findNet "scan_out\[$chain\]"]
  set out_buffer {}
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      set out_buffer $driver
    }
  }
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer "scan_in_buffer_$chain" $in_net $net [lindex $members 0]
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $net
    }
  }
  # the output keeps the port buffer that it has, now fed by the chain
  if {$out_buffer eq {}} {
    port_buffer "scan_out_buffer_$chain" $net $out_net [lindex $members end]
  } else {
    set input [$out_buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    }
  }
  lappend lengths [llength $members]
}
puts "scan stitch: [llength [concat {*}[dict values $flops]]] flops in $chains chains, lengths $lengths"

# every SE pin hangs on scan_en, through buffers and pairs of inverters
set reached 0
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $front] > 0} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
      } elseif {$pin eq "SE" && !$inverted} {
        incr reached
      } else {
        error "scan_en reaches [$inst getName]/$pin[expr {$inverted ? " inverted" : ""}]"
      }
    }
  }
  set front $next
}
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr enables
  }
}
if {$reached != $enables} {
  error "scan_en reaches $reached of $enables SE pins"
}
puts "scan stitch: scan_en reaches all $enables SE pins"

# buffers for the long hops, then legal places for the port buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage scan_stitch
write_def [file join $::env(RESULTS_DIR) stitched.def]
