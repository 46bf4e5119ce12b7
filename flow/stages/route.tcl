source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage_corners $block_dir/groute.odb {SS FF}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# DETAILED ROUTE
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $block_dir/route_drc.rpt -output_maze $block_dir/route_maze.log \
  -save_guide_updates -verbose 1
check_antennas -report_file $block_dir/route_antenna.rpt

# CHECKS
global_connect
check_supplies

# The database is written before extraction, which drops the router's
# patches from the wires.
write_db $block_dir/route.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_cells $block_dir/route_cells.txt
report_timing_summary $block_dir/route_timing.txt
report_hold_summary $block_dir/route_hold.txt
