# ECO SETTINGS
set eco_hold_margin 5
set eco_corners {SS FF}

# Flat timing at the top read hold on the ring read data and ring times into
# the slots up to 7 ps worse than the partition's views did, so those inputs
# get 15 ps more hold margin here.
set eco_input_hold {
  {ring_rdata* ring_rvalid* ring_wtime* ring_stime* ring_epoch*} 15
}

source $::env(FLOW_DIR)/lib/eco_repair.tcl
