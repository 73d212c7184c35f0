# Commands of this layout tool that the metal-only ECO (eco/metal_eco.tcl)
# needs beyond OpenROAD's, under the names that the ECO calls.

# routing layers of single nets, which the global and detailed routers keep to
proc eco_route_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# A trial of an edit and its routing, kept or taken back with its wires.
proc eco_trial_begin {} {
  begin_trial
}

proc eco_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
