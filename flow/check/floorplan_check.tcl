# SETTINGS
set block_name $::env(BLOCK)
source $::env(FLOW_DIR)/$block_name/setup.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set remarks {}

proc fail {text} {
  lappend ::failures $text
}

proc remark {text} {
  lappend ::remarks $text
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# The signal layer limit is the level's own, from its locked limits.
set limits_file [open signoff/$block_name.limits.toml]
if {![regexp {top_layer\s*=\s*"(M[0-9]+)"} [read $limits_file] -> top_layer]} {
  error "signoff/$block_name.limits.toml gives no top_layer"
}
close $limits_file
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set instances [$block getInsts]
set macros {}
foreach inst $instances {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
# The partition is sized for the flow's utilization of its scan netlist.
# Rounding the core's side up to whole steps takes up to 2 points off, and
# taps, ties and port buffers add 2 to 4 by global placement, so the band
# runs from 4 points below to 5 points above it (54 to 63% for 58%).
if {$block_name eq "rrs_sector"} {
  set cell_area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set used_pct [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  set band_low [expr {100.0 * $utilization - 4}]
  set band_high [expr {100.0 * $utilization + 5}]
  if {$used_pct < $band_low || $used_pct > $band_high} {
    fail [format "utilization %.1f%% lies outside %.0f to %.0f%%" $used_pct $band_low $band_high]
  } else {
    remark [format "utilization %.1f%% (band %.0f to %.0f%%)" $used_pct $band_low $band_high]
  }
}

# PIN SIDES
# The partition has every pin on its west edge. At the top, the corner
# square's pins and the north arm's sectors face west, and the east arm's
# sectors face south, in the channel mouths west of their partitions.
proc pin_edge {box} {
  set edges {}
  if {[$box xMin] == [$::die xMin]} { lappend edges west }
  if {[$box xMax] == [$::die xMax]} { lappend edges east }
  if {[$box yMin] == [$::die yMin]} { lappend edges south }
  if {[$box yMax] == [$::die yMax]} { lappend edges north }
  return $edges
}

if {$block_name eq "rrs_sector"} {
  set pin_rules [list * west [list $pin_layer]]
} else {
  set pin_rules {}
  foreach pattern $corner_pins {
    lappend pin_rules $pattern west [list $west_layer]
  }
  foreach {arm edge layers} [list $north_arm west [list $west_layer] $east_arm south $south_layers] {
    foreach instance_name $arm {
      regexp {([0-9]+)$} $instance_name -> sector
      foreach pattern [list lnk_clk$sector lnk_rst_n$sector lnk${sector}_* res${sector}_*] {
        lappend pin_rules $pattern $edge $layers
      }
    }
  }
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach {pattern edge layers} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no planned edge"
    continue
  }
  lassign $rule edge layers
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set layer [[$box getTechLayer] getName]
      if {$edge ni [pin_edge $box]} {
        fail "pin $name at ([um [$box xMin]], [um [$box yMin]]) is not on the $edge edge"
      }
      if {$layer ni $layers} {
        fail "pin $name is on $layer, not on [join $layers { or }]"
      }
    }
  }
  if {$boxes == 0} {
    fail "pin $name is not placed"
  }
  incr pin_count
}
remark "$pin_count pins checked"

# MACROS
# Partitions and ring macros stand at R0 or MX, as placed by the top's
# floorplan, on the site and row grid. Ring macros keep their halo clear.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set orients {R0 MX}
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set halo 0.0
  if {[info exists ram_cell] && $master_name eq $ram_cell} {
    set halo $ram_halo
  }
  if {$orient ni $orients} {
    fail "$name stands at $orient, not [join $orients { or }]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site and row grid"
  }

  # No standard cell lies inside the macro or its halo.
  set reach [expr {round($halo * $dbu)}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach other $instances {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    if {[overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
      fail "[$other getName] lies inside the keep-out of $name"
      break
    }
  }
}
remark "[llength $macros] macros checked"

# NOTCH
# The top's die is an L: the corner above the east arm and right of the
# north arm holds no cell, under a hard placement blockage.
if {$block_name ne "rrs_sector"} {
  set notch_x ""
  set notch_y ""
  foreach inst $macros {
    if {[$inst getName] in $north_arm} {
      set right [[$inst getBBox] xMax]
      set notch_x [expr {$notch_x eq "" ? $right : max($notch_x, $right)}]
    }
    if {[$inst getName] in $east_arm} {
      set upper [[$inst getBBox] yMax]
      set notch_y [expr {$notch_y eq "" ? $upper : max($notch_y, $upper)}]
    }
  }
  if {$notch_x eq "" || $notch_y eq ""} {
    fail "the arms' partitions ([concat $north_arm $east_arm]) are not all in the database"
  } else {
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
          && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no hard placement blockage covers the notch from ([um $notch_x], [um $notch_y])"
    }
    foreach inst $instances {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} {
        fail "[$inst getName] lies in the notch"
        break
      }
    }
  }
}

