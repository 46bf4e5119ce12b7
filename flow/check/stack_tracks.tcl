# Share of the M6 and M7 tracks over each partition that the top's supply
# shapes block somewhere along the partition: a track counts as blocked
# where a supply wire or a via's landing on that layer comes within one
# minimum spacing of its wire. The figure for the power grid's record; it
# judges nothing.
#
#   DB=build/massicot_rrs/floorplan.odb openroad -no_init -exit flow/check/stack_tracks.tcl
#
# M7 runs vertically (tracks across x), M6 horizontally (tracks across y),
# both at a 64 nm pitch with 32 nm wires and spacing.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(0.064 * $dbu)}]
set half_wire [expr {round(0.016 * $dbu)}]
set spacing [expr {round(0.032 * $dbu)}]

# Supply shapes on one layer, vias' landings included, as {x1 y1 x2 y2}.
proc supply_shapes {block layer_name} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
              lappend shapes [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

set found 0
foreach layer_name {M7 M6} {
  # Across: the coordinate that counts tracks; along: the other one.
  if {$layer_name eq "M7"} {
    set across {0 2}
    set along {1 3}
  } else {
    set across {1 3}
    set along {0 2}
  }
  set shapes [supply_shapes $block $layer_name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rrs_sector"} {
      continue
    }
    incr found
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set low [lindex $bounds [lindex $across 0]]
    set high [lindex $bounds [lindex $across 1]]
    set along_low [lindex $bounds [lindex $along 0]]
    set along_high [lindex $bounds [lindex $along 1]]
    set hit [dict create]
    foreach shape $shapes {
      if {[lindex $shape [lindex $along 1]] < $along_low || [lindex $shape [lindex $along 0]] > $along_high} {
        continue
      }
      set first [expr {int(ceil(double([lindex $shape [lindex $across 0]] - $spacing - $half_wire) / $pitch))}]
      set last [expr {int(floor(double([lindex $shape [lindex $across 1]] + $spacing + $half_wire) / $pitch))}]
      for {set track $first} {$track <= $last} {incr track} {
        dict set hit $track 1
      }
    }
    set blocked 0
    set total 0
    for {set track [expr {int(ceil(double($low) / $pitch))}]} {$track * $pitch <= $high} {incr track} {
      incr total
      if {[dict exists $hit $track]} {
        incr blocked
      }
    }
    puts [format "%s over %s: %d of %d tracks blocked (%.1f%%)" $layer_name [$inst getName] $blocked $total \
      [expr {100.0 * $blocked / $total}]]
  }
}
if {$found == 0} {
  error "no rrs_sector instance in $::env(DB)"
}
