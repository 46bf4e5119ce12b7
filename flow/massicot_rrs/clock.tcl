# REGIONAL GATES
# The ring pairs' gates and the flops that capture their enables stand at the
# root in the middle of the corner square. A partition's gate stands beside
# its partition's core_clk pin instead, with its enable flop: from the root,
# each gated branch would be one wire of up to 300 um, which the tree
# builder leaves unbuffered, and the register tree would be padded to match
# it.
set block [ord::get_db_block]
set arm_edge [um [lindex [[$block findInst [lindex $east_arm 0]] getLocation] 0]]
set root_x [expr {$arm_edge / 2}]
set root_y $root_x

proc place_beside {insts x y} {
  set offset 0.0
  foreach inst $insts {
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 1.0}]
  }
}

set gates {}
set root_group {}
set enable_of [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend gates $inst
  set name [$inst getName]
  if {[regexp {gen_sector_gate\\?\[([0-9]+)\\?\]} $name -> n]} {
    set pin [[$block findInst u_sector$n] findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    set enable [$block findInst "u_gate_control.sector_enable\\\[$n\\\]_reg"]
    if {!$found || $enable eq "NULL"} {
      utl::error FLW 802 "no core_clk pin or enable flop for $name"
    }
    place_beside [list $inst $enable] [expr {[um $x] - $gate_pin_distance}] [um $y]
    dict set enable_of $inst $enable
  } elseif {[regexp {gen_pair_gate\\?\[([0-9]+)\\?\]} $name -> p]} {
    set enable [$block findInst "u_gate_control.pair_enable\\\[$p\\\]_reg"]
    if {$enable eq "NULL"} {
      utl::error FLW 803 "no enable flop for $name"
    }
    lappend root_group $inst $enable
    dict set enable_of $inst $enable
  }
}
if {[llength $gates] != 6} {
  utl::error FLW 801 "expected 6 regional gates, found [llength $gates]"
}
place_beside $root_group $root_x $root_y
detailed_placement {*}$detail_place_args
foreach inst $gates {
  $inst setPlacementStatus FIRM
}

# CLOCK TREES
# core_clk from the west pin through the root to the gates, the partitions'
# core_clk pins and the rings, and the ungated branch to the top's
# registers. hclk has a tree of its own.
set clock_buffer BUFx12_ASAP7_75t_$::env(MAIN_VT)
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer {*}$clock_leaf_buffers] \
  -sink_clustering_enable {*}$cts_args

# ENABLE FLOPS
# Each enable flop takes its clock from the net that clocks its gate, so the
# enable path stays local and a full cycle, whatever insertion the tree
# builder gives the register tree.
dict for {gate enable} $enable_of {
  set clock_pin [$enable findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$gate findITerm CLK] getNet]
}
