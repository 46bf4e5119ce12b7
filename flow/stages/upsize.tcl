# DRIVER UPSIZING ECO ON THE ROUTED DATABASE
# The last stage before the final database, on the ECO stage's routed
# result (eco.odb). A level that has a hook (flow/BLOCK/upsize.tcl) sets
# upsize_slew_target, upsize_setup_margin and upsize_hold_margin; without
# one the stage passes eco.odb on unchanged.
#
# The ECO stage's repeaters were placed from estimates, and the router then
# redid every net: on massicot_rrs-route-5, BUFx2 repeaters drove routed
# wires of 125 um across a partition at up to 674 ps of slew. Here timing is
# read from an extraction of the routed database (flow/stages/extract.tcl),
# so every net keeps the parasitics of its own routed wire. Each buffer or
# inverter whose net reaches the slew target at a load is swapped for the
# smallest stronger cell of its family and threshold voltage that brings
# that net and the net into its input under the target; no buffer is added
# or removed, since a new net would have no extracted wire to judge it by.
# The resizer then mends setup by resizing alone and hold with delay
# buffers, the changed cells are legalized with every other cell held, their
# nets lose their wires, and the router routes them again
# (flow/stages/eco_route.tcl, one session a round).
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
set hook $::env(FLOW_DIR)/$::env(BLOCK)/upsize.tcl
if {![file exists $hook]} {
  file copy -force $block_dir/eco.odb $block_dir/upsize.odb
  # The copy keeps eco.odb's date, which would leave upsize.odb older than
  # its stamp, so that make ran this stage again on every call.
  file mtime $block_dir/upsize.odb [clock seconds]
  puts "No upsizing hook: eco.odb passes on unchanged"
  exit
}

set corners {SS FF}
open_stage_corners $block_dir/eco.odb $corners
set block [ord::get_db_block]
source $hook
# A hook may switch the stage off (upsize_enabled 0): eco.odb then passes on.
if {[info exists upsize_enabled] && !$upsize_enabled} {
  file copy -force $block_dir/eco.odb $block_dir/upsize.odb
  # The copy keeps eco.odb's date, which would leave upsize.odb older than
  # its stamp, so that make ran this stage again on every call.
  file mtime $block_dir/upsize.odb [clock seconds]
  puts "Upsizing switched off by $hook: eco.odb passes on unchanged"
  exit
}
foreach name {upsize_slew_target upsize_least_gain upsize_guard_slack upsize_long_wire upsize_setup_margin upsize_hold_margin upsize_route_rounds} {
  if {![info exists $name]} {
    utl::error FLW 951 "$hook sets no $name"
  }
}

# Timing from an extraction in a session of its own, which leaves this
# session's wires as the router wrote them.
proc upsize_extract {odb prefix} {
  exec env EXTRACT_ODB=$odb EXTRACT_PREFIX=$prefix openroad -no_init -no_splash -exit \
    $::env(FLOW_DIR)/stages/extract.tcl > $prefix.log 2>@1
  set text [read [set channel [open $prefix.log]]][close $channel]
  if {![regexp -line {^EXTRACTED setup (\S+) hold (\S+)$} $text -> setup hold]} {
    utl::error FLW 952 "no timing in $prefix.log"
  }
  return [list $setup $hold]
}
upsize_extract $block_dir/eco.odb $block_dir/upsize_before
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $block_dir/upsize_before.spef
}
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# ROUTING BLOCKAGES
# A level may list routing blockages (upsize_blockages: layer and box in
# um) that its routed nets must leave. Each becomes an obstruction for both
# routers, and every net with a wire segment on that layer inside the box
# is routed again.
set blocked_nets [dict create]
if {[info exists upsize_blockages]} {
  set layers [dict create]
  foreach entry $upsize_blockages {
    lassign $entry layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 966 "blockage on unknown layer $layer_name"
    }
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    dict lappend layers $layer_name [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer_name [[$shape getTechLayer] getName]
        if {![dict exists $layers $layer_name]} {
          continue
        }
        foreach box [dict get $layers $layer_name] {
          lassign $box bx1 by1 bx2 by2
          if {[$shape xMin] < $bx2 && [$shape xMax] > $bx1 && [$shape yMin] < $by2 && [$shape yMax] > $by1} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      dict set blocked_nets [$net getName] $net
    }
  }
  utl::info FLW 967 "[llength $upsize_blockages] routing blockages; [dict size $blocked_nets] nets have wires inside them"
}

