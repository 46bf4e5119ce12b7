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
