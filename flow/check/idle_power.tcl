# SETTINGS
set ratio_limit 0.15
set ram_cell fakeregfile_128x64
set partitions {u_sector0 u_sector1 u_sector2 u_sector3}
set report_dir $::env(REPORT_DIR)
set failures {}

proc elapsed {label} {
  puts [format "%-28s %6.1f s" $label [expr {([clock milliseconds] - $::started) / 1000.0}]]
}
set started [clock milliseconds]

# LIBRARIES AND NETLISTS
# The partition's netlist is read before the top's and no partition view is
# loaded, so every u_sector instance links to its cells.
suppress_msg 1212
foreach lib [concat $::env(LIBS_TT) $::env(RAM_LIB)] {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design massicot_rrs
foreach name $partitions {
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} {
    lappend failures "$name is not linked to the partition netlist"
  }
}
set rams [get_cells -hierarchical -filter "ref_name == $ram_cell"]
if {[llength $rams] != 4} {
  lappend failures "[llength $rams] instances of $ram_cell, not 4"
}
elapsed "netlists linked"

# CONSTRAINTS
# The signoff purpose holds scan_en and test_mode low, so the clock gates
# follow their enables.
set ::env(SDC_PURPOSE) signoff
read_sdc $::env(FUNC_SDC)

# PARASITICS
# Each level has its own SPEF, and the partition's is read once per copy.
read_spef $::env(TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(PARTITION_SPEF)
}
puts "parasitics: $::env(PARASITICS)"
elapsed "parasitics read"

# POWER PER SCENARIO
proc group_total {text group} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "no $group row in the power report"
  }
  return $total
}

# Total power of each instance named in a report_power -instances report.
proc instance_totals {file} {
  set totals {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage power name]
        && [string is double -strict $power]} {
      dict set totals $name $power
    }
  }
  close $handle
  return $totals
}

proc scenario_power {scenario saif} {
  global report_dir rams partitions failures
  read_saif -scope TOP/massicot_rrs_tb/dut $saif
  report_activity_annotation > $report_dir/$scenario.annotation.txt
  set annotation [read [set handle [open $report_dir/$scenario.annotation.txt]]]
  close $handle
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
    lappend failures "$scenario: no pin activity annotated from $saif"
    set annotated 0
  }
  report_power -digits 6 > $report_dir/$scenario.power.txt
  report_power -digits 6 -instances $rams > $report_dir/$scenario.rams.txt
  report_power -digits 6 -instances [get_cells $partitions] > $report_dir/$scenario.partitions.txt
  set design [read [set handle [open $report_dir/$scenario.power.txt]]]
  close $handle
  set total [group_total $design Total]
  set macro [group_total $design Macro]

  # Ring macros from their own rows, which must account for the macro group.
  set ram_total 0.0
  dict for {name power} [instance_totals $report_dir/$scenario.rams.txt] {
    set ram_total [expr {$ram_total + $power}]
  }
  if {abs($ram_total - $macro) > 0.01 * $macro + 1e-9} {
    lappend failures [format "%s: ring macros give %.3g W, the macro group %.3g W" $scenario $ram_total $macro]
  }
  set cells [expr {$total - $ram_total}]
  puts [format "%-5s standard cells %8.3f mW, ring macros %6.3f mW, %d pins annotated" \
    $scenario [expr {1e3 * $cells}] [expr {1e3 * $ram_total}] $annotated]

  # Each partition holds standard cells only, and the top's own cells are
  # what the partitions leave of the total.
  set result [dict create cells $cells rams $ram_total]
  set top $cells
  set by_partition [instance_totals $report_dir/$scenario.partitions.txt]
  foreach name $partitions {
    if {![dict exists $by_partition $name]} {
      lappend failures "$scenario: no row for $name in $report_dir/$scenario.partitions.txt"
      dict set result $name 0.0
      continue
    }
    dict set result $name [dict get $by_partition $name]
    set top [expr {$top - [dict get $by_partition $name]}]
  }
  dict set result top $top
  return $result
}

# Both files annotate the same pins, so the second replaces the first.
set load [scenario_power load $::env(LOAD_SAIF)]
elapsed "full load reported"
set idle [scenario_power idle $::env(IDLE_SAIF)]
elapsed "idle reported"
set load_power [dict get $load cells]
set idle_power [dict get $idle cells]

# POWER BY LEVEL
set levels [list top {top cells}]
foreach name $partitions {
  lappend levels $name $name
}
lappend levels cells {standard cells} rams {ring macros}
set table [format "%-16s %12s %12s %8s" Level "Load (mW)" "Idle (mW)" Ratio]
foreach {key label} $levels {
  set at_load [dict get $load $key]
  set at_idle [dict get $idle $key]
  set share [expr {$at_load > 0 ? [format "%.1f%%" [expr {100 * $at_idle / $at_load}]] : "-"}]
  append table \n [format "%-16s %12.3f %12.3f %8s" $label [expr {1e3 * $at_load}] [expr {1e3 * $at_idle}] $share]
}
puts $table

# VERDICT
if {$load_power <= 0} {
  lappend failures "no standard-cell power at full load"
  set ratio 1.0
} else {
  set ratio [expr {$idle_power / $load_power}]
}
foreach text $failures {
  puts "FAIL: $text"
}
set figures [format "idle %.3f mW, full load %.3f mW, ratio %.1f%% (limit %.0f%%)" \
  [expr {1e3 * $idle_power}] [expr {1e3 * $load_power}] [expr {100 * $ratio}] [expr {100 * $ratio_limit}]]
set verdict [expr {[llength $failures] > 0 || $ratio >= $ratio_limit ? "FAIL" : "PASS"}]

set out [open $report_dir/idle_power.rpt w]
puts $out "Standard-cell power of massicot_rrs at TT, links idle against full load"
puts $out "Generated by flow/check/idle_power.tcl\n"
puts $out "Top netlist        $::env(TOP_NETLIST)"
puts $out "Partition netlist  $::env(PARTITION_NETLIST) ([join $partitions {, }])"
puts $out "Parasitics         $::env(PARASITICS)"
puts $out "Activity           $::env(LOAD_SAIF), $::env(IDLE_SAIF)\n"
puts $out $table\n
foreach text $failures {
  puts $out "FAIL: $text"
}
puts $out "IDLE POWER $verdict: $figures"
close $out

puts "IDLE POWER $verdict: $figures"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
