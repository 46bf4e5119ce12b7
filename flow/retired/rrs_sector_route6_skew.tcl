# USEFUL-SKEW ECO OF rrs_sector-route-6, kept outside the build.
# The partition's ECO hook of rrs_sector-route-6 (the RTL of commit
# 9724757). It runs as flow/rrs_sector/eco.tcl at commit 8db4b76, sourced
# by the ECO stage (flow/stages/eco.tcl) with route.odb open. It names the
# registers that it skews, which were read off that netlist's routed
# paths; the hook that replaced it chooses them from the routed timing of
# the database that it edits.
#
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
# The Farrow output sum into the derotator's y_i registers and the k2 sum
# into sum_q[34] and sum_q[35] are the longest paths of the routed
# partition (-24.9 and -19.2 ps at SS), while the paths out of those
# registers have over 60 ps to spare. Two BUFx2 in front of their clock
# pins take their capture edge about 38 ps later at SS. A scan input whose
# hold at FF then falls under the margin gets BUFx2 of its own, up to
# three.
set skew_registers {
  g_slot[0].u_slot.u_derotator.y_i[*]_reg
  g_slot[0].u_slot.u_derotator.sum_q[34]_reg
  g_slot[0].u_slot.u_derotator.sum_q[35]_reg
}
set skew_cell BUFx2_ASAP7_75t_L
set skew_depth 2
set skew_hold_margin 8

proc eco_edits {} {
  set cells [get_cells $::skew_registers]
  set groups [dict create]
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set count 0
  dict for {net pins} $groups {
    for {set stage 0} {$stage < $::skew_depth} {incr stage} {
      set driven [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
      insert_buffer -buffer_cell $::skew_cell -net $driven -load_pins $pins \
        -buffer_name skew_clock_$count -net_name skew_clock_net_$count
      incr count
    }
  }
  utl::info FLW 930 "[llength $cells] registers on [dict size $groups] clock nets take $count skew buffers"

  set count 0
  foreach cell $cells {
    set pin [get_pins -of_objects $cell -filter "name == SI"]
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
