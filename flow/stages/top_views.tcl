source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/model_checks.tcl

set block_dir $::env(BLOCK_DIR)
set block_name $::env(BLOCK)
set corner $::env(VIEW_CORNER)
open_stage $block_dir/final.odb $corner
set ::clock_tree_built 1
set block [ord::get_db_block]

# ABSTRACT
# write_abstract_lef bloats a layer to the die's bounding box, and the
# database's obstructions over the notch make every layer look occupied, so
# the abstract is written unbloated and abstract_notch.py bloats each layer
# to the L and obstructs the notch on the routing layers. It is written before
# extraction, which rewrites the wires in memory.
if {$corner eq "SS"} {
  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [format "%.4f,%.4f" [um [$point getX]] [um [$point getY]]]
  }
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  set abstract $block_dir/${block_name}_shapes.lef
  write_abstract_lef $abstract
  exec python3 $::env(FLOW_DIR)/stages/abstract_notch.py $abstract $block_dir/$block_name.lef \
    --outline {*}$outline --layers {*}$routing_layers >@ stdout 2>@ stderr
  file delete $abstract
}

# PARASITICS
# The platform's single extraction rule set serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $block_dir/${block_name}_$corner.spef
read_spef $block_dir/${block_name}_$corner.spef

# CONSTRAINTS
# Driving cells would be counted into every arc from an input.
proc set_driving_cell {args} {}
read_constraints $::env(FUNC_SDC)
# The top's SDC holds the test pins only for sign-off. test_mode is held low
# here as in the partition's views, so that the clock gates follow their
# enables and the reset synchronizers' bypass adds no arc on the resets.
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

# TIMING MODEL
# Source latency belongs to the chip, so the model carries only the block's own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $block_dir/${block_name}_$corner.lib

# CHECK ARCS
# The model's setup and hold arcs get the SDC's derates, which
# write_timing_model leaves out (flow/lib/model_checks.tcl).
derate_model_checks $block_dir/${block_name}_$corner.lib