# Fill comes out so that changed cells can be legalized. The global router
# follows the changes from here: without it, this build's resizer stops with
# a segmentation fault in grt::GlobalRouter::addDirtyNet on its first swap.
remove_fillers
global_route -start_incremental

# SLEW AT A NET'S LOADS
# The worst slew (ps) at any input pin on the net, over both corners.
proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# The driving cell's family: buffers and inverters of the platform, by
# drive strength within one threshold voltage. Clock inverters stay out.
proc cell_family {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> kind drive f vt]} {
    return {}
  }
  # Each corner's library holds the cell: one entry a name.
  set family [dict create]
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${kind}x(\\d+)f?_ASAP7_75t_$vt\$" $name] || [dict exists $family $name]} {
      continue
    }
    if {[get_property $lib_cell dont_use]} {
      continue
    }
    dict set family $name [get_property $lib_cell area]
  }
  set sorted {}
  dict for {name area} $family {
    lappend sorted [list $area $name]
  }
  return [lsort -real -index 0 $sorted]
}

set report [open $block_dir/upsize_cells.txt w]
puts $report "# Generated by flow/stages/upsize.tcl: drivers swapped for slew, from the extraction of eco.odb"
puts $report "# instance  before  after  slew_before_ps  slew_after_ps  input_slew_after_ps"

set before_count [sta::max_slew_violation_count]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
utl::info FLW 953 [format "before upsizing: setup %.1f ps, hold %.1f ps, %d slew misses, slew target %.0f ps" \
  $setup_before $hold_before $before_count $upsize_slew_target]

# ROUTED LENGTH
# Each signal net's routed wire length (um). Every swap or resize routes
# the cell's nets again, and a long net can come back on a worse path:
# on the first run of this stage, net10804 on res2_data[30]'s path came
# back with 126 um of M2 in place of M6 and M7, and the output lost 30 ps.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set total 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr total [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [um $total]
}

# Nets over the target, worst first.
set over {}
foreach net [get_nets -hierarchical *] {
  set dnet [sta::sta_to_db_net $net]
  if {$dnet eq "NULL" || [$dnet isSpecial] || [$dnet getSigType] ne "SIGNAL"} {
    continue
  }
  set slew [load_slew $net]
  if {$slew > $upsize_slew_target} {
    lappend over [list $slew $net]
  }
}
set over [lsort -real -decreasing -index 0 $over]
utl::info FLW 954 "[llength $over] nets over the slew target"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set swapped 0
set unrepaired {}
foreach entry $over {
  lassign $entry slew net
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    lappend unrepaired "[get_full_name $net] ([format %.1f $slew] ps): driven by a port"
    continue
  }
  set driver [lindex $drivers 0]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set family [cell_family $master]
  if {$family eq {}} {
    lappend unrepaired "[get_full_name $net] ([format %.1f $slew] ps): driven by $master"
    continue
  }
  set slew_now [load_slew $net]
  if {$slew_now <= $upsize_slew_target} {
    continue
  }
  # A net on a path within the guard keeps its wires, and so does a long
  # net into the driver.
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  set input_length [routed_length [sta::sta_to_db_net $input_net]]
  if {$input_length > $upsize_long_wire} {
    lappend unrepaired "[get_full_name $net] ([format %.1f $slew] ps): the net into its driver is [format %.0f $input_length] um long"
    continue
  }
  set driver_slack [get_property $driver slack_max]
  if {$driver_slack < $upsize_guard_slack} {
    lappend unrepaired "[get_full_name $net] ([format %.1f $slew] ps): its path has [format %.1f $driver_slack] ps of setup slack"
    continue
  }
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set chosen {}
  foreach candidate $family {
    lassign $candidate candidate_area name
    if {$candidate_area <= $area} {
      continue
    }
    replace_cell $cell $name
    set chosen $name
    if {[load_slew $net] <= $upsize_slew_target && [load_slew $input_net] <= $upsize_slew_target} {
      break
    }
  }
  if {$chosen eq {}} {
    lappend unrepaired "[get_full_name $net] ([format %.1f $slew] ps): $master is the strongest of its family"
    continue
  }
  # A driver whose wire sets the slew stays: its net would be routed again
  # for little.
  if {[load_slew $net] > (1.0 - $upsize_least_gain) * $slew_now} {
    replace_cell $cell $master
    lappend unrepaired "[get_full_name $net] ([format %.1f $slew] ps): the wire sets the slew, $chosen gains under [expr {round(100 * $upsize_least_gain)}]%"
    continue
  }
  incr swapped
  puts $report [format "%s  %s  %s  %.1f  %.1f  %.1f" [get_full_name $cell] $master $chosen $slew_now \
    [load_slew $net] [load_slew $input_net]]
}
close $report

