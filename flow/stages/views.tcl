source $::env(FLOW_DIR)/lib/common.tcl

set block_dir $::env(BLOCK_DIR)
set corner $::env(VIEW_CORNER)
open_stage $block_dir/place.odb $corner

# The model is written without the SDC's driving cells, which
# write_timing_model would otherwise add to every arc from an input.
proc set_driving_cell {args} {}
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# TIMING MODEL
# Source latency belongs to the top, so the model carries only the block's own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(BLOCK)_$corner -cell_name $::env(BLOCK) $block_dir/$::env(BLOCK)_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/$::env(BLOCK).lef
}
