# ECO SETTINGS
# The partition's own extraction reads setup as sign-off does, and the
# router redoes the nets around each changed cell, so the repair aims a few
# ps above zero. Nothing changes while both margins are met.
set eco_setup_margin 8
set eco_hold_margin 5
set eco_corners {SS FF}
set eco_route_rounds 5
set eco_enabled 1
set eco_repair_design 1
set eco_passes 1
if {![info exists eco_pass]} {
  set eco_pass 1
}

source $::env(FLOW_DIR)/lib/eco_repair.tcl
