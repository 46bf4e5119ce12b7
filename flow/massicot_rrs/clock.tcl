# The top's core clock has a trunk of its own, and the tree builder makes
# only the trees below it:
#
#   core_clk port -> root buffer -> trunk net at the root, which feeds
#     - the register branch buffer, below which the builder makes the tree
#       of the top's own registers;
#     - each partition's gate, at the root, which drives the partition's
#       spine: repeaters along the channels to its core_clk pin, so that
#       the whole spine stops while the sector is idle;
#     - a spine for each ring pair to the pair's gate, at the centre of the
#       registers that it clocks, below which the builder makes the pair's
#       tree, and a buffer beside each of the pair's ring macros.
#
# The gates' enable flops stand beside their gates, on the register branch.
# Every branch is then padded at its head until its mean latency reaches
# one target, the latest branch's, a partition's counted to its flops with
# the partition's own latency. The trees are built to a slew target at SS
# that keeps every clock pin under 60 ps at TT.
source $::env(FLOW_DIR)/lib/clock_latency.tcl
source $::env(PARTITION_LATENCY)

# TREE SETTINGS
# Leaf clusters are kept small and the builder characterizes its buffers up
# to 55 ps of slew at SS: with its defaults, 703 top clock pins had up to
# 171 ps at TT.
set tree_max_slew 55
set tree_cluster_size 12
set tree_cluster_diameter 30
set tree_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The partitions' gates stand in a row beside the root.
set gate_row_offset 6.0

set block [ord::get_db_block]
set db [ord::get_db]
set arm_edge [um [lindex [[$block findInst [lindex $east_arm 0]] getLocation] 0]]
set root_x [expr {$arm_edge / 2}]
set root_y $root_x
set clock_buffer BUFx12_ASAP7_75t_$::env(MAIN_VT)
set pad_buffer BUFx4_ASAP7_75t_$::env(MAIN_VT)
set gate_cell ICGx4_ASAP7_75t_$::env(MAIN_VT)

proc place_beside {insts x y} {
  set offset 0.0
  foreach inst $insts {
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 1.0}]
  }
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 810 "clock net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# A buffer at x y whose input joins net and whose output drives a new net.
proc clock_buffer {master name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 811 "cannot create $name"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set out [clock_net ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return [list $inst $out]
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# REGIONAL GATES
# A partition's gate stands at the root and drives its spine, and a ring
# pair's at the centre of its sinks. Each is the four-fold ICG: the single
# one took 70 to 110 ps to drive a partition pin or the root of a pair's
# tree. Each gate's enable flop stands beside it.
set sector_gates [dict create]
set pair_gates [dict create]
set gate_master [$db findMaster $gate_cell]
set ram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {gen_sector_gate\\?\[([0-9]+)\\?\]} $name -> n]} {
    place_beside [list $inst] [expr {$root_x - $gate_row_offset + 3.0 * $n}] [expr {$root_y + $gate_row_offset}]
    dict set sector_gates $n [list $inst]
  } elseif {[regexp {gen_pair_gate\\?\[([0-9]+)\\?\]} $name -> p]} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
        incr count
      }
    }
    if {!$count} {
      utl::error FLW 807 "$name clocks nothing"
    }
    place_beside [list $inst] [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set pair_gates $p [list $inst]
    # The ring macros' clock pins leave the net until its tree is built: the
    # builder put them on a macro branch high in the tree, whose buffer
    # drove 100 um of wire with a 466 ps slew at its loads.
    set rams {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend rams $iterm
      }
    }
    foreach iterm $rams {
      $iterm disconnect
    }
    dict set ram_clock_pins $p $rams
  } else {
    utl::error FLW 804 "unexpected clock gate $name"
  }
}
if {[dict size $sector_gates] != 4 || [dict size $pair_gates] != 2} {
  utl::error FLW 801 "expected 4 partition gates and 2 ring pair gates"
}
foreach pair [concat [dict values $sector_gates] [dict values $pair_gates]] {
  [lindex $pair 0] swapMaster $gate_master
}

