# SETTINGS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set report_name $report_dir/timing_${mode}_$corner
set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
# Taps, fillers and decaps have a LEF view only and no signal pins.
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set failures {}
set start [clock seconds]

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc step {text} {
  puts [format "%4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# The output of a script, run in the caller's scope. OpenSTA's own
# with_output_to_variable swallows errors, so it is not used here.
proc logged {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set log [sta::redirect_string_end]
  if {$code} {
    puts $log
    return -options $options $result
  }
  return $log
}

# Warnings in a captured log, less those that match one of the patterns.
proc warnings {log {allowed {}}} {
  set found {}
  foreach line [split $log \n] {
    if {![string match "Warning*" $line]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      lappend found $line
    }
  }
  return $found
}

proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

proc fail_on_warnings {what lines} {
  if {[llength $lines]} {
    fail "[llength $lines] warnings while reading $what:\n    [join [lrange $lines 0 19] "\n    "]"
  }
}

# INPUTS
set sdc_file $::env(FLAT_SDC_DIR)/massicot_rrs.$mode.sdc
set top_spef $::env(FLAT_TOP_SPEF_DIR)/$corner.spef
set sector_spef $::env(FLAT_SECTOR_SPEF_DIR)/$corner.spef
set liberty_files [concat $::env(LIBS_$corner) $::env(RAM_LIB)]
set inputs [concat $liberty_files [list $::env(FLAT_SECTOR_NETLIST) $::env(FLAT_TOP_NETLIST) $sdc_file]]
if {!$no_spef} {
  lappend inputs $top_spef $sector_spef
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "Error: missing inputs:\n  [join $missing "\n  "]"
  exit 1
}

# LIBRARIES
# The platform's cell libraries give timing groups on output pins.
suppress_msg 1212
define_corners $corner
foreach file $liberty_files {
  read_liberty $file
}
step "read [llength $liberty_files] Liberty files"

# NETLISTS
read_verilog $::env(FLAT_SECTOR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set link_log [logged { link_design massicot_rrs }]
set physical_patterns {}
foreach pattern $physical_cells {
  lappend physical_patterns "module [string map {* \\S*} $pattern] not found"
}
fail_on_warnings "the netlists" [warnings $link_log $physical_patterns]

set leaf_count 0
set physical_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    continue
  }
  incr leaf_count
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set cell_name [get_property $instance ref_name]
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $cell_name]} {
      set physical 1
    }
  }
  if {$physical} {
    incr physical_count
  } else {
    lappend unlinked "[get_full_name $instance] ($cell_name)"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell:\n    [join [lrange $unlinked 0 19] "\n    "]"
}
foreach sector $sectors {
  set instance [get_cells -quiet $sector]
  if {$instance eq "" || [$instance is_leaf] || [get_property $instance ref_name] ne "rrs_sector"} {
    fail "$sector is not linked to the partition netlist"
  }
}
step "linked massicot_rrs: $leaf_count leaf instances, $physical_count of them physical only"

# PARASITICS
# The partition's SPEF is read once for each copy, under the copy's path.
if {$no_spef} {
  fail "NO_SPEF=1: no parasitics were read, so these figures are no sign-off result"
} else {
  set spef_log [logged {
    read_spef $top_spef
    foreach sector $sectors {
      read_spef -path $sector $sector_spef
    }
  }]
  fail_on_warnings "the SPEF files" [warnings $spef_log]
  set annotation_log [logged { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial]} {
    fail "report_parasitic_annotation gave no driver counts:\n$annotation_log"
  }
  # A driver with no load (a spare input port) may be left out of the SPEF.
  set unannotated_drivers {}
  set unloaded 0
  foreach line [split $annotation_log \n] {
    if {[regexp {^Found} $line] || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [load_count $pin] == 0} {
      incr unloaded
    } else {
      lappend unannotated_drivers $name
    }
  }
  if {[llength $unannotated_drivers]} {
    set count [llength $unannotated_drivers]
    fail "$count loaded drivers lack parasitics:\n    [join [lrange $unannotated_drivers 0 19] "\n    "]"
  }
  step "read parasitics: top $top_spef, partition $sector_spef"
}

