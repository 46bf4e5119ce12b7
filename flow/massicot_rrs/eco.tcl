# ECO SETTINGS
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

source $::env(FLOW_DIR)/lib/eco_repair.tcl
