source [file join [file dirname [info script]] settings.tcl]

proc load_stage {stage} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db [file join $::env(RESULTS_DIR) $stage.odb]
  read_sdc $::env(SDC_FILE)
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_thread_count $::threads
}

# slow corner for setup, fast corner for hold
proc load_stage_corners {stage} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES_SS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FILES_FF) {
    read_liberty -corner fast $lib
  }
  read_db [file join $::env(RESULTS_DIR) $stage.odb]
  read_sdc $::env(SDC_FILE)
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_thread_count $::threads
  set_dont_use $::dont_use
}

# earliest clock arrival, at the fast corner, of the registers that drive a
# macro's inputs
proc earliest_driver_arrival {macro_name} {
  set earliest {}
  set inputs [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"]
  foreach clock_pin [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $clock_pin is_register_clock]} {
      continue
    }
    if {[get_full_name [get_cells -of_objects $clock_pin]] eq [get_full_name [get_cells $macro_name]]} {
      continue
    }
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$arrival > -1e20 && ($earliest eq {} || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq {}} {
    error "no registers drive $macro_name"
  }
  return $earliest
}

# global routing with the layer adjustments of the settings
proc route_globally {args} {
  foreach {layers adjustment} $::global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route {*}$args
}

proc save_stage {stage} {
  write_db [file join $::env(RESULTS_DIR) $stage.odb]
}

proc scan_twin {master_name} {
  regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin
  return $twin
}

# where the macro field and its strips lie, from the core and the settings
proc field_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]

  set bank [[ord::get_db] findMaster $::bank_master]
  set width [expr {[$bank getWidth] / double($dbu)}]
  set height [expr {[$bank getHeight] / double($dbu)}]

  set free [expr {$x1 - $x0 - $::west_strip - $::east_strip - 6 * $width - 2 * $::back_to_back_gap}]
  set channel [expr {$free / 3.0}]
  if {$channel < $::min_channel} {
    error "channels of [format %.2f $channel] um are under the $::min_channel um that a leaf's bank side needs"
  }

  set columns {}
  set x [expr {$x0 + $::west_strip}]
  foreach step [list $channel $::back_to_back_gap $channel $::back_to_back_gap $channel 0] {
    lappend columns $x
    set x [expr {$x + $width + $step}]
  }

  set field_top [expr {$y1 - $::north_margin}]
  set rows {}
  for {set row 0} {$row < 3} {incr row} {
    lappend rows [expr {$field_top - (3 - $row) * $height - (2 - $row) * $::bank_row_gap}]
  }

  return [dict create core [list $x0 $y0 $x1 $y1] width $width height $height \
            channel $channel columns $columns rows $rows]
}

# box {x0 y0 x1 y1} of a region, in microns; a channel needs its {row channel}
proc region_box {geometry region {slot {}}} {
  lassign [dict get $geometry core] x0 y0 x1 y1
  set width [dict get $geometry width]
  set height [dict get $geometry height]
  set columns [dict get $geometry columns]
  set rows [dict get $geometry rows]
  set field_bottom [lindex $rows 0]
  set field_top [expr {[lindex $rows 2] + $height}]
  set halo $::macro_halo
  switch $region {
    south {
      return [list $x0 $y0 $x1 [expr {$field_bottom - $halo}]]
    }
    west {
      return [list $x0 $field_bottom [expr {[lindex $columns 0] - $halo}] [expr {[lindex $rows 1] + $height}]]
    }
    east {
      return [list [expr {[lindex $columns 5] + $width + $halo}] $field_bottom $x1 [expr {[lindex $rows 1] + $height}]]
    }
    north {
      lassign $::north_slot row channel
      set left [expr {[lindex $columns [expr {2 * $channel - 1}]] + $width + $halo}]
      set right [expr {[lindex $columns [expr {2 * $channel + 2}]] - $halo}]
      return [list $left [lindex $rows $row] $right $y1]
    }
    channel {
      lassign $slot row channel
      set left [expr {[lindex $columns [expr {2 * $channel}]] + $width + $halo}]
      set right [expr {[lindex $columns [expr {2 * $channel + 1}]] - $halo}]
      set bottom [lindex $rows $row]
      return [list $left $bottom $right [expr {$bottom + $height}]]
    }
  }
  error "no region $region"
}

# region and leaf of a cell by the rules of the settings, or {} for a free cell
proc cell_region {name} {
  set name [string map {\\ {}} $name]
  foreach {region pattern} $::region_rules {
    set found [regexp -inline -- $pattern $name]
    if {$found eq {}} {
      continue
    }
    set leaf {}
    foreach number [lrange $found 1 end] {
      if {$number ne {}} {
        set leaf $number
      }
    }
    return [list $region $leaf]
  }
  return {}
}

# region of every movable cell, as a dict from instance to region name
proc plan_regions {} {
  set block [ord::get_db_block]
  set regions [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set found [cell_region [$inst getName]]
    if {$found eq {}} {
      lappend pending $inst
      continue
    }
    lassign $found region leaf
    if {$region eq "channel"} {
      set region channel_$leaf
    }
    dict set regions $inst $region
  }

  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      set region {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        foreach sink [$net getITerms] {
          if {[dict exists $regions [$sink getInst]]} {
            set region [dict get $regions [$sink getInst]]
            break
          }
        }
      }
      if {$region eq {}} {
        lappend left $inst
      } else {
        dict set regions $inst $region
      }
    }
    if {[llength $left] == [llength $pending]} {
      break
    }
    set pending $left
  }
  return $regions
}

# a spare cell of flow/spares.tcl, by its name
proc is_spare {name} {
  regexp $::spare_pattern $name
}

# A spare as placed: named as one, every input on a tie net of the spares and
# every output open. A cell that is named as a spare but wired into the
# design is none.
proc idle_spare {inst} {
  if {![is_spare [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || ![regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {![regexp {^TIE} [[$inst getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}