# CONSTRAINTS
# With clock_tree_built set, the SDC propagates every clock before it
# places the port budgets at the registers' mean clock arrival.
if {$ideal_clocks} {
  fail "IDEAL_CLOCKS=1: clocks are ideal, so these figures are no sign-off result"
} else {
  set ::clock_tree_built 1
}
set ::env(SDC_PURPOSE) signoff
set sdc_log [logged { read_sdc $sdc_file }]
fail_on_warnings $sdc_file [warnings $sdc_log]
step "read $sdc_file"

# The partitions' own crossings are bounded by the partition's constraints,
# which the top's do not repeat, since the top sees only the partition's
# timing model. Flat, they are applied to each copy.
set crossing_file $::env(FLOW_DIR)/check/flat_crossings.sdc
set sdc_log [logged { read_sdc $crossing_file }]
fail_on_warnings $crossing_file [warnings $sdc_log]
step "read $crossing_file"

# clock_tree.tcl loads the design with the steps above and stops here.
if {[info exists load_only]} {
  return
}

# SLACK
set results {}
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  dict set results $check [list $wns $tns $violations]
  if {![string is double -strict $wns] || abs($wns) > 1e9} {
    fail "$check: no constrained path"
  } elseif {$wns < 0} {
    fail [format "%s WNS %.1f ps, TNS %.1f ps, %d endpoints" $check $wns $tns $violations]
  }
}
step "timed"

# PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_name.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_name.paths
set setup_ends [logged { report_checks -path_delay max -group_path_count 10 -format end -digits 1 }]
set hold_ends [logged { report_checks -path_delay min -group_path_count 10 -format end -digits 1 }]
set setup_log [logged { check_setup -verbose }]
step "wrote $report_name.paths"

# REPORT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set out [open $report_name.rpt w]
puts $out "Flat timing of massicot_rrs, mode $mode, corner $corner"
puts $out "Generated by flow/check/flat_timing.tcl\n"
puts $out "Top netlist        $::env(FLAT_TOP_NETLIST)"
puts $out "Partition netlist  $::env(FLAT_SECTOR_NETLIST) ([join $sectors {, }])"
if {$no_spef} {
  puts $out "Parasitics         none (NO_SPEF=1)"
} else {
  puts $out "Top SPEF           $top_spef"
  puts $out "Partition SPEF     $sector_spef, once for each copy"
  puts $out "Unannotated        [llength $unannotated_drivers] loaded drivers, $unloaded without load"
}
puts $out "Constraints        $sdc_file (SDC_PURPOSE=signoff)"
puts $out "Clocks             [expr {$ideal_clocks ? {ideal (IDEAL_CLOCKS=1)} : {propagated}}]"
puts $out "Leaf instances     $leaf_count ($physical_count physical only)\n"
puts $out [format "%-6s %12s %14s %12s" Check "WNS (ps)" "TNS (ps)" Violations]
dict for {check values} $results {
  lassign $values wns tns violations
  puts $out [format "%-6s %12.1f %14.1f %12d" $check $wns $tns $violations]
}
puts $out "\nWORST SETUP ENDPOINTS\n[string trim $setup_ends]\n"
puts $out "WORST HOLD ENDPOINTS\n[string trim $hold_ends]\n"
if {[string trim $setup_log] ne ""} {
  puts $out "CHECK_SETUP (first 10 of each)"
  foreach line [split [string trim $setup_log] \n] {
    if {[string match Warning* $line]} {
      set shown 0
      puts $out $line
    } elseif {[incr shown] <= 10} {
      puts $out $line
    }
  }
  puts $out ""
}
if {[llength $failures]} {
  puts $out "FAILURES"
  foreach text $failures {
    puts $out "  $text"
  }
  puts $out ""
}
puts $out "Run time [expr {[clock seconds] - $start}] s"
puts $out "FLAT TIMING $verdict $mode $corner"
close $out
puts "FLAT TIMING $verdict $mode $corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