# ENABLE FLOPS
# The scan flops have only QN, so an inverter may stand between the enable
# flop and the gate; it moves with the flop.
foreach pair [concat [dict values $sector_gates] [dict values $pair_gates]] {
  set gate [lindex $pair 0]
  set movers {}
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 823 "the enable of [$gate getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    lappend movers $inst
    if {[string match *DF* $cell]} {
      break
    }
    if {![string match INV* $cell] && ![string match BUF* $cell] || [llength $movers] > 2} {
      utl::error FLW 824 "the enable of [$gate getName] comes from $cell ([$inst getName]), not a flop"
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  lassign [$gate getLocation] gate_x gate_y
  place_beside [lreverse $movers] [expr {[um $gate_x] + 2.0}] [um $gate_y]
}

# TRUNK
# Every load of the core_clk port is a flop's clock pin or a gate's.
set port_net [[$block findBTerm core_clk] getNet]
set gate_pins {}
foreach pair [concat [dict values $sector_gates] [dict values $pair_gates]] {
  foreach inst $pair {
    lappend gate_pins [$inst findITerm CLK]
  }
}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {$iterm in $gate_pins} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]] || ![string match *DF* [$master getName]]} {
    utl::error FLW 805 "core_clk reaches [[$iterm getInst] getName] ([$master getName]) outside the plan"
  }
  lappend register_pins $iterm
}
if {[llength $gate_pins] != 6} {
  utl::error FLW 806 "core_clk reaches [llength $gate_pins] of the 6 gates' clock pins"
}
# The root buffer stands beside the port, so that the port's driver sees a
# short wire, and drives the trunk net to the root.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
lassign [clock_buffer $trunk_buffer core_clk_root $port_net [expr {[um [$port_box xMax]] + 2.0}] \
  [um [$port_box yMin]]] root_inst trunk_net
move_pins $gate_pins $trunk_net

# The register branch.
lassign [clock_buffer $clock_buffer core_clk_registers $trunk_net [expr {$root_x + 2.0}] [expr {$root_y + 1.0}]] \
  register_inst register_net
move_pins $register_pins $register_net

# SPINES
# A partition's spine starts at its gate and ends with a repeater 4 um west
# of its core_clk pin, which drives the pin. It runs from the root along
# the corner square's rows and up or down the channel beside the partition.
# The far east partition's spine crosses the near one on the upper layers
# with no repeater over it, from the channel west of the east arm to the
# channel between the two partitions. A ring pair's spine runs from the
# root to its gate. Repeaters stand every spine_step um along each leg.
proc spine_legs {n gate} {
  global arm_edge block gate_pin_distance
  set pin [[$block findInst u_sector$n] findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 802 "no core_clk pin on u_sector$n"
  }
  set start_x [um [lindex [$gate getLocation] 0]]
  set start_y [um [lindex [$gate getLocation] 1]]
  set end_x [expr {[um $pin_x] - $gate_pin_distance}]
  set end_y [um $pin_y]
  if {$end_x < $arm_edge} {
    return [list [list $start_x $start_y $end_x $start_y $end_x $end_y] [list $end_x $end_y]]
  }
  set channel_x [expr {$arm_edge - $gate_pin_distance}]
  return [list [list $start_x $start_y $channel_x $start_y $channel_x $end_y] [list $end_x $end_y]]
}

proc spine_repeaters {points step} {
  if {[llength $points] == 2} {
    return [list $points]
  }
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set spacing [expr {$length / $count}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$i * $spacing}]
    set walked 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$walked + $segment >= $target || $segment == 0} {
        set t [expr {$segment > 0 ? ($target - $walked) / $segment : 0.0}]
        lappend positions [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        break
      }
      set walked [expr {$walked + $segment}]
    }
  }
  return $positions
}

set branch_heads [dict create]
proc pair_spine_points {gate} {
  global root_x root_y
  set gate_x [um [lindex [$gate getLocation] 0]]
  set gate_y [um [lindex [$gate getLocation] 1]]
  return [list $root_x $root_y $gate_x $root_y $gate_x $gate_y]
}
proc add_repeaters {name net legs} {
  global trunk_buffer spine_step
  set index 0
  set heads {}
  foreach leg $legs {
    foreach position [spine_repeaters $leg $spine_step] {
      lassign $position x y
      lassign [clock_buffer $trunk_buffer core_clk_spine_${name}_$index $net $x $y] inst net
      lappend heads [$inst findITerm A]
      incr index
    }
  }
  utl::info FLW 812 "spine to $name: $index repeaters"
  return [list [lindex $heads 0] $net]
}
dict for {n pair} $sector_gates {
  set gate [lindex $pair 0]
  set pin [[$block findInst u_sector$n] findITerm core_clk]
  lassign [add_repeaters sector$n [[$gate findITerm GCLK] getNet] [spine_legs $n $gate]] head net
  move_pins [list $pin] $net
  dict set branch_heads sector$n [list [$gate findITerm CLK]]
}
dict for {p pair} $pair_gates {
  set gate [lindex $pair 0]
  lassign [add_repeaters pair$p $trunk_net [list [pair_spine_points $gate]]] head net
  move_pins [list [$gate findITerm CLK]] $net
  dict set branch_heads pair$p [list $head]
}
dict set branch_heads registers [list [$register_inst findITerm A]]
detailed_placement {*}$detail_place_args
foreach pair [concat [dict values $sector_gates] [dict values $pair_gates]] {
  [lindex $pair 0] setPlacementStatus FIRM
}

