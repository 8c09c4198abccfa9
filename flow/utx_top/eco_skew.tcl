# Clock skew in the ECO, against the partitions' registers, at the slow corner
# The chip's skew counts every register and SRAM clock pin, the partitions' own among them
# (scripts/checks/clock_tree.py). The partitions' registers arrive from their clock pin's latency
# plus the slow view's minimum tree path to their clock pin's latency plus its maximum. Every top
# sink must lie within a window as wide as the budget (ECO_CLOCK_SKEW, in ns) that holds all the
# partitions' registers: the window is centred on their span, so that the chip's skew is the budget
# at most.
# top_route_16 read 0.871 ns of skew: one register on a level-5 buffer of the register tree
# (u_queue1.u_sram.read_data[25], 3.535 ns) and two spare flip-flops came early, and 49 scheduler and
# register-file flip-flops came late behind repeaters that the third ECO round's clock-slew step had
# put on their branches. This step runs in the slow session after the clock-slew step:
# - on a branch with a sink past the window whose sinks all stay inside it without one pad, the
#   highest pad buffer comes out, as in the flow's rebalance (clock_rebalance.tcl), up to ECO_CLOCK_SKEW_PASSES times, the branch's latencies read again each pass;
# - an early sink gets pad buffers in front of its clock pin, enough for the window's low end, with
#   the early sinks of one net behind one chain where the chain keeps their latest inside the window.
# New and changed nets have no extracted wires: their delays are the estimate from placement, which
# the routed result must confirm (the round's figures and the project's own check).

if {[info procs trim_late] eq ""} {
  source [file join [file dirname [info script]] clock_procs.tcl]
}

# Latency of every top sink at the slow corner: {instance {latency pins}}, SRAMs included, the
# partitions left out; a sink with several clock pins takes its latest
proc eco_skew_sinks {} {
  set found {}
  set all [::clock_arrival::latencies [list $::env(PARTITION_MASTER)]]
  foreach clock {core_clk axil_clk} {
    if {![dict exists $all $clock]} {
      continue
    }
    set offset [expr {$clock eq "axil_clk" ? [divided_offset slow] : 0.0}]
    dict for {pin corners} [dict get $all $clock] {
      set time [sta::time_sta_ui [expr {[dict get $corners slow] + $offset}]]
      set iterm [sta::sta_to_db_pin $pin]
      set name [[$iterm getInst] getName]
      if {[dict exists $found $name]} {
        lassign [dict get $found $name] was pins
        dict set found $name [list [expr {max($was, $time)}] [concat $pins [list $iterm]]]
      } else {
        dict set found $name [list $time [list $iterm]]
      }
    }
  }
  return $found
}

# The window and the sinks' spread: {low high latencies sinks earliest latest first last}
proc eco_skew_window {block budget bounds} {
  lassign $bounds tree_min tree_max
  set first 1e9
  set last -1e9
  foreach name [partition_names $block] {
    set pin [pin_latency $name/clk slow]
    set first [expr {min($first, $pin + $tree_min)}]
    set last [expr {max($last, $pin + $tree_max)}]
  }
  set sinks [eco_skew_sinks]
  set latencies [dict map {name entry} $sinks {lindex $entry 0}]
  set values [dict values $latencies]
  set centre [expr {($first + $last) / 2.0}]
  return [list [expr {$centre - $budget / 2.0}] [expr {$centre + $budget / 2.0}] $latencies $sinks \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $first $last]
}

