# TRANSITION LIMITS
# The SDC's set_max_transition calls are recorded as it is read, so that its
# clock-path limits can be applied to every pin of the tree.
set transition_limits {}

proc record_transition {command operation} {
  set value ""
  set objects {}
  set flags {}
  foreach word [lrange $command 1 end] {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } elseif {$value eq ""} {
      set value $word
    } else {
      set objects $word
    }
  }
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  lappend ::transition_limits [list $value $objects]
}
trace add execution set_max_transition enter record_transition

# LOAD
# The design, parasitics and func constraints are read as for flat timing.
set load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set report_name $report_dir/clock_tree_$corner
set regions [concat $sectors top ram pair0 pair1]

proc region_of {name} {
  foreach sector $::sectors {
    if {[string match $sector/* $name]} {
      return $sector
    }
  }
  return top
}

# SINKS
# Flop clock pins and the ring macros' clock pins. Clock gates are part of
# the tree, not its sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell_name [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell_name] || $cell_name eq "fakeregfile_128x64"} {
    continue
  }
  dict set sinks $pin [region_of [get_full_name $pin]]
}
set ram_count 0
foreach ram [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *] {
  incr ram_count
  foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set sinks $pin ram
    }
  }
}
if {$ram_count != 4} {
  fail "found $ram_count ring macros instead of 4"
}
step "[dict size $sinks] clock sinks, $ram_count ring macros"

# RING PAIRS
# A ring macro belongs to the pair whose gate drives its clock buffer.
proc driving_gate {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set instance [get_cells -of_objects $driver]
    set cell_name [get_property $instance ref_name]
    if {[string match ICG* $cell_name]} {
      return [get_full_name $instance]
    }
    if {![string match BUF* $cell_name] && ![string match INV* $cell_name]} {
      return ""
    }
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
  return ""
}

set ram_pairs {}
dict for {pin region} $sinks {
  if {$region ne "ram"} {
    continue
  }
  set gate [driving_gate $pin]
  if {![regexp {gen_pair_gate\\?\[([0-9]+)\\?\]} $gate -> pair]} {
    fail "ring macro pin [get_full_name $pin] is not below a ring pair's gate (found [expr {$gate eq {} ? {none} : $gate}])"
    continue
  }
  dict set ram_pairs $pin pair$pair
}
step "[dict size $ram_pairs] ring macro clock pins in [join [lsort -unique [dict values $ram_pairs]] {, }]"

proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# The late latency in ps of each clock that reaches the pin, at the edge given.
proc late_latencies {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# INSERTION DELAY
# The path iterators below read arrivals as they stand, so timing is
# brought up to date first.
worst_slack -max
set unclocked {}
dict for {pin region} $sinks {
  set edge [active_edge $pin]
  set found {}
  if {$edge ne ""} {
    set found [late_latencies $pin $edge]
  }
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock latency} $found {
    lappend latencies($clock,$region) [list $latency [get_full_name $pin]]
    lappend latencies($clock,block) [list $latency [get_full_name $pin]]
    if {[dict exists $ram_pairs $pin]} {
      lappend latencies($clock,[dict get $ram_pairs $pin]) [list $latency [get_full_name $pin]]
    }
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock sinks see no clock edge:\n    [join [lrange $unclocked 0 19] "\n    "]"
}
step "latency at every sink"

# SLEW
# Every pin from the clock ports through buffers, inverters and clock gates
# to the sinks.
set slews {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue [$clock sources]
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set slew [get_property $pin slew_max]
    set region [region_of [get_full_name $pin]]
    if {[dict exists $sinks $pin]} {
      set region [dict get $sinks $pin]
    }
    set places [list $region block]
    if {[dict exists $ram_pairs $pin]} {
      lappend places [dict get $ram_pairs $pin]
    }
    foreach place $places {
      if {![dict exists $slews $clock_name $place] || $slew > [lindex [dict get $slews $clock_name $place] 0]} {
        dict set slews $clock_name $place [list $slew [get_full_name $pin]]
      }
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set next [$edge to_pin]
        if {[$edge role] in {wire combinational} && ![dict exists $seen $next] && [sta::is_clock $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
      $edges finish
    }
  }
}
step "slew along every clock tree"

# The tightest limit the SDC sets for each clock's tree, if any.
set slew_limits {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach entry $transition_limits {
    lassign $entry value objects
    foreach object $objects {
      if {$object eq $clock || $object eq [current_design]} {
        if {![dict exists $slew_limits $clock_name] || $value < [dict get $slew_limits $clock_name]} {
          dict set slew_limits $clock_name $value
        }
      }
    }
  }
}

# TARGETS
# Clock, insertion limit, skew limit within a partition and across the block (ps).
set targets {
  core_clk 590 80 100
  lnk_clk* 350 80 80
}

proc target {clock} {
  foreach {pattern insertion partition_skew block_skew} $::targets {
    if {[string match $pattern $clock]} {
      return [list $insertion $partition_skew $block_skew]
    }
  }
  return {}
}

# Every targeted clock must reach the regions it drives.
foreach n {0 1 2 3} {
  foreach clock [list core_clk lnk_clk$n] {
    if {![info exists latencies($clock,u_sector$n)]} {
      fail "$clock reaches no sink in u_sector$n"
    }
  }
}
foreach region {top ram pair0 pair1} {
  if {![info exists latencies(core_clk,$region)]} {
    fail "core_clk reaches no sink in region $region"
  }
}

# TABLE
set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [target $clock] insertion_limit partition_skew block_skew
  foreach region [concat $regions block] {
    if {![info exists latencies($clock,$region)]} {
      continue
    }
    set values [lsort -real -index 0 $latencies($clock,$region)]
    lassign [lindex $values 0] low low_pin
    lassign [lindex $values end] high high_pin
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + [lindex $value 0]}]
    }
    set mean [expr {$sum / [llength $values]}]
    set skew [expr {$high - $low}]
    set skew_limit ""
    if {$region eq "block"} {
      set skew_limit $block_skew
    } elseif {[string match u_sector* $region]} {
      set skew_limit $partition_skew
    }
    set result pass
    if {$insertion_limit ne "" && $high >= $insertion_limit} {
      fail [format "%s %s: insertion %.1f ps at %s, limit %s ps" $clock $region $high $high_pin $insertion_limit]
      set result FAIL
    }
    if {$skew_limit ne "" && $skew >= $skew_limit} {
      fail [format "%s %s: skew %.1f ps (%s to %s), limit %s ps" $clock $region $skew $low_pin $high_pin $skew_limit]
      set result FAIL
    }
    if {$insertion_limit eq "" && $skew_limit eq ""} {
      set result info
    }
    set slew ""
    if {[dict exists $slews $clock $region]} {
      lassign [dict get $slews $clock $region] slew slew_pin
      if {[dict exists $slew_limits $clock] && $slew > [dict get $slew_limits $clock]} {
        fail [format "%s %s: slew %.1f ps at %s, SDC limit %s ps" $clock $region $slew $slew_pin [dict get $slew_limits $clock]]
        set result FAIL
      }
      set slew [format %.1f $slew]
    }
    lappend rows [format "%-10s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %9s %6s" $region $clock $corner \
      [llength $values] $low $high $mean $skew $slew $result]
  }
}

# TRUNK
# Latency from the core_clk port to each regional gate's clock pin and to
# each partition's core_clk pin, for information only. A hierarchical pin
# has no timing node in the flat netlist, so a partition's pin is timed at
# its one load inside, the partition's root buffer, and the spine's end
# (the output that drives the pin) is given beside it.
proc trunk_row {region point pin} {
  set found [late_latencies $pin rise]
  if {![dict exists $found core_clk]} {
    fail "core_clk does not reach [get_full_name $pin]"
    return
  }
  lappend ::trunk_rows [format "%-10s %-5s %-6s %8.1f %9.1f  %s" $region $point $::corner \
    [dict get $found core_clk] [get_property $pin slew_max] [get_full_name $pin]]
}

set trunk_rows {}
set gate_clocks {}
foreach instance [get_cells * -filter "ref_name =~ ICG*"] {
  if {![regexp {gen_(sector|pair)_gate\\?\[([0-9]+)\\?\]} [get_full_name $instance] -> kind index]} {
    continue
  }
  set region [expr {$kind eq "sector" ? "u_sector$index" : "pair$index"}]
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set gate_clocks $region $pin
    }
  }
}
foreach region [concat $sectors pair0 pair1] {
  if {![dict exists $gate_clocks $region]} {
    fail "no regional gate clock pin found for $region"
    continue
  }
  trunk_row $region gate [dict get $gate_clocks $region]
}
foreach sector $sectors {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $sector/core_clk]] \
    -filter "direction == output"]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $sector/core_clk] -filter "direction == input"] {
    if {[$pin is_leaf]} {
      lappend loads $pin
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    fail "$sector/core_clk has [llength $drivers] drivers at the top and [llength $loads] loads inside instead of 1 each"
    continue
  }
  trunk_row $sector spine [lindex $drivers 0]
  trunk_row $sector pin [lindex $loads 0]
}
step "trunk latency at [llength $trunk_rows] points"

# REPORT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set out [open $report_name.rows w]
puts $out [join $rows \n]
close $out
set out [open $report_name.trunk w]
puts $out [join $trunk_rows \n]
close $out
set out [open $report_name.rpt w]
puts $out "Clock tree of massicot_rrs, corner $corner"
puts $out "Generated by flow/check/clock_tree.tcl\n"
puts $out "Top netlist        $::env(FLAT_TOP_NETLIST)"
puts $out "Partition netlist  $::env(FLAT_SECTOR_NETLIST) ([join $sectors {, }])"
puts $out "Parasitics         [expr {$no_spef ? {none (NO_SPEF=1)} : "$top_spef, $sector_spef"}]"
puts $out "Constraints        $sdc_file (SDC_PURPOSE=signoff)\n"
puts $out "Late clock arrival at each sink's active edge, in ps. Skew is the spread of that arrival."
foreach {pattern insertion partition_skew block_skew} $targets {
  puts $out "Targets of $pattern: insertion under $insertion, skew under $partition_skew in a partition and $block_skew across the block"
}
if {[dict size $slew_limits]} {
  dict for {clock limit} $slew_limits {
    puts $out "SDC transition limit on the tree of $clock: $limit ps"
  }
} else {
  puts $out "The SDC sets no transition limit on clock paths, so slew is given for information."
}
puts $out ""
puts $out [format "%-10s %-9s %-6s %6s %8s %8s %8s %8s %9s %6s" Region Clock Corner Sinks Min Max Mean Skew "Slew max" Result]
puts $out [join $rows \n]
puts $out ""
puts $out "Trunk latency from the core_clk port, in ps, not judged. A partition's pin is timed at its root buffer,"
puts $out "and its spine's end at the output that drives the pin."
puts $out [format "%-10s %-5s %-6s %8s %9s  %s" Region Point Corner Latency Slew Pin]
puts $out [join $trunk_rows \n]
puts $out ""
if {[llength $failures]} {
  puts $out "FAILURES"
  foreach text $failures {
    puts $out "  $text"
  }
  puts $out ""
}
puts $out "Run time [expr {[clock seconds] - $start}] s"
puts $out "CLOCK TREE $verdict $corner"
close $out
puts "CLOCK TREE $verdict $corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