# CLOCK TREES
# Below the register branch, the ring pairs' gates and the hclk port.
set tree_nets [list [$register_net getName] [[[$block findBTerm hclk] getNet] getName]]
dict for {p pair} $pair_gates {
  lappend tree_nets [[[[lindex $pair 0] findITerm GCLK] getNet] getName]
}
utl::info FLW 819 "tree nets: [join $tree_nets {, }]"
configure_cts_characterization -max_slew [expr {$tree_max_slew * 1e-12}]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $tree_buffers -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter -no_insertion_delay

# BRANCHES
# The sinks of a branch are found through the buffers below its head.
proc branch_sinks {heads} {
  set queue {}
  foreach iterm $heads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend queue $iterm
    }
  }
  set sinks {}
  while {[llength $queue]} {
    set item [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[string match *dbITerm* $item]} {
      lappend sinks $item
      continue
    }
    # The tree builder's dummy loads drive nothing.
    if {$item eq "NULL"} {
      continue
    }
    foreach iterm [$item getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match *DF* $cell] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      } elseif {[string match ICG* $cell]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $cell] || [string match *INV* $cell]} {
        # A buffer that drives nothing is one of the tree builder's dummy loads.
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        utl::error FLW 820 "unexpected cell $cell ([$inst getName]) in a clock branch"
      }
    }
  }
  return $sinks
}

# TREE BUFFER PLACEMENT
# The builder's H-tree spans each tree's whole sink region. A ring pair's
# registers reach from the corner square's east side to the west channel,
# so some leaf buffers stood up to 100 um from the sinks that they drive,
# with 180 ps of slew there at SS. Each tree buffer moves to the centre of
# its loads, the leaves first and then level by level toward the root.
proc dummy_load {inst} {
  if {![string match clkload* [$inst getName]]} {
    return 0
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL"} {
    return 0
  }
  return [expr {[$out getNet] eq "NULL"}]
}
proc load_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}
set by_level {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name]} {
    lappend by_level [list 99 $inst]
  } elseif {[regexp {^clkbuf_([0-9]+)_} $name -> level]} {
    lappend by_level [list $level $inst]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $by_level] {
  load_centre [lindex $entry 1]
}
utl::info FLW 826 "[llength $by_level] tree buffers moved to the centre of their loads"
# The tree builder's dummy loads (clkload*, which drive nothing) are not
# moved with their drivers. Left where the builder put them, the 30 of
# the top of massicot_rrs-route-10 stood 0.5 to 148 um from their drivers,
# and the 27 fF of wire to one of them gave a flop on the same tree net
# 68.8 ps of clock slew at TT, against sign-off's 60. The centres above
# leave them out, and each dummy load now stands on its driver, for the
# legalizer to place beside it.
set dummies 0
foreach inst [$block getInsts] {
  if {![dummy_load $inst]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  if {$in_net eq "NULL"} {
    continue
  }
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr dummies
      break
    }
  }
}
utl::info FLW 827 "$dummies dummy loads moved to their drivers"
detailed_placement {*}$detail_place_args

# RING MACRO CLOCKS
# Each ring macro's clock pins, 25 fF each, take a buffer of their own
# beside the macro, fed from the pair's gate. Each such buffer heads a
# branch that is padded to the common target like the others.
dict for {p rams} $ram_clock_pins {
  set gate_net [[[lindex [dict get $pair_gates $p] 0] findITerm GCLK] getNet]
  set by_macro [dict create]
  foreach ram_pin $rams {
    dict lappend by_macro [$ram_pin getInst] $ram_pin
  }
  dict for {macro pins} $by_macro {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set macro_name [string map {\\ {} [ _ ] _ . _} [$macro getName]]
    lassign [clock_buffer $clock_buffer core_clk_macro_$macro_name $gate_net [expr {[um $x] - 3.0}] [um $y]] inst out
    foreach pin $pins {
      $pin connect $out
    }
    dict set branch_heads ram_$macro_name [list [$inst findITerm A]]
  }
}
detailed_placement {*}$detail_place_args