proc eco_clock_skew {block budget step} {
  set um [$block getDbUnitsPerMicron]
  set bounds [view_tree_paths $::env(CHAN_VIEWS)/utx_chan_slow.lib]
  set root [$block findInst clock_top]
  if {$root eq "NULL"} {
    error "eco_skew.tcl: no clock_top buffer"
  }
  set passes 2
  if {[info exists ::env(ECO_CLOCK_SKEW_PASSES)] && $::env(ECO_CLOCK_SKEW_PASSES) ne ""} {
    set passes $::env(ECO_CLOCK_SKEW_PASSES)
  }
  lassign [eco_skew_window $block $budget $bounds] low high latencies sinks earliest latest first last
  note [format "clock skew: partitions' registers from %.3f to %.3f ns (view's tree paths %.3f to %.3f ns), top sinks from %.3f to %.3f ns, window %.3f to %.3f ns" \
    $first $last {*}$bounds $earliest $latest $low $high]

  # Late branches lose their highest pad, a pass at a time
  set removed 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ::pad_delays {}
    foreach inst [$block getInsts] {
      if {[string match clock_pad_* [$inst getName]]} {
        dict set ::pad_delays [$inst getName] [pad_delay $inst]
      }
    }
    set out [trim_late $block $root $latencies $high $low]
    incr removed $out
    lassign [eco_skew_window $block $budget $bounds] low high latencies sinks earliest latest first last
    note [format "  pass %d: %d pads taken out of late branches; top sinks from %.3f to %.3f ns, window %.3f to %.3f ns" \
      $pass $out $earliest $latest $low $high]
    if {$out == 0} {
      break
    }
  }

  # Early sinks get pads in front of their clock pins, one chain for the early sinks of a net
  set early {}
  dict for {name entry} $sinks {
    lassign $entry time pins
    if {$time >= $low} {
      continue
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      dict lappend early [$net getName] [list $time $iterm $name]
    }
  }
  set added 0
  set count 0
  dict for {net_name entries} $early {
    set times [lmap entry $entries {lindex $entry 0}]
    set soonest [tcl::mathfunc::min {*}$times]
    set latest_on_net [tcl::mathfunc::max {*}$times]
    set need [expr {int(ceil(($low - $soonest) / $step))}]
    # A chain that would push the net's latest early sink past the window serves each sink alone
    set chains [list $entries]
    if {$latest_on_net + $need * $step > $high} {
      set chains [lmap entry $entries {list $entry}]
    }
    foreach chain $chains {
      set soonest [tcl::mathfunc::min {*}[lmap entry $chain {lindex $entry 0}]]
      set need [expr {int(ceil(($low - $soonest) / $step))}]
      set iterms [lmap entry $chain {lindex $entry 1}]
      lassign [eco_clock_mean $iterms] cx cy
      set net [[lindex $iterms 0] getNet]
      set driver [$net getFirstOutput]
      set held {}
      if {$driver ne "NULL"} {
        lappend held [$driver getInst] [[$driver getInst] isDoNotTouch]
        [$driver getInst] setDoNotTouch 0
      }
      set net_held [$net isDoNotTouch]
      $net setDoNotTouch 0
      for {set i 0} {$i < $need} {incr i} {
        set name clock_pad_skew_$::eco_skew_pads
        incr ::eco_skew_pads
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [sta_pins $iterms] \
          -location [list [expr {$cx / double($um) - 3.0 * ($i + 1)}] [expr {$cy / double($um)}]] \
          -buffer_name $name -net_name ${name}_net]
        set pad [sta::sta_to_db_inst $buffer]
        [[$pad findITerm X] getNet] setSigType CLOCK
        $pad setDoNotTouch 1
        incr added
      }
      $net setDoNotTouch $net_held
      foreach {inst state} $held {
        $inst setDoNotTouch $state
      }
      incr count
      note [format "  %d pads in front of %s (from %.3f ns)" $need [join [lmap entry $chain {lindex $entry 2}] " "] $soonest]
    }
  }
  lassign [eco_skew_window $block $budget $bounds] low high latencies sinks earliest latest first last
  note [format "clock skew: %d pads out of late branches, %d pads in front of %d early chains; top sinks from %.3f to %.3f ns, window %.3f to %.3f ns" \
    $removed $added $count $earliest $latest $low $high]
  set order [lsort -real -stride 2 -index 1 $latencies]
  note "  earliest: [lmap {name time} [lrange $order 0 9] {format {%s %.3f} $name $time}]"
  note "  latest: [lmap {name time} [lrange $order end-9 end] {format {%s %.3f} $name $time}]"
  return [list $removed $added]
}
set ::eco_skew_pads 0
