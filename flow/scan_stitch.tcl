# Scan chains, stitched once the clock tree is built and before any hold
# repair. Sourced by the clock tree stage, which calls stitch_chains.
#
# Each chain takes its flops clock net by clock net: the flops of one leaf net
# of the tree form one run, in place order inside the run, so that a hop
# inside a run joins two registers on the same clock wire and needs no
# padding. Only the hops from one run to the next join two nets. The runs go
# in a snake through a band of the die, so that the scan wire stays short.
#
# Chains 0 to 14 hold the clk flops, in bands of equal flop count from west to
# east, given to the chains in the order of their ports along the south edge;
# chain 15 holds the pclk flops. A synchronizer's first stage is followed in
# its chain by its own second stages, so that no chain ends on it and its
# output feeds nothing else.

# clock port behind a clock pin, through gates and buffers
proc scan_clock_port {net} {
  if {[dict exists $::scan_sources $net]} {
    return [dict get $::scan_sources $net]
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
          set port [scan_clock_port [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::scan_sources $net $port
  return $port
}

proc scan_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_port_location {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# centre of a run, a list of units {x y insts}
proc scan_centre {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
  }
  list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]
}

proc scan_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Runs of a band in a snake: north through the west half of the band and
# south through the east half, in rows of scan_row_pitch taken in alternate
# directions.
proc scan_snake_runs {runs} {
  if {[llength $runs] == 0} {
    return {}
  }
  set xs [lsort -real [lmap run $runs {lindex [scan_centre $run] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach run $runs {
    lassign [scan_centre $run] x y
    set row [expr {int(floor($y / $::scan_row_pitch))}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $row $key $run]
    } else {
      lappend east [list $row [expr {-$key}] $run]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $west]] {
    lappend order [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $east]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Units of a run in place order, each the nearest to the one before, from the
# point where the chain enters the run.
proc scan_order_run {units from} {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance {}
    set index 0
    foreach unit $units {
      set distance [scan_distance $from [lrange $unit 0 1]]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    set from [lrange $unit 0 1]
  }
  return $order
}

# clock arrival of a run's leaf net at the fast corner, at its first flop
proc scan_run_arrival {run} {
  set flop [lindex $run 0 2 0]
  get_property [get_pins [get_full_name [get_cells [$flop getName]]]/CLK] arrival_min_rise
}

# Runs in windows of scan_window_runs along the snake, each window's runs
# taken from the latest clock to the earliest, so that a hop from one run to
# the next inside a window has its capture clock no later than its launch
# clock. Only the hops from one window to the next can still ask for
# padding.
proc scan_window_order {runs} {
  set order {}
  for {set first 0} {$first < [llength $runs]} {incr first $::scan_window_runs} {
    set window [lrange $runs $first [expr {$first + $::scan_window_runs - 1}]]
    set timed [lmap run $window {list [scan_run_arrival $run] $run}]
    foreach entry [lsort -real -decreasing -index 0 $timed] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

# flops of a band in chain order, starting near point from
proc scan_band_order {runs from} {
  set flops {}
  foreach run [scan_window_order [scan_snake_runs $runs]] {
    foreach unit [scan_order_run $run $from] {
      lappend flops {*}[lindex $unit 2]
      set from [lrange $unit 0 1]
    }
  }
  return $flops
}

# ports take a buffer each, placed by the first or last flop of the chain
proc scan_port_buffer {name input output near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc stitch_chains {} {
  set block [ord::get_db_block]
  set ::scan_sources [dict create]

  # scan flops by clock port
  set flops [dict create clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
      continue
    }
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
      error "[$inst getName] is clocked from '$port', neither clk nor pclk"
    }
    dict lappend flops $port $inst
  }

  # units: a flop, or a synchronizer's first stage with its second stages;
  # runs: the units of each leaf net, by the net of the unit's first flop
  set second_stages [dict create]
  foreach inst [concat {*}[dict values $flops]] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*sync[^.]*)\.data_out} $name -> prefix]} {
      dict lappend second_stages $prefix $inst
    }
  }
  set runs [dict create clk [dict create] pclk [dict create]]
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
      set net [[$inst findITerm CLK] getNet]
      dict update runs $clock domain {
        dict lappend domain [$net getName] [concat [scan_location $inst] [list $unit]]
      }
    }
  }

  # bands of the clk runs, west to east by the runs' centres, of equal flop
  # counts; a run that crosses a band's edge is split there, west to east
  set core_chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    if {$chain != $::scan_apb_chain} {
      lappend core_chains $chain
    }
  }
  set clk_runs [lsort -real -index 0 [lmap units [dict values [dict get $runs clk]] {
    list [lindex [scan_centre $units] 0] [lsort -real -index 0 $units]
  }]]
  set total [llength [dict get $flops clk]]
  set bands {}
  set band {}
  set count 0
  foreach entry $clk_runs {
    set units [lindex $entry 1]
    while {[llength $units] > 0} {
      set goal [expr {round($total * ([llength $bands] + 1) / double([llength $core_chains]))}]
      set taken {}
      while {[llength $units] > 0 && $count < $goal} {
        set unit [lindex $units 0]
        set units [lrange $units 1 end]
        lappend taken $unit
        incr count [llength [lindex $unit 2]]
      }
      if {[llength $taken] > 0} {
        lappend band $taken
      }
      if {$count >= $goal && [llength $bands] < [llength $core_chains] - 1} {
        lappend bands $band
        set band {}
      } elseif {[llength $units] > 0 && $count >= $goal} {
        # the last band takes what is left
        lappend band $units
        set units {}
      }
    }
  }
  if {[llength $band] > 0} {
    lappend bands $band
  }
  if {[llength $bands] != [llength $core_chains]} {
    error "[llength $bands] bands of clk flops for [llength $core_chains] chains"
  }

  # bands go to the chains in the order of their ports along the edge
  set by_port [lsort -real -index 1 [lmap chain $core_chains {
    list $chain [expr {([lindex [scan_port_location "scan_in\[$chain\]"] 0] + [lindex [scan_port_location "scan_out\[$chain\]"] 0]) / 2}]
  }]]
  set order [dict create]
  foreach entry $by_port band $bands {
    set chain [lindex $entry 0]
    dict set order $chain [scan_band_order $band [scan_port_location "scan_in\[$chain\]"]]
  }
  dict set order $::scan_apb_chain [scan_band_order [dict values [dict get $runs pclk]] \
                                      [scan_port_location "scan_in\[$::scan_apb_chain\]"]]

  # The SDFH flop has only QN, so each flop inverts the shifted data and a
  # chain of N flops passes scan_in to scan_out inverted N times.
  set lengths {}
  set crossings 0
  set later 0
  set wire 0.0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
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
    scan_port_buffer "scan_in_buffer_$chain" $in_net $net [lindex $members 0]
    set previous {}
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      if {$previous ne {}} {
        if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
          incr crossings
          set launch [get_property [get_pins [get_full_name [get_cells [$previous getName]]]/CLK] arrival_min_rise]
          set capture [get_property [get_pins [get_full_name [get_cells [$flop getName]]]/CLK] arrival_min_rise]
          if {$capture > $launch} {
            incr later
          }
        }
        set wire [expr {$wire + [scan_distance [scan_location $previous] [scan_location $flop]]}]
      }
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $qn connect $net
      }
      set previous $flop
    }
    # the output keeps the port buffer that it has, now fed by the chain
    if {$out_buffer eq {}} {
      scan_port_buffer "scan_out_buffer_$chain" $net $out_net [lindex $members end]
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
  set hops [expr {[llength [concat {*}[dict values $flops]]] - $::scan_chains}]
  set nets [expr {[dict size [dict get $runs clk]] + [dict size [dict get $runs pclk]]}]
  puts "scan stitch: [llength [concat {*}[dict values $flops]]] flops in $::scan_chains chains, lengths $lengths"
  puts [format "scan stitch: %d flops on %d clock nets, %d of %d hops join two nets, %d of them with the capture clock later at FF, %.0f um of scan wire between flops" \
          [llength [concat {*}[dict values $flops]]] $nets $crossings $hops $later $wire]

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
    if {[$inst findITerm SE] ne "NULL" && ![is_spare [$inst getName]]} {
      incr enables
    }
  }
  if {$reached != $enables} {
    error "scan_en reaches $reached of $enables SE pins"
  }
  puts "scan stitch: scan_en reaches all $enables SE pins"
}

