source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage_corners $block_dir/stitch.odb {SS FF}
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
# Clock nets are routed on the clock layers, so they are estimated with the
# resistance of M5 (19 ohm/um) and not the platform's mixed 51 ohm/um.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# CLOCK TREE
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
set_propagated_clock [all_clocks]
repair_clock_nets

# The port budgets count from the mean arrival at the registers once the
# tree is there, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
detailed_placement {*}$detail_place_args

# REPAIR
# Setup at the slow corner, then hold at both with a margin for routing and
# for flat timing at the top.
repair_design
repair_timing -setup -repair_tns 100 -verbose
if {![info exists hold_repair_args]} {
  set hold_repair_args {}
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args -verbose
detailed_placement {*}$detail_place_args
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 601 "$violations placement violations"
}
estimate_parasitics -placement

# CHECKS
check_constraints $unconstrained_exempt
check_macros
global_connect
check_supplies

# REPORTS
report_cells $block_dir/cts_cells.txt
report_timing_summary $block_dir/cts_timing.txt
report_hold_summary $block_dir/cts_hold.txt
report_clock_skew -setup > $block_dir/cts_skew.txt
report_clock_skew -hold >> $block_dir/cts_skew.txt
report_clock_min_period >> $block_dir/cts_skew.txt
report_worst_paths $block_dir/cts_worst.txt 50
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $block_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $block_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $block_dir/cts_electrical.txt
write_db $block_dir/cts.odb
