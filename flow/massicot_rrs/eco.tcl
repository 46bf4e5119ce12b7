# ECO SETTINGS
set eco_hold_margin 5
set eco_corners {SS FF}
# With repair_design in the ECO, the router stopped three times on
# DRT-1231 at status_bank[3905]_reg/SE (massicot_rrs-route-3), so the top's
# ECO repairs timing only, as in massicot_rrs-route-2.
set eco_repair_design 0

source $::env(FLOW_DIR)/lib/eco_repair.tcl