# BRANCH BALANCE
set branch_sink_pins [dict create]
dict for {branch heads} $branch_heads {
  # A partition's branch is judged at its flops through its own latency, a
  # macro branch at the macro's clock pins, the others at their flops.
  set pins {}
  foreach iterm [branch_sinks $heads] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sector* $branch]} {
      set keep [expr {$cell eq $partition_cell}]
    } elseif {[string match ram_* $branch]} {
      set keep [expr {$cell eq $ram_cell}]
    } else {
      set keep [expr {![[$inst getMaster] isBlock]}]
    }
    if {!$keep} {
      continue
    }
    lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {[lsearch $pins NULL] >= 0 || ![llength $pins]} {
    utl::error FLW 813 "branch $branch has sinks that timing does not find"
  }
  dict set branch_sink_pins $branch $pins
  utl::info FLW 814 "branch $branch: [llength $pins] sinks"
}

proc branch_latencies {} {
  global branch_sink_pins partition_latency_mean
  estimate_parasitics -placement
  worst_slack -max
  set result [dict create]
  dict for {branch pins} $branch_sink_pins {
    lassign [latency_spread $pins core_clk] mean
    if {[string match sector* $branch]} {
      set mean [expr {$mean + $partition_latency_mean}]
    }
    dict set result $branch $mean
  }
  return $result
}

set_propagated_clock [all_clocks]
set latencies [branch_latencies]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
dict for {branch latency} $latencies {
  utl::info FLW 815 [format "branch %s before padding: %.1f ps, target %.1f ps" $branch $latency $target]
}
# A branch takes pads until it is within half a pad's delay of the target.
# Padding one branch moves the others a little, so a second pass pads again
# to the same target. Taking the target afresh each round instead ran every
# branch up to 760 ps, and adding several pads a round left the branches'
# means 42 ps apart.
set pad_count 0
dict for {branch heads} $branch_heads {
  set pads($branch) 0
}
foreach pass {1 2} {
  dict for {branch heads} $branch_heads {
    set step 0.0
    while {[dict get $latencies $branch] + $step / 2 < $target} {
      if {$pads($branch) >= $max_branch_pads} {
        utl::error FLW 816 "branch $branch needs more than $max_branch_pads pads"
      }
      set net [[lindex $heads 0] getNet]
      lassign [[lindex $heads 0] getAvgXY] found x y
      lassign [clock_buffer $pad_buffer core_clk_pad_${branch}_$pads($branch) $net [um $x] [um $y]] inst out
      move_pins $heads $out
      incr pads($branch)
      incr pad_count
      set before [dict get $latencies $branch]
      set latencies [branch_latencies]
      set step [expr {[dict get $latencies $branch] - $before}]
    }
  }
}
dict for {branch latency} $latencies {
  utl::info FLW 817 [format "branch %s after padding: %.1f ps" $branch $latency]
}
utl::info FLW 818 "$pad_count pad buffers"

# SINKS STAY PUT
# Hold repair after the tree adds some 4,000 buffers, and legalizing them
# with the top's wide displacement moved flops up to 90 um away from their
# leaf buffers, which gave 100 to 200 ps of clock slew. From here on the
# flops stay where the tree found them.
set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
utl::info FLW 825 "$locked flops locked in place"

# RESIZED FLOPS
# The repair after the tree may resize a locked flop, and a larger flop can
# then overlap its locked neighbour or a tap cell, which legalization
# doesn't move: on the repaired RTL's first top, SDFHx1 to SDFHx3 on
# gen_ring[1].u_ring.ring_wtime[22]_reg over a tap cell and two resized
# flops over each other stopped the stage's placement check (DPL-0033).
# The stage ends its placement with optimize_mirroring, so that step here
# also frees each flop whose master the repair changed and legalizes again;
# only those flops move, the rest stay where the tree found them.
set locked_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isSequential]} {
    dict set locked_masters [$inst getName] [[$inst getMaster] getName]
  }
}
if {[llength [info commands stage_optimize_mirroring]] == 0} {
  rename optimize_mirroring stage_optimize_mirroring
}
proc optimize_mirroring {args} {
  stage_optimize_mirroring {*}$args
  set freed 0
  dict for {name master} $::locked_masters {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  utl::info FLW 826 "$freed resized flops freed for legalization"
  if {$freed > 0} {
    detailed_placement {*}$::detail_place_args
  }
}
