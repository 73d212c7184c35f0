source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage_corners cts
set block [ord::get_db_block]

# global route
route_globally -congestion_report_file [file join $::env(RESULTS_DIR) route_congestion.rpt] -verbose

# repair on the global routes, at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin {*}$hold_repair_options
# Shift paths run from QN to SI, which the functional constraints hold
# still. Hold is repaired on them with scan_en free and then held again.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(RESULTS_DIR) route_congestion_repair.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# The kit's technology LEF has no antenna rules, so no antenna repair is run.

# detailed route
detailed_route -output_drc [file join $::env(RESULTS_DIR) route_drc.rpt] -verbose 1

save_stage route
