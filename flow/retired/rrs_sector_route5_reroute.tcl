# ROUTING REPAIR ON THE ROUTED PARTITION
# The partition's ECO hook of rrs_sector-route-5, kept outside the build.
# It runs as flow/rrs_sector/eco.tcl at commit 16a0a49 (release 1.1),
# sourced by the ECO stage (flow/stages/eco.tcl) with route.odb open; the
# nets below exist only in that netlist.
#
# Sign-off's routing check on rrs_sector-route-5 marked one Corner Spacing
# on M3 at (2.295, 42.057) um, between the M3 enclosure of a V2 via of
# _027044_ and an M3 wire of net4451, 13 nm apart on both axes; the
# router's own last pass counted no violation there. Both nets lose their
# wires and are routed again, with _005805_, the net of the SI pin of
# g_slot[0].u_slot.u_fetch.tag[4][0]_reg: without it the router stopped
# on DRT-1231 (no access point) at that pin in each try, whether one or
# both of the first two nets were routed again. No cell moves. A listed
# net that does not exist or has no wire stops the stage, since the list
# then no longer matches the database.
set reroute_nets {_027044_ net4451 _005805_}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 971 "net $name, listed for routing again, is not a routed net of this database"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
# The incremental mode reroutes only nets whose pins moved: the global
# router runs again over the level, and nets that keep their wires keep
# them.
global_route -congestion_iterations 100 -congestion_report_file $block_dir/eco_congestion.rpt
utl::info FLW 972 "[llength $reroute_nets] nets to route again: $reroute_nets"

# Detailed routing, fill and checks in a session of their own. The router
# can stop on DRT-1231, a pin without an access point, at a net that was
# not touched: that net loses its wires too and the next round starts from
# the edited database again.
set eco_route_rounds 5
for {set round 1} {1} {incr round} {
  write_db $block_dir/eco_edited.odb
  set log $block_dir/eco_route_$round.log
  set failed [catch {exec env ECO_EDITED_ODB=$block_dir/eco_edited.odb ECO_ROUTED_ODB=$block_dir/eco_routed.odb \
    ECO_DRC_REPORT=$block_dir/eco_drc.rpt ECO_ANTENNA_REPORT=$block_dir/eco_antenna.rpt \
    openroad -no_init -no_splash -exit $::env(FLOW_DIR)/stages/eco_route.tcl > $log 2>@1}]
  if {!$failed} {
    utl::info FLW 974 "routed in round $round"
    break
  }
  set text [read [set channel [open $log]]][close $channel]
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 975 "routing round $round stopped, see $log"
  }
  if {$round >= $eco_route_rounds} {
    utl::error FLW 976 "routing stopped on DRT-1231 in each of $round rounds, last at $pin"
  }
  set separator [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$separator - 1}]]]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$separator + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    utl::error FLW 977 "DRT-1231 at $pin, which has no routed net left to clear"
  }
  utl::info FLW 978 "round $round stopped on DRT-1231 at $pin: net [[$iterm getNet] getName] loses its wires"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
set eco_routed_odb $block_dir/eco_routed.odb

# The stage reads the level's timing after the ECO from an extraction.
proc eco_extract {odb prefix} {
  exec env EXTRACT_ODB=$odb EXTRACT_PREFIX=$prefix openroad -no_init -no_splash -exit \
    $::env(FLOW_DIR)/stages/extract.tcl > $prefix.log 2>@1
  set text [read [set channel [open $prefix.log]]][close $channel]
  if {![regexp -line {^EXTRACTED setup (\S+) hold (\S+)$} $text -> setup hold]} {
    utl::error FLW 973 "no timing in $prefix.log"
  }
  return [list $setup $hold]
}
