# Rebalance the top clock tree on global-route parasitics
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]


# Route globally once, to read the tree on routed wires
# The balance's routes only read the tree's delays, so they may leave a little overflow, as one
# round of run 8 did (2 on one net over u_queue1); the flow's own route after them must not.
# Balanced on wires from placement, the east branches came out up to 0.6 ns late once routed, so
# pads come out of late branches and go into early ones until every branch lies in a window
# around the partitions' registers.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance.rpt
estimate_parasitics -global_routing

# Split long leaf nets, then place and route again
# Slow clock nets are split once, ahead of the balance; in the rounds their buffer drivers are only
# sized up, since a split in every round deepened the same branches each time (4.50 to 4.81 ns over
# three rounds in a trial of run 9).
proc split_and_route {block um {split_slow 0}} {
  set slow [slow_clock_nets $block]
  estimate_parasitics -placement
  set split [split_far_leaves $block $um]
  if {$split_slow} {
    set slow_split [split_slow_nets $block $um $slow]
    puts "Clock nets with a pin over [format %.0f [expr {$::env(CLOCK_SLEW_LIMIT) * 1000}]] ps: [llength $slow], split with $slow_split buffers"
    incr split $slow_split
  } else {
    set sized [size_slow_drivers $slow]
    puts "Clock nets with a pin over [format %.0f [expr {$::env(CLOCK_SLEW_LIMIT) * 1000}]] ps: [llength $slow], drivers sized up: $sized"
    incr split $sized
  }
  if {$split > 0} {
    detailed_placement
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance.rpt
  }
  estimate_parasitics -global_routing
  return $split
}

# Split the leaf nets that legalization has spread, ahead of the balance
puts "Long clock leaf nets split before the balance: [split_and_route $block $um 1] buffers"

set partition_latency [partition_view_latency]
set partitions [partition_names $block]
set root [$block findInst clock_top]
set step $::env(CLOCK_PAD_STEP)
set late_margin $::env(CLOCK_REBALANCE_LATE)
set early_margin $::env(CLOCK_REBALANCE_EARLY)
set ::pads [llength [lmap inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]]} continue
  set inst
}]]
set removed_all 0
set added_all 0
set split_all 0
for {set round 0} {$round < $::env(CLOCK_REBALANCE_ROUNDS)} {incr round} {
  # Split the leaf nets that the last round's pads and legalization have spread, so that the
  # balance below sees the split's delay; in run 8 a split after the last round found 120 leaves
  # and left their near loads early.
  set split [expr {$round == 0 ? 0 : [split_and_route $block $um]}]
  incr split_all $split
  set target [partition_target $partitions $partition_latency]
  set latencies [register_latencies]
  lassign [register_spread slow] low high
  puts "Round $round: partitions' registers at [format %.3f $target] ns, top registers from [format %.3f $low] to [format %.3f $high] ns"

  set ::pad_delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      dict set ::pad_delays [$inst getName] [pad_delay $inst]
    }
  }
  set removed [trim_late $block $root $latencies [expr {$target + $late_margin}] [expr {$target - $early_margin}]]
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance.rpt
  estimate_parasitics -global_routing

  set latencies [register_latencies]
  set ::latest_below {}
  latest_below $root $latencies
  set before $::pads
  # The buffer insertion keeps its own parasitics, which it can only do on wires from placement.
  # Each edit is followed by a whole global route, since incremental routes of the edited nets
  # read differently from the final route.
  estimate_parasitics -placement
  pad_node $block $root [expr {$target - $early_margin + $step}] 0.0 $step $um
  set added [expr {$::pads - $before}]
  detailed_placement
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_rebalance.rpt
  estimate_parasitics -global_routing
  puts "Round $round: $split leaf nets split, $removed pad buffers taken out of late branches, $added put into early ones"
  incr removed_all $removed
  incr added_all $added
  if {$split == 0 && $removed == 0 && $added == 0} {
    break
  }
}
# A split now would leave its near and far loads at different depths with no round to follow, so
# the count is only reported.
set late_split 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]] || \
      [string match clock_gatebuf_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [far_groups $net [expr {$::env(CLOCK_LEAF_REACH) * $um}]]]} {
      incr late_split
    }
  }
}
set slow_left [llength [slow_clock_nets $block]]
puts "Long clock leaf nets left after the balance: $late_split; clock nets with a pin over the slew limit: $slow_left; split in the rounds: $split_all"

set target [partition_target $partitions $partition_latency]
lassign [register_spread slow] low high
puts "Rebalanced: $removed_all pad buffers out, $added_all in; partitions' registers at [format %.3f $target] ns, top registers from [format %.3f $low] to [format %.3f $high] ns"

set report [open $::env(REPORTS_DIR)/5_clock_rebalance.rpt w]
puts $report "pad buffers taken out: $removed_all, put in: $added_all; leaf nets split in the rounds: $split_all, long leaf nets left: $late_split, clock nets over the slew limit left: $slow_left"
foreach corner {slow fast} {
  foreach name $partitions {
    puts $report "$corner $name/clk: [format %.3f [pin_latency $name/clk $corner]] ns"
  }
  lassign [register_spread $corner] low high
  puts $report "$corner top registers: mean [format %.3f [mean_clock_arrival core_clk $corner]] ns, from [format %.3f $low] to [format %.3f $high] ns"
}
close $report
