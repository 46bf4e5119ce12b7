# ECO SETTINGS
# The resizer's rebuffering stopped on RSZ-0074 (no tree from the global
# routes of a routed net) on rrs_sector-route-6, so setup is repaired here
# only where it is still negative after the edits below.
set eco_setup_margin 0
set eco_hold_margin 5
set eco_corners {SS FF}
set eco_route_rounds 5
set eco_enabled 1
set eco_repair_design 1
set eco_passes 1
if {![info exists eco_pass]} {
  set eco_pass 1
}

# USEFUL SKEW
# Where a register's input misses setup after routing and the paths out of
# it have room, its capture edge moves later: BUFx2 in front of its clock
# pin, one for each 19 ps that it misses by (about 19 ps each at SS), at
# most two. The registers are chosen from the routed database's own
# timing: setup at the D pin below zero, setup at the output at least the
# stages' delay plus skew_setup_room, and hold at the D pin at least
# skew_hold_room. Registers on one clock leaf net that need the same depth
# share the buffers. A scan input whose hold then falls under
# skew_hold_margin gets BUFx2 of its own, up to three. On
# rrs_sector-route-6 the derotator's y_i and sum_q[34..35] registers were
# moved so, by 38 ps.
set skew_cell BUFx2_ASAP7_75t_L
set skew_stage_ps 19.0
set skew_max_depth 2
set skew_setup_room 12.0
set skew_hold_room 30.0
set skew_hold_margin 8

proc skew_pin {cell name} {
  return [get_pins -quiet -of_objects $cell -filter "name == $name"]
}

proc eco_edits {} {
  set groups [dict create]
  set chosen {}
  foreach cell [all_registers -edge_triggered] {
    set d [skew_pin $cell D]
    set clk [skew_pin $cell CLK]
    if {[llength $d] != 1 || [llength $clk] != 1} {
      continue
    }
    set d_setup [get_property $d slack_max]
    if {$d_setup >= 0} {
      continue
    }
    set depth [expr {int(ceil(-$d_setup / $::skew_stage_ps))}]
    set name [get_full_name $cell]
    if {$depth > $::skew_max_depth} {
      utl::warn FLW 933 [format "%s: setup %.1f ps needs more than %d skew buffers, left to repair" \
        $name $d_setup $::skew_max_depth]
      continue
    }
    set out_setup 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set out_setup [expr {min($out_setup, [get_property $pin slack_max])}]
    }
    set d_hold [get_property $d slack_min]
    set shift [expr {$depth * $::skew_stage_ps}]
    if {$out_setup < $shift + $::skew_setup_room || $d_hold < $::skew_hold_room} {
      utl::info FLW 934 [format "%s: setup %.1f ps, out %.1f ps, hold %.1f ps: no room to skew" \
        $name $d_setup $out_setup $d_hold]
      continue
    }
    utl::info FLW 935 [format "%s: setup %.1f ps, out %.1f ps, hold %.1f ps: %d skew buffers" \
      $name $d_setup $out_setup $d_hold $depth]
    lappend chosen $cell
    dict lappend groups [list [get_full_name [get_nets -of_objects $clk]] $depth] [get_full_name $clk]
  }
  set count 0
  dict for {key pins} $groups {
    lassign $key net depth
    for {set stage 0} {$stage < $depth} {incr stage} {
      set driven [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
      insert_buffer -buffer_cell $::skew_cell -net $driven -load_pins $pins \
        -buffer_name skew_clock_$count -net_name skew_clock_net_$count
      incr count
    }
  }
  utl::info FLW 930 "[llength $chosen] registers on [dict size $groups] clock nets take $count skew buffers"

  set count 0
  foreach cell $chosen {
    set pin [skew_pin $cell SI]
    if {[llength $pin] != 1} {
      continue
    }
    for {set stage 0} {$stage < 3 && [get_property $pin slack_min] < $::skew_hold_margin} {incr stage} {
      insert_buffer -buffer_cell $::skew_cell -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list [get_full_name $pin]] -buffer_name skew_hold_$count -net_name skew_hold_net_$count
      incr count
    }
    if {[get_property $pin slack_min] < $::skew_hold_margin} {
      utl::warn FLW 931 [format "%s: hold %.1f ps after three buffers" [get_full_name $pin] [get_property $pin slack_min]]
    }
  }
  utl::info FLW 932 "$count buffers on scan inputs"
}

source $::env(FLOW_DIR)/lib/eco_repair.tcl
