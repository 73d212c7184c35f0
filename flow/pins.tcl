source [file join [file dirname [info script]] common.tcl]

load_stage macros

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

set geometry [field_geometry]
set rows [dict get $geometry rows]
set height [dict get $geometry height]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# A speed grade takes the signal pins of the released block from its DEF, so
# that the neighbours see the same block.
if {$released_pins ne ""} {
  set channel [open $released_pins]
  set text [read $channel]
  close $channel
  set placed 0
  foreach entry [split $text ";"] {
    if {![regexp {^\s*- (\S+) .*\+ USE SIGNAL} $entry -> name]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (\d+) (\d+) \) N\s*$} \
            $entry -> layer_name x0 y0 x1 y1 status x y]} {
      error "pins: no single placed shape for $name in $released_pins"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $released_pins is not a port"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer_name] \
      [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    # the database's FIRM is DEF's FIXED
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }
  set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getSigType}] SIGNAL]]
  if {$placed != $ports} {
    error "pins: $released_pins places $placed of $ports signal ports"
  }
} else {
  # a and b above the north slot, where the a queue and the fill register sit
  lassign [region_box $geometry north] left bottom right top
  set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$left-$right

  # pass-through straight across the lower two bank rows
  # Each thru_out pin takes the height and layer of its thru_in twin, so that
  # engines placed side by side join by straight wires. The pins go up the band
  # in bit order on every other track of the two horizontal pin layers, spread
  # evenly over the band. The valid pin sits between the two halves of the data,
  # beside the clock gate that it enables, because its path is the shortest of
  # the bus.
  set tech [[ord::get_db] getTech]
  set band_bottom [expr {round([lindex $rows 0] * $dbu)}]
  set band_top [expr {round(([lindex $rows 1] + $height) * $dbu)}]
  set slots {}
  foreach layer_name $pin_layers_horizontal {
    set layer [$tech findLayer $layer_name]
    set width [$layer getMinWidth]
    set length [expr {max($width, 2 * int(ceil([$layer getArea] / $width / 2.0)))}]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    for {set track 0} {$track < $count} {incr track $pin_spacing_tracks} {
      set y [expr {$origin + $track * $step}]
      if {$y - $width / 2 >= $band_bottom && $y + $width / 2 <= $band_top} {
        lappend slots [list $y $layer_name $width $length]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]

  set thru_inputs {}
  set data_width [llength [get_ports thru_in_data*]]
  for {set bit 0} {$bit < $data_width} {incr bit} {
    if {$bit == $data_width / 2} {
      lappend thru_inputs thru_in_valid
    }
    lappend thru_inputs "thru_in_data\[$bit\]"
  }
  if {[llength $slots] < [llength $thru_inputs]} {
    error "[llength $slots] pin slots in the pass-through band for [llength $thru_inputs] pins"
  }
  set stride [expr {double([llength $slots]) / [llength $thru_inputs]}]
  set edges [list [$die xMin] thru_in [$die xMax] thru_out]
  for {set index 0} {$index < [llength $thru_inputs]} {incr index} {
    lassign [lindex $slots [expr {int($index * $stride)}]] y layer_name width length
    foreach {x prefix} $edges {
      regsub {^thru_in} [lindex $thru_inputs $index] $prefix name
      place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
    }
  }

  # c out at the middle of the south edge beside the clock entry, the rest along it
  set c_left [expr {$die_middle - $c_out_span / 2}]
  set c_right [expr {$die_middle + $c_out_span / 2}]
  place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] \
    -location [list $die_middle 0] -force_to_die_boundary
  set_io_pin_constraint -pin_names [port_names c_*] -region bottom:$c_left-$c_right
  set south_rest [lsearch -all -inline -not -glob [port_names $south_ports] c_*]
  set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south_rest clk] -region bottom:*

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance $macro_halo
}

# every port on its edge
set sides {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" :
                  [$box yMin] == [$die yMin] ? "south" :
                  [$box xMin] == [$die xMin] ? "west" : "east"}]
  dict incr sides $side
}
puts "pins: $sides"

save_stage pins
