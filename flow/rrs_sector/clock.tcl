# CLOCK TREES
# One tree for core_clk, with the slot and power-meter gates inside it, and
# one for lnk_clk. Clock gates are part of the tree, and the tree balances
# their branches with the free ones.
set clock_buffer BUFx12_ASAP7_75t_$::env(MAIN_VT)
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer {*}$clock_leaf_buffers] \
  -sink_clustering_enable {*}$cts_args
