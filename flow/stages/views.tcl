source $::env(FLOW_DIR)/lib/common.tcl

set block_dir $::env(BLOCK_DIR)
set corner $::env(VIEW_CORNER)
open_stage $block_dir/final.odb $corner
set ::clock_tree_built 1

# PARASITICS
# The platform's single extraction rule set serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $block_dir/$::env(BLOCK)_$corner.spef
read_spef $block_dir/$::env(BLOCK)_$corner.spef

# The model is written without the SDC's driving cells, which
# write_timing_model would otherwise add to every arc from an input. The SDC
# is read with the clock tree built, so its clocks are propagated.
proc set_driving_cell {args} {}
read_constraints $::env(FUNC_SDC)

# TIMING MODEL
# Source latency belongs to the top, so the model carries only the block's own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(BLOCK)_$corner -cell_name $::env(BLOCK) $block_dir/$::env(BLOCK)_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/$::env(BLOCK).lef
}
