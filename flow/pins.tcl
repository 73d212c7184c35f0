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

# a and b above the north slot, where the a queue and the fill register sit
lassign [region_box $geometry north] left bottom right top
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$left-$right

# pass-through straight across the lower two bank rows
set band_bottom [lindex $rows 0]
set band_top [expr {[lindex $rows 1] + $height}]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$band_bottom-$band_top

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
