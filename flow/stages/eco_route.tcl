# Detailed routing of an ECO round, in a session of its own so that a stop
# of the router leaves the edited database for the next round.
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

open_stage $::env(ECO_EDITED_ODB) SS

# DETAILED ROUTE
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

# FILL AND CHECKS
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
write_db $::env(ECO_ROUTED_ODB)
