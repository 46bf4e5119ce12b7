# TIMING AND DESIGN-RULE ECO ON A ROUTED LEVEL
# Sourced by a level's ECO hook with route.odb open at SS and FF, after the
# hook has set eco_enabled, eco_setup_margin, eco_hold_margin, eco_corners
# and eco_repair_design, and may define eco_edits, a proc of its own edits
# made in the first pass ahead of the repair. Timing is read from the
# flow's own extraction. Where slew or capacitance misses at either
# corner, or setup at SS or hold at FF, the resizer repairs it, the new and
# resized cells are legalized with every other cell held, the nets whose
# pins changed lose their wires, and the router routes them again; fill
# goes back in after. The routed database is left in eco_routed_odb.
#
# A level may ask for more than one pass (eco_passes). Each further pass
# runs in an OpenROAD session of its own (flow/stages/eco_pass.tcl) on the
# routed result of the pass before, with timing from its extraction, and
# repairs only what is still missed there; its setup repair resizes and
# swaps cells and inserts or removes no buffer, since a new net has no
# extracted parasitics to judge it by (buffer removal also crashed this
# build of the resizer on massicot_rrs-route-4). With three passes or more, the last one also
# leaves design rules alone: repair_design's repeaters are placed from
# estimates, and on massicot_rrs-route-4 the second pass's BUFx2 repeaters
# on u_sector2's residual outputs ended up driving 37 to 40 fF once routed.
if {![info exists eco_pass]} {
  set eco_pass 1
}
if {![info exists eco_passes]} {
  set eco_passes 1
}
set last_pass [expr {$eco_passes > 2 && $eco_pass == $eco_passes}]
# Files of a further pass carry its number.
set pass_tag [expr {$eco_pass == 1 ? "" : "_pass$eco_pass"}]

# Timing is read from an extraction of the routed database made in a
# session of its own (flow/stages/extract.tcl), which leaves this session's
# wires as the router wrote them.
proc eco_extract {odb prefix} {
  exec env EXTRACT_ODB=$odb EXTRACT_PREFIX=$prefix openroad -no_init -no_splash -exit \
    $::env(FLOW_DIR)/stages/extract.tcl > $prefix.log 2>@1
  set found [regexp -line {^EXTRACTED setup (\S+) hold (\S+)$} [read [set log [open $prefix.log]]][close $log] -> setup hold]
  if {!$found} {
    utl::error FLW 904 "no timing in $prefix.log"
  }
  return [list $setup $hold]
}
proc eco_timing {odb prefix} {
  eco_extract $odb $prefix
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::eco_corners {
    read_spef -corner $corner $prefix.spef
  }
}

# Each net's pins, to find the nets that the repair touched.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Without the flow's list the resizer takes HB1xp67 delay cells as
# repeaters: on massicot_rrs-route-3 three of them drove 30 to 56 fF at up
# to 928 ps of slew and cost 80 to 110 ps of setup.
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The stage renamed cells before this: the extraction reads the renamed
# database.
write_db $block_dir/eco_renamed$pass_tag.odb
eco_timing $block_dir/eco_renamed$pass_tag.odb $block_dir/eco_before$pass_tag

# EXTRA HOLD MARGIN
# A level may ask for more hold margin on some inputs, as a lower minimum
# input delay on those ports for the repair alone.
if {[info exists eco_input_hold]} {
  foreach {ports margin} $eco_input_hold {
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$margin}] [get_ports $ports]
  }
}

set setup_ws [worst_slack -max]
set hold_ws [worst_slack -min]
# The fanout count crashes this build of the timer, so fanout is repaired
# only along with slew and capacitance.
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 901 [format "before the ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
  $setup_ws $hold_ws $drv_count]

