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
# block's supply pins. The top lands on them from M8 every 5.4 um.
#
# The strap width and pitch come from the path between the top's feed and
# the landings: the top's IR analysis takes a partition's whole current in
# along one line through its centre, and each VDD strap carries its share
# (about 2.33 mA) along M5 to the nearest landing and down the M5 to M8
# stack there. At 0.12 um with one cut column per stack that path took the
# top to 2.23% (VDD) and 2.49% (VSS) against 2% (massicot_rrs-route-7).
# Straps of 0.216 um (a width of M5's width table; M5 takes no width in
# between) at the same 6.48 um pitch carry three cut columns in every
# stack, which brings strap and stack resistance to about 0.46 of that.
set rail_width 0.018
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch 6.48
# The partition's own drop along a strap between two landings, at the
# built power density, checks the pitch against half of the partition's 1%
# budget (the rest goes to rails and vias). It has no term for the path
# from the top's feed to the landings, so it does not size the strap.
set landing_pitch 5.4
set power_density 2.16e-6  ;# W/um2: rrs_sector-route-4's 29.4 mW over its 13,605 um2 core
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
