# SETTINGS
set slvt_limit 32.0
set failures {}

proc open_level {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Standard cells by flavour. Fillers, decaps and taps are left out, since
# they are placed by rule and not chosen for timing.
proc count_flavours {block} {
  set counts [dict create L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      error "cell [$master getName] of [$inst getName] has no flavour suffix"
    }
    dict incr counts $flavour
  }
  return $counts
}

proc share {counts flavour} {
  set all 0
  foreach value [dict values $counts] {
    incr all $value
  }
  if {$all == 0} {
    error "no standard cells"
  }
  return [expr {100.0 * [dict get $counts $flavour] / $all}]
}

proc describe {counts} {
  set parts {}
  foreach flavour [lsort [dict keys $counts]] {
    lappend parts "$flavour [dict get $counts $flavour]"
  }
  return [join $parts ", "]
}

# LEVELS
set partition_block [open_level $::env(PARTITION_ODB)]
set top_block [open_level $::env(TOP_ODB)]
set partition_counts [count_flavours $partition_block]
set top_counts [count_flavours $top_block]

set partition_cell rrs_sector
set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    incr copies
  }
}
if {$copies == 0} {
  lappend failures "no $partition_cell instance at the top"
}

set combined $top_counts
dict for {flavour count} $partition_counts {
  dict incr combined $flavour [expr {$copies * $count}]
}

# VERDICT
foreach {level counts} [list rrs_sector $partition_counts massicot_rrs $top_counts "combined ($copies partitions)" $combined] {
  set slvt [share $counts SL]
  puts [format "%-26s SLVT %5.1f%%  (%s)" $level $slvt [describe $counts]]
  if {$slvt >= $slvt_limit && ![string match combined* $level]} {
    lappend failures [format "%s has %.1f%% SLVT cells, limit %.0f%%" $level $slvt $slvt_limit]
  }
}
foreach text $failures {
  puts "FAIL: $text"
}
if {[llength $failures] > 0} {
  puts "VT MIX FAIL"
  exit 1
}
puts "VT MIX PASS"