set setup_swapped [worst_slack -max]
set hold_swapped [worst_slack -min]
utl::info FLW 955 [format "after %d swaps: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $swapped $setup_swapped $hold_swapped [sta::max_slew_violation_count]]
foreach line $unrepaired {
  utl::warn FLW 956 "not upsized: $line"
}
if {[info exists ::env(UPSIZE_PLAN_ONLY)]} {
  exit
}

# TIMING
# The flow's constraints launch the resets at the core clock's mean arrival
# and bound them with -ignore_clock_latency, so the flow reads their paths
# about 550 ps short (-50.8 ps on massicot_rrs-route-5) where sign-off,
# which launches them at the clock's edge, passes them. The repair leaves
# them out; sign-off times them.
set reset_ports [get_ports -quiet {core_rst_n lnk_rst_n*}]
if {[llength $reset_ports] > 0} {
  set_false_path -setup -from $reset_ports
}
# The repair resizes only cells whose nets are all short, so that no long
# net is routed again.
set held_long {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
        && [routed_length $net] > $upsize_long_wire} {
      lappend held_long [$inst getName]
      break
    }
  }
}
if {[llength $held_long] > 0} {
  set_dont_touch [get_cells $held_long]
}
utl::info FLW 968 "[llength $held_long] cells on nets longer than $upsize_long_wire um held from the repair"
set setup_ws [worst_slack -max]
set hold_ws [worst_slack -min]
utl::info FLW 957 [format "repair reads setup %.1f ps, hold %.1f ps" $setup_ws $hold_ws]
if {$setup_ws < $upsize_setup_margin} {
  repair_timing -setup -setup_margin $upsize_setup_margin -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
}
if {[worst_slack -min] < $upsize_hold_margin} {
  repair_timing -hold -hold_margin $upsize_hold_margin -verbose
}
if {[llength $held_long] > 0} {
  unset_dont_touch [get_cells $held_long]
}
utl::info FLW 958 [format "after repair: setup %.1f ps, hold %.1f ps, %d slew misses" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

# LEGALIZATION
# Only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement {*}$detail_place_args
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Every net on a new or resized cell, and every net inside a blockage,
# loses its wires and is routed again.
set touched $blocked_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 959 "[dict size $touched] nets to route again"
global_route -end_incremental
# The global router then runs again over the whole level, as the
# global-route stage does: its incremental mode reroutes only nets whose
# pins moved, and a net inside a blockage keeps its pins. Nets that keep
# their wires keep them; the detailed router routes the rest within the
# new guides.
if {![info exists groute_args]} {
  set groute_args {-congestion_iterations 100}
}
global_route {*}$groute_args -congestion_report_file $block_dir/upsize_congestion.rpt -verbose

# The router can stop on DRT-1231, a pin without an access point, at a net
# that was not touched: that net loses its wires too and the next round
# starts from the edited database again.
for {set round 1} {1} {incr round} {
  write_db $block_dir/upsize_edited.odb
  set log $block_dir/upsize_route_$round.log
  set failed [catch {exec env ECO_EDITED_ODB=$block_dir/upsize_edited.odb ECO_ROUTED_ODB=$block_dir/upsize_routed.odb \
    ECO_DRC_REPORT=$block_dir/upsize_drc.rpt ECO_ANTENNA_REPORT=$block_dir/upsize_antenna.rpt \
    openroad -no_init -no_splash -exit $::env(FLOW_DIR)/stages/eco_route.tcl > $log 2>@1}]
  if {!$failed} {
    utl::info FLW 960 "routed in round $round"
    break
  }
  set text [read [set channel [open $log]]][close $channel]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 961 "routing round $round stopped, see $log"
  }
  if {$round >= $upsize_route_rounds} {
    utl::error FLW 962 "routing stopped on DRT-1231 in each of $round rounds, last at $pin"
  }
  set separator [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$separator - 1}]]]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    utl::error FLW 963 "DRT-1231 at $pin, which has no routed net left to clear"
  }
  odb::dbWire_destroy [[$iterm getNet] getWire]
  utl::info FLW 964 "round $round stopped on DRT-1231 at $pin: net [[$iterm getNet] getName] loses its wires"
}
file copy -force $block_dir/upsize_routed.odb $block_dir/upsize.odb

# RESULT
lassign [upsize_extract $block_dir/upsize.odb $block_dir/upsize_after] setup hold
utl::info FLW 965 "after upsizing and routing: setup $setup ps, hold $hold ps"
