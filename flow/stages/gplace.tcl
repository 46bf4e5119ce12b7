source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage $block_dir/floorplan.odb SS
read_constraints $::env(FUNC_SDC)
check_constraints $unconstrained_exempt
set_dont_use $::env(PLACE_DONT_USE)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# CHECKS
check_macros
global_connect
# Cells are not on rows yet, so only the grid itself is checked here.
check_supplies -floorplanning
report_timing_summary $block_dir/gplace_timing.txt
write_db $block_dir/gplace.odb