# Lockup latches. A hop between two clock nets that hold repair padded with
# scan_lockup_buffers hold buffers or more gets a latch in place of its
# padding: a latch open while the clock is low, clocked from the launching
# flop's net, so that the data moves on at the falling edge and the capturing
# flop, whatever its clock's lead, holds it through its rising edge. One latch
# is fewer cells than two buffers or more; a hop padded with one buffer keeps
# it, since a latch is three times a buffer's area.
proc scan_lockup_hops {} {
  if {$::scan_lockup_buffers <= 0} {
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_lockup_master]
  set hops {}
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]] || [is_spare [$flop getName]]} {
      continue
    }
    set net [[$flop findITerm SI] getNet]
    set buffers {}
    set nets {}
    set source {}
    while {$net ne "NULL"} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {}} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^hold[0-9]+$} [$inst getName]] && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        lappend buffers $inst
        lappend nets $net
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
        set source $inst
      }
      break
    }
    if {$source eq {} || [llength $buffers] < $::scan_lockup_buffers} {
      continue
    }
    if {[[$source findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      continue
    }
    lappend hops [list $flop $source $net $buffers $nets]
  }
  set count 0
  set removed 0
  foreach hop $hops {
    lassign $hop flop source source_net buffers nets
    set si [$flop findITerm SI]
    $si disconnect
    foreach inst $buffers {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    set name "scan_lockup_$count"
    set latch [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm D] connect $source_net
    [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    $si connect $output
    set box [$flop getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    incr count
  }
  puts "scan stitch: $count lockup latches in place of $removed hold buffers on hops between two clock nets"
  return $count
}
