source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage_corners $block_dir/cts.odb {SS FF}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(PLACE_DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {![info exists groute_args]} {
  set groute_args {-congestion_iterations 100}
}
global_route {*}$groute_args -congestion_report_file $block_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $block_dir/groute_timing.txt
report_hold_summary $block_dir/groute_hold.txt

# REPAIR AFTER GLOBAL ROUTE
global_route -start_incremental
repair_design
if {![info exists groute_repair_setup] || $groute_repair_setup} {
  repair_timing -setup -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement {*}$detail_place_args
global_route -end_incremental {*}[lsearch -all -inline -exact $groute_args -allow_congestion] \
  -congestion_report_file $block_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary $block_dir/grepair_timing.txt
report_hold_summary $block_dir/grepair_hold.txt

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose

# FILL
# Fill goes in before detailed routing, so the router sees the final rows.
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $block_dir/groute.odb

