# PARTITION CROSSINGS
# The partition's own constraints bound its core and link crossings both
# ways. The top repeats only the link-to-core bound, which its ports see, so
# flat timing applies the other direction to each copy here.
set core_period 941.18
foreach n {0 1 2 3} {
  # Gray read pointers and overflow echoes go back to the link side.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk_clk$n] $core_period
  # The link side samples core registers only through synchronizers.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk_clk$n]
}
