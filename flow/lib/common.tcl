# LIBRARIES

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_libraries {corner} {
  # The platform's cell libraries give timing groups on output pins.
  suppress_message STA 1212
  # Standard cells first: their units (ps, fF) are the ones the SDC is written in.
  foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $lib
  }
}

proc open_stage {odb corner} {
  open_stage_corners $odb [list $corner]
}

# Stages from the clock tree on repair hold at the fast corner too.
proc open_stage_corners {odb corners} {
  set_thread_count $::env(NUM_THREADS)
  define_corners {*}$corners
  foreach corner $corners {
    read_libraries $corner
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# UNITS AND GRIDS

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(([dbu $position] - $origin) / double($step))}]
  return [um [expr {$origin + $index * $step}]]
}

proc add_pin {name layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $bpin setPlacementStatus FIRM
}

# CONSTRAINTS

# A constraint that names nothing stops the run: OpenSTA only warns.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 101 "[llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the
# run. check_setup prints nothing on a clean design. Endpoints named in
# exempt (glob patterns) may stay unconstrained.
proc check_constraints {{exempt {}}} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set findings {}
  set section ""
  foreach line [split $log \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
      set section $what
      continue
    }
    set name [string trim $line]
    set allowed 0
    if {[string match "unconstrained endpoint*" $section]} {
      foreach pattern $exempt {
        if {[string match $pattern $name]} {
          set allowed 1
        }
      }
    }
    if {!$allowed} {
      lappend findings "$section: $name"
    }
  }
  if {[llength $findings] > 0} {
    utl::error FLW 102 "check_setup is not clean:\n[join $findings \n]"
  }
}

# SUPPLIES

proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 103 "[llength $open] supply pins are not on a supply net, first: [lrange $open 0 9]"
  }
  # check_power_grid stops the run itself on an open grid or instance.
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] {*}$args
    }
  }
}

# POWER GRID

# The partition's own drop along an M5 strap between two landings, with the
# strap's share of the block's current spread evenly along it, is at most
# drop_share of the supply when the pitch is at most pitch_max. The pitch
# must be a whole number of steps and within that bound. The drop is
# dv = (p * pitch / v) * r * landing^2 / 8, where p is the power density and
# r the strap's resistance per um.
proc check_strap_pitch {pitch density volts drop_share sheet_ohms width landing step} {
  set current_per_um [expr {$density / $volts}]
  set ohms_per_um [expr {$sheet_ohms / $width}]
  set pitch_max [expr {8 * $drop_share * $volts / ($current_per_um * $ohms_per_um * $landing ** 2)}]
  set drop [expr {$current_per_um * $pitch * $ohms_per_um * $landing ** 2 / 8}]
  puts [format "M5 strap pitch %.2f um (at most %.2f um): %.3f mV between landings %.2f um apart" \
    $pitch $pitch_max [expr {1000 * $drop}] $landing]
  if {$pitch > $pitch_max} {
    utl::error FLW 310 [format "M5 strap pitch %.2f um is over the %.2f um that the drop share allows" $pitch $pitch_max]
  }
  if {abs($pitch / $step - round($pitch / $step)) > 1e-6} {
    utl::error FLW 311 [format "M5 strap pitch %.2f um is not a whole number of %.2f um steps" $pitch $step]
  }
}

# MACROS

# A box lies inside a rectilinear outline when its corners do and no corner
# of the outline lies strictly inside the box.
proc inside_outline {outline box} {
  set corners [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
    [list [$box xMax] [$box yMax]] [list [$box xMin] [$box yMax]]]
  foreach corner $corners {
    if {![inside_polygon $outline {*}$corner]} {
      return 0
    }
  }
  foreach vertex $outline {
    lassign $vertex x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# Points on the outline count as inside.
proc inside_polygon {outline px py} {
  set inside 0
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x1 y1
    lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $px == $x1 && $py >= min($y1, $y2) && $py <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $py == $y1 && $px >= min($x1, $x2) && $px <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x1 > $px && $py >= min($y1, $y2) && $py < max($y1, $y2)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc check_macros {} {
  set block [ord::get_db_block]
  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [$point getX] [$point getY]]
  }
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set errors {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![inside_outline $outline $box]} {
      lappend errors "$name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend errors "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    utl::error FLW 105 "illegal macro placement:\n[join $errors \n]"
  }
  return [llength $macros]
}

# REPORTS

proc report_cells {file} {
  set block [ord::get_db_block]
  set all 0
  set logic 0
  set area 0
  set flops 0
  array set flavour {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    incr all
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {![regexp {^(BUF|HB|TIE)} $name]} {
      incr logic
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    regexp {_([A-Z]+)$} $name -> vt
    incr flavour($vt)
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / double($dbu * $dbu)}]
  set out [open $file w]
  puts $out [format "%-28s %d" "all cells" $all]
  puts $out [format "%-28s %d" "logic cells (no buf, tie)" $logic]
  puts $out [format "%-28s %d" "flops" $flops]
  puts $out [format "%-28s %.1f" "cell area (um2)" $area]
  foreach vt [lsort [array names flavour]] {
    puts $out [format "%-28s %d (%.1f%%)" "cells in $vt" $flavour($vt) [expr {100.0 * $flavour($vt) / $all}]]
  }
  close $out
  puts [exec cat $file]
}

proc report_timing_summary {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $out [format "%-12s %10s %12.1f %10d" $clock $wns $tns [llength $paths]]
  }
  puts $out [format "%-12s %10.1f %12.1f" "all groups" [worst_slack -max] [total_negative_slack -max]]
  close $out
  puts [exec cat $file]
}

proc report_worst_paths {file count args} {
  set out [open $file w]
  puts $out [format "%-10s %-60s %-60s" "slack" "startpoint" "endpoint"]
  set rows {}
  foreach path [find_timing_paths -sort_by_slack -group_path_count $count -endpoint_path_count 1 {*}$args] {
    lappend rows [list [get_property $path slack] $path]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    set path [lindex $row 1]
    puts $out [format "%-10.1f %-60s %-60s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

proc report_hold_summary {file} {
  set out [open $file w]
  puts $out [format "%-12s %10s %12s %10s" clock "WHS (ps)" "THS (ps)" failing]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set paths [find_timing_paths -path_delay min -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set ths 0.0
    foreach path $paths {
      set ths [expr {$ths + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay min -path_group $clock -sort_by_slack -group_path_count 1]
    set whs [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $out [format "%-12s %10s %12.1f %10d" $clock $whs $ths [llength $paths]]
  }
  puts $out [format "%-12s %10.1f %12.1f" "all groups" [worst_slack -min] [total_negative_slack -min]]
  close $out
  puts [exec cat $file]
}