# PINS OVER PARTITIONS
# A pin that lies over a hardened block stands above every layer that the
# block's abstract occupies, or it would touch the block's obstruction or
# supply straps.
foreach inst $macros {
  set master [$inst getMaster]
  set block_top 0
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $block_top} {
      set block_top [$layer getRoutingLevel]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $block_top} {
          set block_top [$layer getRoutingLevel]
        }
      }
    }
  }
  set footprint [$inst getBBox]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level <= $block_top && [overlaps $box [$footprint xMin] [$footprint yMin] [$footprint xMax] [$footprint yMax]]} {
          fail "pin [$bterm getName] on [[$box getTechLayer] getName] lies over [$inst getName], which occupies layers up to [[$tech findRoutingLayer $block_top] getName]"
        }
      }
    }
  }
}

# ROUTING LAYERS
# Pins and the flow's routing range stay at or below the level's top layer.
# Supply straps may go higher, and signoff judges the routed wires.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
  if {$max_level > $top_level} {
    fail "the flow routes up to [[$tech findRoutingLayer $max_level] getName], above $top_layer"
  }
} else {
  remark "the database sets no routing range yet"
}

# SCAN
# Every flop is a scan flop, but for the reset synchronizers' stages, whose
# asynchronous reset has no scan twin.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The next chain element after a net: scan flops whose SI it drives, and the
# scan ports it reaches, through buffers.
proc chain_loads {net} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend flops $inst
    } elseif {[$iterm isInputSignal] && [passes_through $inst]} {
      set out [[$inst findITerm Y] getNet]
      lassign [chain_loads $out] more_flops more_ports
      lappend flops {*}$more_flops
      lappend ports {*}$more_ports
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return [list $flops $ports]
}

# A net and the nets that buffers drive from it.
proc forward_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [passes_through $inst]} {
      lappend nets {*}[forward_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set scan_flops {}
set plain_flops 0
set asynchronous_flops 0
foreach inst $instances {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^SDF} $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      incr asynchronous_flops
    } else {
      incr plain_flops
      fail "[$inst getName] is a plain $master_name"
    }
  }
}
remark "[llength $scan_flops] scan flops, $asynchronous_flops reset synchronizer stages, $plain_flops plain flops"

# Until the chains are stitched, each SI hangs on its own QN, perhaps
# behind a buffer that repair added.
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ni [forward_nets [[$inst findITerm QN] getNet]]} {
    incr stitched
  }
}

# Chains, by number: the clock port that their flops run on.
if {$block_name eq "rrs_sector"} {
  set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 lnk_clk}
} else {
  set chain_clocks {0 core_clk 1 hclk}
}

if {$stitched == 0} {
  remark "chains are not stitched yet"
} else {
  set on_chain [dict create]
  dict for {chain clock} $chain_clocks {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [chain_loads [$bterm getNet]] flops ports
    set length 0
    set last ""
    while {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      if {[dict exists $on_chain [$flop getName]]} {
        fail "chain $chain meets [$flop getName] a second time"
        break
      }
      dict set on_chain [$flop getName] $chain
      set source [clock_source [$flop findITerm CLK]]
      if {$source ne $clock} {
        fail "chain $chain ($clock) holds [$flop getName] on [expr {$source eq "" ? "no clock port" : $source}]"
      }
      set last $flop
      incr length
      lassign [chain_loads [[$flop findITerm QN] getNet]] flops ports
    }
    if {[llength $flops] > 1} {
      fail "chain $chain forks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
    } elseif {$ports ne [list "scan_out\[$chain\]"]} {
      fail "chain $chain ends on [expr {[llength $ports] ? [join $ports] : "nothing"}], not on scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *.stage1* [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    remark "chain $chain: $length flops on $clock"
  }
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
      fail "[$inst getName] is on no chain"
    }
  }

  # The top passes each partition's chains between its ports, through
  # buffers at most.
  foreach inst $macros {
    if {![info exists partition_cell] || [[$inst getMaster] getName] ne $partition_cell} {
      continue
    }
    regexp {([0-9]+)$} [$inst getName] -> sector
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {2 + 4 * $sector + $chain}]
      set port_net [[$block findBTerm "scan_in\[$port\]"] getNet]
      if {[[$inst findITerm "scan_in\[$chain\]"] getNet] ni [forward_nets $port_net]} {
        fail "scan_in\[$port\] does not reach [$inst getName]/scan_in\[$chain\]"
      }
      set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
      if {$port_net ni [forward_nets [[$inst findITerm "scan_out\[$chain\]"] getNet]]} {
        fail "[$inst getName]/scan_out\[$chain\] does not reach scan_out\[$port\]"
      }
    }
  }
}

# VERDICT
foreach text $remarks {
  puts "note: $text"
}
foreach text $failures {
  puts "FAIL: $text"
}
if {[llength $failures] > 0} {
  puts "FLOORPLAN CHECK FAIL ($block_name, [llength $failures] violations)"
  exit 1
}
puts "FLOORPLAN CHECK PASS ($block_name)"
