source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set block_dir $::env(BLOCK_DIR)
open_stage_corners $block_dir/route.odb {SS FF}
set block [ord::get_db_block]

# PORT BUFFER NAMES
# The stitch names each scan port's buffer after its port, brackets
# included, and the extracted parasitics then name an instance that the
# netlist writes differently. The buffers are renamed in place, which
# changes no placement or wire.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^scan_(in|out)_buffer_} $name] && [regexp {[][]} $name]} {
    set new [string map {\\ {} [ _ ] _} $name]
    if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
      utl::error FLW 901 "cannot rename $name to $new"
    }
    puts "renamed $name to $new"
    incr renamed
  }
}
puts "Renamed $renamed port buffers"

# TIMING
# A level may repair timing on the routed database in a script of its own.
set eco_hook $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl
if {[file exists $eco_hook]} {
  source $eco_hook
}

# CHECKS
# A repair that was routed comes back as a database of its own, already
# filled and checked.
if {[info exists eco_routed_odb]} {
  file copy -force $eco_routed_odb $block_dir/eco.odb
} else {
  global_connect
  check_supplies
  write_db $block_dir/eco.odb
}

# A level that repairs timing here reads its timing after the ECO from an
# extraction of its own.
if {[file exists $eco_hook]} {
  lassign [eco_extract $block_dir/eco.odb $block_dir/eco_after] setup hold
  utl::info FLW 903 "after the ECO: setup $setup ps, hold $hold ps"
}
