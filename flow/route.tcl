source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage cts
set block [ord::get_db_block]

# global route
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3
global_route -congestion_report_file [file join $::env(RESULTS_DIR) route_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# The kit's technology LEF has no antenna rules, so no antenna repair is run.

# detailed route
detailed_route -output_drc [file join $::env(RESULTS_DIR) route_drc.rpt] -verbose 1

# fill
set fill_cells {}
foreach master {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t} {
  foreach flavour {R L SL} {
    lappend fill_cells ${master}_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of any extraction, which would
# drop the router's patches.
save_stage route
write_def [file join $::env(RESULTS_DIR) routed.def]
