# SIZE
set utilization 0.58
# Sides are whole multiples of 2.16 um, the least common multiple of the row
# height (0.27 um), the site (0.054 um) and the M4 and M5 pitch (0.048 um), so
# the block lands on the top's rows and tracks at R0.
set side_step 2.16
set core_margin 1.08

# ROUTING
# The partition routes up to M5 and leaves M6 and above to the top.
set signal_layers M2-M5
set clock_layers M4-M5

# PINS
# Every pin is on the west edge, in three groups from south to north. The
# top-facing group sits nearest the corner square for both arms.
set pin_layer M4
set pin_length 0.192
set pin_groups {
  top  {ring_* txr_* cfg_* sts_* cg_busy lnk_active core_clk core_rst_n}
  scan {scan_* test_mode}
  link {lnk_* res_*}
}
set pin_min_tracks 2
set pin_group_gap_tracks 24

# POWER GRID
# M1 and M2 rails on every row boundary and M5 straps, which are also the
# block's supply pins. The top lands on them from M8 at most 20 um apart.
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set landing_pitch 19.44
# The strap pitch follows from the drop along an M5 strap between two
# landings at an assumed power density. Half of the 1% budget goes to the
# straps, the rest to rails, vias and the top.
set power_density 1.6e-6   ;# W/um2
set supply_volts 0.7
set strap_drop_share 0.005
set m5_sheet_ohms 0.463    ;# the platform's 19.3 ohm/um at 0.024 um

# PLACEMENT
set place_density 0.66
set detail_place_args {}

# TIMING REPORTS
set first_reports {
  inputs {-from [all_inputs]}
  outputs {-to [all_outputs]}
}

# CONSTRAINT CHECKS
set unconstrained_exempt {}

# SCAN
# Three core chains and one link chain, each a port pair, ordered by
# location within their clock domain.
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] core_clk}
  {scan_in[3] scan_out[3] lnk_clk}
}
set scan_band 5.4
set sync_first_stages {*.stage1_reg *.stage1\[*\]_reg}

# CLOCK TREE AND REPAIR
set clock_estimate_layer M5
set clock_leaf_buffers {}
set cts_args {}
# Hold is repaired 15 ps past zero: routing and flat timing across the
# levels take some of it.
set hold_margin 15

# ROUTING AND FILL
set route_adjustments {M2-M3 0.3 M4-M5 0.2}
# Each flavour has its own fillers, so that the implant of a gap matches its
# neighbours.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
