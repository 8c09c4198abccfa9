# Count the nets that must cross the queue SRAM row of a top database
# Run as: QUEUE_DB=path/to/database.odb openroad -exit -no_init scripts/queue_crossings.tcl
# A net crosses the row when it has a pin below the row and one above it. It crosses a queue when
# both of those pins lie within that queue's x range, so that its straight path runs over the SRAM.
# Standard cells count at their origin, the partitions and SRAMs at their pins.
if {![info exists ::env(QUEUE_DB)]} {
  puts stderr "queue_crossings: set QUEUE_DB to a database"
  exit 2
}
read_db $::env(QUEUE_DB)
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set queue_master RM_IHPSG13_2P_256x32_c2_bm_bist
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_master} {
    set box [$inst getBBox]
    lappend queues [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $queues] != 4} {
  puts stderr "queue_crossings: found [llength $queues] instances of $queue_master, expected 4"
  exit 1
}
set queues [lsort -index 1 -integer $queues]
set row_bottom [lindex $queues 0 2]
set row_top [lindex $queues 0 4]
puts [format "queue row from y = %.2f to %.2f um" [expr {$row_bottom / double($um)}] [expr {$row_top / double($um)}]]

array set crossings {}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lappend points [$inst getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  set below {}
  set above {}
  foreach point $points {
    lassign $point x y
    if {$y < $row_bottom} {
      lappend below $x
    } elseif {$y > $row_top} {
      lappend above $x
    }
  }
  if {![llength $below] || ![llength $above]} {
    continue
  }
  incr total
  foreach queue $queues {
    lassign $queue name x1 y1 x2 y2
    set low 0
    set high 0
    foreach x $below { if {$x > $x1 && $x < $x2} { set low 1 } }
    foreach x $above { if {$x > $x1 && $x < $x2} { set high 1 } }
    if {$low && $high} {
      incr crossings($name)
    }
  }
}
puts "nets across the queue row: $total"
foreach queue $queues {
  set name [lindex $queue 0]
  puts "nets over $name: [expr {[info exists crossings($name)] ? $crossings($name) : 0}]"
}
