# Hold buffers of a database by the kind of endpoint they delay: a scan
# input (shift paths), a ring macro's pin, a partition's pin (arm crossings)
# or another register pin. A buffer serves every endpoint past it through
# other buffers.
read_db $::env(ODB)
set block [ord::get_db_block]

proc endpoints {inst} {
  set found {}
  set queue [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set cell [$master getName]
      if {[string match BUF* $cell] || [string match HB* $cell]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[$master isBlock]} {
        lappend found [expr {[string match fakeregfile* $cell] ? "ring macro" : "partition"}]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found shift
      } else {
        lappend found register
      }
    }
  }
  return [lsort -unique $found]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set kinds [endpoints $inst]
  set key [expr {[llength $kinds] ? [join $kinds " + "] : "none"}]
  dict incr counts $key
}
puts "HOLD BUFFERS $total in [file tail $::env(ODB)]"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s" $count $key]
}
