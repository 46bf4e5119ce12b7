source $::env(FLOW_DIR)/lib/common.tcl

set block_dir $::env(BLOCK_DIR)
set_thread_count $::env(NUM_THREADS)
read_physical
define_corners SS
read_libraries SS
read_verilog $block_dir/synth.v
link_design $::env(BLOCK)

set block [ord::get_db_block]
set db [ord::get_db]
report_cells $block_dir/synth_cells.txt

# SCAN FLOP SWAP
# Every plain flop becomes its scan twin now, so that placement and timing
# see the scan flop's size and setup. Both have only QN and the same
# function with SE low, so no inverter is needed. SE goes to scan_en and SI
# to the flop's own QN, a short stand-in load until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 201 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "Flops left without a scan twin: [llength $left]"
foreach entry $left {
  puts "  $entry"
}

report_cells $block_dir/scan_cells.txt
write_db $block_dir/scan.odb
write_verilog $block_dir/scan.v
