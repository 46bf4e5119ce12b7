# ECO SETTINGS
set eco_hold_margin 5
set eco_corners {SS FF}

source $::env(FLOW_DIR)/lib/eco_repair.tcl
