source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 941.18
set link_period 1999.9
set ahb_period 4000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
foreach n {0 1 2 3} {
  create_clock -name lnk_clk$n -period $link_period [get_ports lnk_clk$n]
  set_clock_uncertainty -setup 60 [get_clocks lnk_clk$n]
  set_clock_uncertainty -hold 8 [get_clocks lnk_clk$n]
}
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST PINS
# The flow reads this file with SDC_PURPOSE set to flow and leaves both pins
# free, so that scan shift paths get hold repair.
set purpose signoff
if {[info exists ::env(SDC_PURPOSE)]} {
  set purpose $::env(SDC_PURPOSE)
}
if {$purpose eq "signoff"} {
  # Scan flops take D in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # The clock gates follow their enables and the reset synchronizers drive the resets.
  set_case_analysis 0 [get_ports test_mode]
}

# SLEW MARGIN
# The flow repairs to 250 ps of slew, 70 ps inside the 320 ps that
# sign-off judges. Nets whose estimates had met 320 ps read up to 618 ps
# once routed on massicot_rrs-route-3, and 509 ps after the ECO stage had
# repaired them on its estimates (massicot_rrs-eco-2).
if {$purpose eq "flow"} {
  set_max_transition 250 [current_design]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The ring macro has a typical view only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# LINK INTERFACES
foreach n {0 1 2 3} {
  set link [at_mean_arrival lnk_clk$n]
  set link_inputs [get_ports "lnk${n}_rx_data* lnk${n}_rx_valid lnk${n}_tx_data* lnk${n}_tx_valid"]
  set_input_delay {*}$link -max 1000 $link_inputs
  set_input_delay {*}$link -min 0 $link_inputs
}

# RESIDUALS
set core [at_mean_arrival core_clk]
set residuals [get_ports {res0_* res1_* res2_* res3_*}]
set_output_delay {*}$core -max 380 $residuals
set_output_delay {*}$core -min 0 $residuals

# AHB-LITE
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$ahb -max 2000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$ahb -max 2000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# SCAN
# Chain 0 is on core_clk and chain 1 on hclk. Sector n's chains 0 to 2 sit
# at 2+4n to 4+4n on core_clk, and its chain 3 at 5+4n on its link clock.
set core_chains {0 2 3 4 6 7 8 10 11 12 14 15 16}
foreach chain $core_chains {
  set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ahb -max [expr {0.3 * $ahb_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ahb -max [expr {0.3 * $ahb_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[1]}]
foreach n {0 1 2 3} {
  set link [at_mean_arrival lnk_clk$n]
  set chain [expr {5 + 4 * $n}]
  set_input_delay {*}$link -max [expr {0.3 * $link_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$link -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$link -max [expr {0.3 * $link_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$link -min 0 [get_ports "scan_out\[$chain\]"]
}

# AHB AND CORE CROSSINGS
# Commit and capture request toggles, the hresetn level and the stored
# configuration cross to the core. The configuration is held while a commit
# copies it, and one core period bounds every path.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] $core_period
# The core samples hclk registers only through synchronizers or while they are held.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge toggles and the status bank cross back. The bank reaches
# ahb_hrdata through the read mux, so the bound is one hclk period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] $ahb_period
# The slave samples core registers only through synchronizers or after a capture has ended.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# LINK AND CORE CROSSINGS
foreach n {0 1 2 3} {
  # lnk_active of each sector reaches the gate control through a synchronizer.
  set_max_delay -ignore_clock_latency -from [get_clocks lnk_clk$n] -to [get_clocks core_clk] $core_period
  # The synchronizer has no hold requirement against the link clock.
  set_false_path -hold -from [get_clocks lnk_clk$n] -to [get_clocks core_clk]
}

# ASYNCHRONOUS RESETS
# core_rst_n and the link resets assert asynchronously and are released by
# synchronizers in every domain they clear, at this level and in the sectors.
set reset_ports [get_ports {core_rst_n lnk_rst_n0 lnk_rst_n1 lnk_rst_n2 lnk_rst_n3}]
set_max_delay -ignore_clock_latency -from $reset_ports $core_period
# Release is synchronized, so the ports have no hold requirement.
set_false_path -hold -from $reset_ports

# FLOW INPUTS
# The flow's check wants every input timed against a clock, so there the
# test pins and resets count from the core clock as well. The bounds above
# still hold the resets, and sign-off reads none of this.
if {$purpose ne "signoff"} {
  set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
  # The resets count from the clock's edge at the port, so that under the
  # bound's -ignore_clock_latency the flow reads them as sign-off does.
  set_input_delay -clock core_clk 0 $reset_ports
  # test_mode and scan_en are static in both modes, and sign-off sets their
  # values by case analysis. Left free here so that shift paths are
  # repaired, they would also be timed as data themselves, into the clock
  # gates and every scan flop.
  set_false_path -from [get_ports {test_mode scan_en}]
  # With test_mode free, the reset synchronizers' test bypass joins the
  # resets to the status read data. Sign-off's func mode holds the bypass
  # off, and the shift mode holds the resets steady.
  set_false_path -from $reset_ports -to [all_outputs]
}
