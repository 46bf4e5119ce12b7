source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage $block_dir/gplace.odb SS
read_constraints $::env(FUNC_SDC)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 100 -verbose

# DETAILED PLACEMENT
detailed_placement {*}$detail_place_args
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 401 "$violations placement violations"
}
estimate_parasitics -placement

# CHECKS
check_constraints $unconstrained_exempt
check_macros
global_connect
check_supplies

# REPORTS
report_cells $block_dir/place_cells.txt
report_timing_summary $block_dir/place_timing.txt
report_worst_paths $block_dir/place_worst.txt 50
foreach {name selection} $first_reports {
  eval report_worst_paths $block_dir/place_$name.txt 20 $selection
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $block_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $block_dir/place_electrical.txt
write_db $block_dir/place.odb
write_verilog $block_dir/place.v
