# Diodes on long nets, on the global route, ahead of the detailed route
# The flow's antenna repair at global routing reads no violation here, even with a margin of 95% on
# the ratio, while the detailed route broke the rule on 20 nets in top_route_14 and again in
# top_route_15's first attempt, which repeated it exactly (up to 3.7 times the cumulative ratio of 200,
# on Metal3 to Metal5). Of the 13 nets whose pins were read, 12 span 320 to 1,900 um, with gates far
# from their driver. Each antenna round after the detailed route routes the top again, and in
# top_route_14 one worker of such a route's third iteration ran alone at one core for over an hour.
# So a diode goes beside each input of a standard cell or memory that lies more than
# LONG_NET_DIODE_REACH from its driver, on a net whose pins span more than LONG_NET_DIODE_SPAN (half
# perimeter), before the detailed route, as a heuristic insertion of diodes on long nets does.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] diode_cell.tcl]
set span_limit [expr {$::env(LONG_NET_DIODE_SPAN) * $um}]
set reach_limit [expr {$::env(LONG_NET_DIODE_REACH) * $um}]

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

global_route -start_incremental
set nets 0
set added 0
foreach net [$block getNets] {
  # Nets held against change, such as the clock trunk, keep their pins
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  # The driver and the span of the net's pins
  set driver {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_centre [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $x $y]
    }
  }
  if {$driver eq "" || [llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span_limit} {
    continue
  }
  lassign $driver dx dy
  set found 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master getName] in [list [$diode getName] $::env(PARTITION_MASTER)]} {
      continue
    }
    lassign [pin_centre [$iterm getBBox]] x y
    if {abs($x - $dx) + abs($y - $dy) <= $reach_limit} {
      continue
    }
    # Beside a standard cell, or outside a memory's edge next to its pin (the partitions' inputs
    # have their diodes from global_route.tcl)
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set ix $x
      set iy [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - round(4 * $um) : [$box yMax] + round(1 * $um)}]
    } else {
      lassign [$inst getLocation] ix iy
    }
    set new [odb::dbInst_create $block $diode "antenna_long_[incr added]"]
    $new setLocation [expr {$ix / round(0.48 * $um) * round(0.48 * $um)}] $iy
    $new setPlacementStatus PLACED
    [$new findITerm $diode_pin] connect $net
    set found 1
  }
  incr nets $found
}
puts "Long-net diodes: $added on $nets nets"
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_long_net_diodes.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_long_nets.log
