source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/rrs_sector/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage $block_dir/scan.odb SS
read_constraints $::env(FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIZE
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_side [expr {$side_step * ceil(sqrt($cell_area / $utilization) / $side_step)}]
set side [expr {$core_side + 2 * $core_margin}]
puts [format "Partition side %.2f um (core %.2f um) for %.1f um2 of cells at %.0f%%" \
  $side $core_side $cell_area [expr {100 * $utilization}]]
set far [expr {$core_margin + $core_side}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin $far $far]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {[$layer getPitch] / double($dbu)}]
set groups {}
set placed {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
        lappend matched $name
      }
    }
    set matched [lsort -dictionary $matched]
    lappend names {*}$matched
    lappend placed {*}$matched
  }
  lappend groups $group $names
}
set count [llength $placed]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 301 "pin [$bterm getName] is in no pin group"
  }
}

# Pins are spread evenly over the core's height at a whole number of tracks.
set first_track [expr {int(ceil([on_track $layer $core_margin] / $track_pitch))}]
set last_track [expr {int(floor([on_track $layer $far] / $track_pitch)) - 1}]
set free_tracks [expr {$last_track - $first_track - $pin_group_gap_tracks * ([llength $groups] / 2 - 1)}]
set pitch_tracks [expr {max($pin_min_tracks, $free_tracks / $count)}]
if {$pitch_tracks * $count > $free_tracks} {
  utl::error FLW 302 "$count pins do not fit the west edge at $pin_min_tracks tracks"
}
puts "Placing $count pins on the west edge every $pitch_tracks tracks of $pin_layer"
set track $first_track
set half_width [expr {[um [$layer getWidth]] / 2}]
foreach {group names} $groups {
  puts "  $group: [llength $names] pins from track $track"
  foreach name $names {
    set y [on_track $layer [expr {$track * $track_pitch}]]
    add_pin $name $layer 0 [expr {$y - $half_width}] $pin_length [expr {$y + $half_width}]
    incr track $pitch_tracks
  }
  incr track $pin_group_gap_tracks
}

# TIES
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_$::env(MAIN_VT)/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_$::env(MAIN_VT)/H]

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$::env(MAIN_VT) \
  -endcap_master TAPCELL_ASAP7_75t_$::env(MAIN_VT)

# POWER GRID
check_strap_pitch $strap_pitch $power_density $supply_volts $strap_drop_share $m5_sheet_ohms \
  $strap_width $landing_pitch $side_step

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# CHECKS
check_macros
check_supplies -floorplanning
write_db $block_dir/floorplan.odb
