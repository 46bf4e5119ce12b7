source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage $block_dir/place.odb SS
set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_$::env(MAIN_VT)]

# SCAN CHAINS
# Every scan flop joins one chain of its clock domain. The domain is the
# clock port that its clock pin traces back to through clock gates and
# buffers. Within a domain the flops are ordered in a serpentine over
# horizontal bands and cut into that domain's chains in equal parts, so each
# chain covers a compact stretch of the block. A chain never ends on a
# synchronizer's first stage: a chain that would is ended on the flop
# before it instead.

# The clock port behind a clock pin, and the first clock gate on the way,
# empty on an ungated branch.
proc clock_source {iterm} {
  set ::clock_branch ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {$::clock_branch eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set ::clock_branch [$inst getName]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc is_sync_first_stage {name} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops by domain.
array set domain_flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      utl::error FLW 501 "no clock port found behind [$inst getName]"
    }
    lappend domain_flops($source) $inst
    set branch($inst) $::clock_branch
  } elseif {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}

# Where gated branches are far apart in the tree, the flops of each branch
# are kept together, so that only a few shift paths cross between branches
# and need hold buffers.
proc serpentine {insts band} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {int($y / $band)}]
    set key [expr {$index % 2 ? -$x : $x}]
    set group [expr {$::scan_group_by_branch ? $::branch($inst) : ""}]
    lappend rows [list $group $index $key [$inst getName] $inst]
  }
  set ordered {}
  foreach row [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $rows]]]] {
    lappend ordered [lindex $row 4]
  }
  return $ordered
}
if {![info exists scan_group_by_branch]} {
  set scan_group_by_branch 0
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 502 "no port $name"
  }
  return [$bterm getNet]
}

proc place_near_port {inst name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The driver of the net that reaches an output port, through the port's
# own buffer if it has one.
proc output_source {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [list buffer $inst]
      }
      return [list driver $inst]
    }
  }
  return [list none ""]
}

set report [open $block_dir/scan_chains.txt w]
puts $report "# Scan chains of $::env(BLOCK), written by flow/stages/stitch.tcl: chain, ports, clock, length, then flops from scan_in to scan_out."
set total 0
set chain_index 0
foreach domain [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
  set chains [lsearch -all -inline -index 2 $scan_chains $domain]
  if {![info exists domain_flops($domain)]} {
    utl::error FLW 503 "no scan flops in domain $domain"
  }
  set ordered [serpentine $domain_flops($domain) [dbu $scan_band]]
  set count [llength $ordered]
  set parts [llength $chains]
  set start 0
  for {set k 0} {$k < $parts} {incr k} {
    set end [expr {($k + 1) * $count / $parts}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    # End on a flop that is not a synchronizer's first stage.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [is_sync_first_stage [[lindex $members $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $members] - 1} {
      set members [concat [lrange $members 0 [expr {$last - 1}]] [lrange $members [expr {$last + 1}] end] [list [lindex $members $last]]]
    }
    lassign [lindex $chains $k] in_port out_port
    # Input buffer at scan_in.
    set in_net [port_net $in_port]
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$in_port]
    regsub -all {[\[\]]} [$buffer getName] _ clean
    set chain_net [odb::dbNet_create $block net_$clean]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $chain_net
    place_near_port $buffer $in_port
    set previous $chain_net
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The port's buffer, or a new one, now takes the last flop's output in
    # place of the tie that held the port low.
    lassign [output_source $out_port] kind source
    set tie ""
    if {$kind eq "buffer"} {
      set input [$source findITerm A]
      set old [$input getNet]
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        }
      }
      $input disconnect
      $input connect $previous
    } else {
      set tie $source
      set out_net [port_net $out_port]
      set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$out_port]
      if {$tie ne ""} {
        [$tie findITerm [expr {[$tie findITerm L] ne "NULL" ? "L" : "H"}]] disconnect
      }
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      place_near_port $buffer $out_port
    }
    if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      set loads 0
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
    puts $report "chain $chain_index $in_port $out_port $domain [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "Chain $in_port -> $out_port ($domain): [llength $members] flops"
    incr total [llength $members]
    incr chain_index
  }
}
close $report
puts "Stitched $total scan flops"
puts "Flops left out of the chains (no scan twin): [llength $unscanned]"
foreach entry $unscanned {
  puts "  $entry"
}

# Nets left without a driver or a load by the edits are removed.
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# LEGALIZE
detailed_placement {*}$detail_place_args
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 504 "$violations placement violations"
}
global_connect
check_supplies
write_db $block_dir/stitch.odb
write_verilog $block_dir/stitch.v
