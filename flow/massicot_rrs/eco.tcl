# ECO SETTINGS
set eco_hold_margin 5
set eco_corners {SS FF}
# On massicot_rrs-route-3 the router stopped five times on DRT-1231 at
# status_bank[3905]_reg/SE after the ECO's changes, with and without
# repair_design, so the top's ECO is off and the routed database goes on
# as it is. The stage still reads its timing before and after.
set eco_enabled 0
set eco_repair_design 1

source $::env(FLOW_DIR)/lib/eco_repair.tcl
