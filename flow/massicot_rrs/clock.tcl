# REGIONAL GATES
# The six regional gates and the flops that capture their enables stand at
# the root in the middle of the corner square, so that every branch below a
# gate starts from one point and the enables are short.
set block [ord::get_db_block]
set arm_edge [um [lindex [[$block findInst [lindex $east_arm 0]] getLocation] 0]]
set root_x [expr {$arm_edge / 2}]
set root_y $root_x
set gates {}
set enables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[regexp {^u_gate_control\.(sector|pair)_enable} $name]} {
    lappend enables $inst
  }
}
if {[llength $gates] != 6} {
  utl::error FLW 801 "expected 6 regional gates, found [llength $gates]"
}
set offset 0.0
foreach inst [concat $gates $enables] {
  $inst setLocation [dbu [expr {$root_x + $offset}]] [dbu $root_y]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 1.0}]
}
detailed_placement {*}$detail_place_args
foreach inst $gates {
  $inst setPlacementStatus FIRM
}

# CLOCK TREES
# core_clk from the west pin to the root and then through the gates to the
# partitions' core_clk pins and the rings, and the ungated branch to the
# top's registers. hclk has a tree of its own.
set clock_buffer BUFx12_ASAP7_75t_$::env(MAIN_VT)
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer {*}$clock_leaf_buffers] \
  -sink_clustering_enable {*}$cts_args
