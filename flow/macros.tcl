source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

set block [ord::get_db_block]
set geometry [field_geometry]
set columns [dict get $geometry columns]
set rows [dict get $geometry rows]
set width [dict get $geometry width]
set height [dict get $geometry height]

# banks by leaf: bank 0 west of the channel, mirrored so that its pins face it
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $bank_pattern $name -> leaf bank]} {
    error "$name does not name its leaf and bank"
  }
  if {$leaf >= [llength $bank_slots]} {
    error "leaf $leaf has no bank slot"
  }
  lassign [lindex $bank_slots $leaf] row channel
  set column [expr {2 * $channel + $bank}]
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [lindex $columns $column] [lindex $rows $row]]
  incr placed
}
puts "macros: $placed banks placed, channels [format %.2f [dict get $geometry channel]] um wide"

# The register files are narrow, so each is set a micron west of an M9 strap:
# its supply pins then cross a strap of each net. Half a micron left the router
# no clean way into the C FIFO's pins, and put both halo edges inside straps.
proc on_straps {x} {
  set core_left [lindex [dict get $::geometry core] 0]
  set step [expr {$::m9_pitch / 2}]
  set first [expr {$core_left + $::m9_offset - $::m9_width / 2}]
  return [expr {$first + round(($x - $first) / $step) * $step - 1.0}]
}

# A register file's pins are a column of small M4 squares on its west edge,
# with the macro's own M4 supply stripes 0.024 um east of them. Where an M5
# track runs over that column, the router drops its via onto the pin and the
# via's landing comes too close to the stripes (run r036), so the file moves
# west until every M5 track keeps pin_track_clearance from the column.
proc off_tracks {master x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_left {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$column_left eq {} || [$box xMin] < $column_left} {
          set column_left [$box xMin]
          set column_right [$box xMax]
        }
      }
    }
  }
  lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridPatternX 0] origin count step
  set clearance [expr {round($::pin_track_clearance * $dbu)}]
  set position [expr {round($x * $dbu)}]
  while 1 {
    set left [expr {$position + $column_left - $clearance}]
    set right [expr {$position + $column_right + $clearance}]
    set track [expr {$origin + (($left - $origin) / $step + 1) * $step}]
    if {$track >= $right} {
      return [expr {$position / double($dbu)}]
    }
    incr position -1
  }
}

# a queue in the north slot, under the north pins
lassign [region_box $geometry north] left bottom right top
set queue [lindex [get_cells -filter "ref_name == $queue_master"] 0]
set queue_master_db [[ord::get_db] findMaster $queue_master]
set dbu [$block getDbUnitsPerMicron]
set queue_width [expr {[$queue_master_db getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master_db getHeight] / double($dbu)}]
place_macro -macro_name [get_full_name $queue] -orientation R0 \
  -location [list [off_tracks $queue_master_db [on_straps [expr {($left + $right - $queue_width) / 2}]]] [expr {[lindex $rows 2] + $height - $queue_height}]]

# c fifo in the south strip, at the middle of the c out pins
lassign [region_box $geometry south] left bottom right top
set fifo [lindex [get_cells -filter "ref_name == $fifo_master"] 0]
set fifo_master_db [[ord::get_db] findMaster $fifo_master]
set fifo_height [expr {[$fifo_master_db getHeight] / double($dbu)}]
place_macro -macro_name [get_full_name $fifo] -orientation R0 \
  -location [list [off_tracks $fifo_master_db [on_straps [expr {($left + $right) / 2 + $macro_halo}]]] [expr {$bottom + ($top - $bottom - $fifo_height) / 2}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "macros: %-44s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# rows cut around the macros, then taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
