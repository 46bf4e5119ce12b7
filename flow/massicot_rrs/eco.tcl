# ECO SETTINGS
set db [ord::get_db]
# The router redoes every net of the top, so slack moves by a few ps on
# paths that the repair never touched.
set eco_setup_margin 10
set eco_hold_margin 5
set eco_corners {SS FF}
# Rounds of detailed routing that may stop on DRT-1231 before the stage
# fails.
set eco_route_rounds 5
set eco_enabled 1
set eco_repair_design 1
# A second pass repairs, from the routed database's own parasitics, what
# the first pass's estimates left, and a third resizes only
# (flow/lib/eco_repair.tcl).
set eco_passes 3
if {![info exists eco_pass]} {
  set eco_pass 1
}

# SECTOR 3 SPINE
# Routed, u_sector3's spine crosses u_sector2 with a 60 ps wire after its
# last repeater, and its flops reached 590.9 ps at SS against 590 on
# massicot_rrs-route-3. Its padding buffers at the root go to SLVT, which
# takes about 24 ps off the branch without moving a cell or a wire.
# The first pass swaps them; a further pass finds them swapped.
if {$eco_pass == 1} {
  foreach inst [$block getInsts] {
    if {[string match core_clk_pad_sector3_* [$inst getName]]} {
      set master [[$inst getMaster] getName]
      set faster [$db findMaster [regsub {_L$} $master _SL]]
      if {$faster eq "NULL" || ![$inst swapMaster $faster]} {
        utl::error FLW 920 "cannot swap [$inst getName] from $master to SLVT"
      }
      utl::info FLW 921 "[$inst getName]: $master to [$faster getName]"
    }
  }
}

source $::env(FLOW_DIR)/lib/eco_repair.tcl