set level_edits [expr {$eco_pass == 1 && [llength [info procs eco_edits]] > 0}]
if {$eco_enabled && ($setup_ws < $eco_setup_margin || $hold_ws < $eco_hold_margin || $drv_count > 0 || $level_edits)} {
  set block [ord::get_db_block]
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

  # A level's own edits go in first, and the repair judges the timing
  # after them.
  if {$level_edits} {
    eco_edits
    set setup_ws [worst_slack -max]
    set hold_ws [worst_slack -min]
    utl::info FLW 913 [format "after the level's edits: setup %.1f ps, hold %.1f ps" $setup_ws $hold_ws]
  }

  if {$drv_count > 0 && $eco_repair_design && !$last_pass} {
    repair_design -verbose
  }
  if {$setup_ws < $eco_setup_margin} {
    if {$eco_pass == 1} {
      repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
    } else {
      repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
    }
  }
  repair_timing -hold -hold_margin $eco_hold_margin -verbose

  # Only new and resized cells move.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
      }
    }
  }
  detailed_placement {*}$detail_place_args
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, and the nets of new and resized cells, are
  # routed again.
  set after [net_pins]
  set touched_nets [dict create]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set touched_nets $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched_nets [$net getName] 1
        }
      }
    }
  }
  set touched 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 902 "$touched nets changed by the ECO"
  global_route -end_incremental

  # DETAILED ROUTE
  # The router can stop on DRT-1231, a pin without an access point, at a net
  # that the ECO didn't touch. Each round therefore routes in a session of its
  # own, and after such a stop the failing pin's net loses its wires too and
  # the next round starts from the edited database again.
  for {set round 1} {1} {incr round} {
    write_db $block_dir/eco_edited.odb
    set log $block_dir/eco_route$pass_tag\_$round.log
    set failed [catch {exec env ECO_EDITED_ODB=$block_dir/eco_edited.odb ECO_ROUTED_ODB=$block_dir/eco_routed.odb \
      ECO_DRC_REPORT=$block_dir/eco_drc.rpt ECO_ANTENNA_REPORT=$block_dir/eco_antenna.rpt \
      openroad -no_init -no_splash -exit $::env(FLOW_DIR)/stages/eco_route.tcl > $log 2>@1}]
    if {!$failed} {
      utl::info FLW 905 "ECO routed in round $round"
      break
    }
    set text [read [set channel [open $log]]][close $channel]
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      utl::error FLW 906 "ECO routing round $round stopped, see $log"
    }
    if {$round >= $eco_route_rounds} {
      utl::error FLW 907 "ECO routing stopped on DRT-1231 in each of $round rounds, last at $pin"
    }
    # The router prints names as the database holds them, with escaped
    # brackets, and may print them unescaped.
    set separator [string last / $pin]
    set inst_name [string range $pin 0 [expr {$separator - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 908 "DRT-1231 names $pin, which has no net in the edited database"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 909 "DRT-1231 again at $pin, whose net has no wires left"
    }
    odb::dbWire_destroy $wire
    utl::info FLW 910 "round $round stopped on DRT-1231 at $pin: net [[$iterm getNet] getName] loses its wires"
  }
  set eco_routed_odb $block_dir/eco_routed.odb

  # FURTHER PASS
  # The router redoes every net, so a buffer that the repair placed from
  # estimates can end up driving a long wire (massicot_rrs-route-4: a
  # BUFx2 on u_sector2's res_data[23] drove 52 fF at 295 ps of slew, and
  # five outputs missed setup by up to 90 ps). The next pass reads the
  # routed database's own parasitics.
  if {$eco_pass < $eco_passes} {
    set next [expr {$eco_pass + 1}]
    set log $block_dir/eco_pass_$next.log
    if {[catch {exec env ECO_INPUT_ODB=$eco_routed_odb ECO_PASS=$next openroad -no_init -no_splash -exit \
      $::env(FLOW_DIR)/stages/eco_pass.tcl > $log 2>@1}]} {
      utl::error FLW 911 "ECO pass $next stopped, see $log"
    }
    utl::info FLW 912 "ECO pass $next finished, see $log"
  }
}
