# A further pass of a level's ECO, in a session of its own, on the routed
# database that the pass before left (ECO_INPUT_ODB). The level's hook
# reads its settings again and flow/lib/eco_repair.tcl repairs what the
# extraction of that database still shows; a routed result replaces
# ECO_INPUT_ODB.
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage_corners $::env(ECO_INPUT_ODB) {SS FF}
set block [ord::get_db_block]
set eco_pass $::env(ECO_PASS)
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl
