# SETTINGS
source $::env(FLOW_DIR)/massicot_rrs/setup.tcl
set utilization_max 75.0
set failures {}

proc open_level {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# PARTITION UTILIZATION
# Placed standard cells over the core, taps and ties included. Fillers and
# decaps are left out, so the figure holds after filling too.
set partition [open_level $::env(PARTITION_ODB)]
set core [$partition getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set cell_area 0.0
set unplaced 0
foreach inst [$partition getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
if {$core_area <= 0 || $cell_area <= 0} {
  lappend failures "the partition has no core or no cells"
} else {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "partition utilization %.1f%% (%.1f um2 of cells in a %.2f x %.2f um core, start %.0f%%)" \
    $utilization [expr {$cell_area / pow([$partition getDbUnitsPerMicron], 2)}] \
    [um $partition [$core dx]] [um $partition [$core dy]] [expr {100 * $sector::utilization}]]
  if {$utilization > $utilization_max} {
    lappend failures [format "partition utilization %.1f%% exceeds %.0f%%" $utilization $utilization_max]
  }
}
if {$unplaced > 0} {
  lappend failures "$unplaced partition cells are not placed"
}

# TOP CHANNELS
# The die is an L of two arms that meet in the corner square. Each arm is a
# column (north) or row (east) of partitions, and the strips of the arm that
# the partitions leave free are the channels: beside the partitions, between
# them and toward the corner square and the die edge. The corner square
# itself holds the top's logic and the ring macros and is no channel.
set top [open_level $::env(TOP_ODB)]
set die [$top getDieArea]
set partitions [dict create]
foreach name [concat $north_arm $east_arm] {
  set inst [$top findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_cell} {
    lappend failures "no partition $name at the top"
    continue
  }
  if {![$inst isPlaced]} {
    lappend failures "$name is not placed"
    continue
  }
  dict set partitions $name [$inst getBBox]
}

proc top_cells_in {block x0 y0 x1 y1} {
  set count 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]
        && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr count
    }
  }
  return $count
}

set channels {}
if {[dict size $partitions] == [llength [concat $north_arm $east_arm]]} {
  # The notch starts right of the north arm's partitions and above the east
  # arm's, so those edges bound the arms.
  set north_right [tcl::mathfunc::max {*}[lmap name $north_arm {[dict get $partitions $name] xMax}]]
  set east_top [tcl::mathfunc::max {*}[lmap name $east_arm {[dict get $partitions $name] yMax}]]

  # North arm, across: die west edge to each partition.
  foreach name $north_arm {
    set box [dict get $partitions $name]
    lappend channels [list "$name west" [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  # North arm, along: corner square, partitions by height, die north edge.
  set edges [list $east_top]
  foreach name [lsort -command {apply {{a b} {
      expr {[[dict get $::partitions $a] yMin] - [[dict get $::partitions $b] yMin]}}}} $north_arm] {
    set box [dict get $partitions $name]
    lappend edges [$box yMin] [$box yMax] $name
  }
  set below "corner square"
  set low $east_top
  foreach {bottom upper name} [lrange $edges 1 end] {
    lappend channels [list "$below to $name" [$die xMin] $low $north_right $bottom]
    set below $name
    set low $upper
  }
  lappend channels [list "$below to die north edge" [$die xMin] $low $north_right [$die yMax]]

  # East arm, across: die south edge to each partition.
  foreach name $east_arm {
    set box [dict get $partitions $name]
    lappend channels [list "$name south" [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  }
  # East arm, along: corner square, partitions by distance, die east edge.
  set edges {}
  foreach name [lsort -command {apply {{a b} {
      expr {[[dict get $::partitions $a] xMin] - [[dict get $::partitions $b] xMin]}}}} $east_arm] {
    set box [dict get $partitions $name]
    lappend edges [$box xMin] [$box xMax] $name
  }
  set behind "corner square"
  set low $north_right
  foreach {left right name} $edges {
    lappend channels [list "$behind to $name" $low [$die yMin] $left $east_top]
    set behind $name
    set low $right
  }
  lappend channels [list "$behind to die east edge" $low [$die yMin] [$die xMax] $east_top]
}

# Strips of no width are abutments, not channels. The width is the strip's
# narrow side.
set widest 0.0
foreach channel $channels {
  lassign $channel label x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  if {$width < 0} {
    lappend failures "$label: the partitions overlap their neighbour or leave the die"
    continue
  }
  if {$width == 0} {
    continue
  }
  set width_um [um $top $width]
  set widest [expr {max($widest, $width_um)}]
  puts [format "channel %-34s %6.2f um, %5d top cells" $label $width_um [top_cells_in $top $x0 $y0 $x1 $y1]]
  if {$width_um > $channel_max} {
    lappend failures [format "channel %s is %.2f um wide, limit %.1f um" $label $width_um $channel_max]
  }
}
if {$widest == 0.0} {
  lappend failures "no channel found at the top"
}

# VERDICT
foreach text $failures {
  puts "FAIL: $text"
}
if {[llength $failures] > 0} {
  puts "FLOORPLAN FIGURES FAIL"
  exit 1
}
puts [format "FLOORPLAN FIGURES PASS (widest channel %.2f um)" $widest]
