# Clock tree procedures shared by the tree step and the rebalance at global routing
# Latencies come from the sign-off command's clock arrival helpers, at one corner of the session.
source /opt/signoff/sdc.tcl

# Latency of a clock pin at a corner, midway between early and late, in ns
proc pin_latency {name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# Spread of the top registers' latencies at a corner, in ns, the AXI4-Lite registers included
proc register_spread {corner} {
  set low 1e9
  set high -1e9
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {core_clk axil_clk} {
    if {![dict exists $all $clock]} {
      continue
    }
    set offset [expr {$clock eq "axil_clk" ? [divided_offset $corner] : 0.0}]
    dict for {pin corners} [dict get $all $clock] {
      set time [sta::time_sta_ui [expr {[dict get $corners $corner] + $offset}]]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
  }
  return [list $low $high]
}

# Offset from axil_clk's latency to the true latency behind the divide-by-two gate, in seconds
# With both corners in one session the generated clock takes a mixed latency up to its gate, 0.8 ns
# short at the slow corner. The gate's clock pin sees core_clk correctly, so the registers behind
# it count from there, plus the gate's own delay.
proc divided_offset {corner} {
  set gate [get_full_name [get_cells -of_objects [lindex [get_property [get_clocks axil_clk] sources] 0]]]
  set clock_pin [::clock_arrival::at_vertex [lindex [[get_pins $gate/CLK] vertices] 0] rise]
  set output_pin [::clock_arrival::at_vertex [lindex [[get_pins $gate/GCLK] vertices] 0] rise]
  with_output_to_variable arc [list report_dcalc -from $gate/CLK -to $gate/GCLK -corner $corner -max -digits 4]
  regexp {Delay = ([-0-9.]+)} $arc -> delay
  return [expr {[dict get $clock_pin core_clk $corner] + [sta::time_ui_sta $delay] - [dict get $output_pin axil_clk $corner]}]
}

# Register latencies of the top tree at the slow corner, by instance
# The AXI4-Lite registers count too, since they sit on the same tree behind the divide-by-two gate.
proc register_latencies {} {
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all core_clk] {
    dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  if {[dict exists $all axil_clk]} {
    set offset [divided_offset slow]
    dict for {pin corners} [dict get $all axil_clk] {
      dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [expr {[dict get $corners slow] + $offset}]]
    }
  }
  return $found
}

# Latest register latency below a tree node, a buffer or a clock gate
proc latest_below {inst latencies} {
  set latest -1e9
  set output [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
  if {$output eq "NULL"} {
    return $latest
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $latencies [$load getName]]} {
      set latest [expr {max($latest, [dict get $latencies [$load getName]])}]
    } elseif {[$load findITerm GCLK] ne "NULL" || [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      set latest [expr {max($latest, [latest_below $load $latencies])}]
    }
  }
  dict set ::latest_below [$inst getName] $latest
  return $latest
}

# Pad a node's input so that its latest register meets the target, then its children
# Delay goes in as high in the tree as it can, so that one buffer serves a whole early branch.
proc pad_node {block inst target above step um} {
  set latest [dict get $::latest_below [$inst getName]]
  if {$latest < -1e8} {
    return
  }
  set count [expr {int(floor(($target - $latest - $above) / $step))}]
  set input [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [[$inst findITerm $input] getNet]
    set driver [[$net getFirstOutput] getInst]
    set held [list [$net isDoNotTouch] [$driver isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $driver setDoNotTouch 0
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [$inst getName]/$input \
      -location [list [expr {$x / double($um) - 3.0 * ($i + 1)}] [expr {$y / double($um)}]] \
      -buffer_name clock_pad_$::pads -net_name clock_pad_${::pads}_net]
    $net setDoNotTouch [lindex $held 0]
    $driver setDoNotTouch [lindex $held 1]
    $inst setDoNotTouch [lindex $held 2]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    incr ::pads
  }
  set above [expr {$above + max(0, $count) * $step}]
  set output [$inst findITerm [expr {$input eq "CLK" ? "GCLK" : "X"}]]
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $::latest_below [$load getName]]} {
      pad_node $block $load $target $above $step $um
    }
  }
}

# Register latencies below a tree node, a buffer or a clock gate
proc latencies_below {inst latencies} {
  set found {}
  set output [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
  if {$output eq "NULL"} {
    return $found
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $latencies [$load getName]]} {
      lappend found [dict get $latencies [$load getName]]
    } elseif {[$load findITerm GCLK] ne "NULL" || [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend found {*}[latencies_below $load $latencies]
    }
  }
  return $found
}

# Partitions' register latency: a point between the slow view's minimum and maximum tree path
# CLOCK_PARTITION_POINT is 0 at the minimum and 1 at the maximum. In top_route_8's sign-off the
# partitions' registers arrived 1.35 to 1.66 ns after their clock pins at the slow corner, while the
# view gives 1.115 to 1.457 ns, so the view's maximum is the nearest figure to their flat mean.
# A placed abstract has no built tree, so CLOCK_PARTITION_LATENCY can stand in for it.
proc partition_view_latency {} {
  if {[info exists ::env(CLOCK_PARTITION_LATENCY)] && $::env(CLOCK_PARTITION_LATENCY) ne ""} {
    puts "Partition register latency [format %.3f $::env(CLOCK_PARTITION_LATENCY)] ns, as given"
    return $::env(CLOCK_PARTITION_LATENCY)
  }
  set point 0.5
  if {[info exists ::env(CLOCK_PARTITION_POINT)] && $::env(CLOCK_PARTITION_POINT) ne ""} {
    set point $::env(CLOCK_PARTITION_POINT)
  }
  lassign [view_tree_paths $::env(CHAN_SLOW_LIB)] minimum maximum
  set partition_latency [expr {$minimum + $point * ($maximum - $minimum)}]
  puts "Partition register latency [format %.3f $partition_latency] ns, at [format %.2f $point] from $minimum to $maximum in the slow view"
  return $partition_latency
}

# The minimum and maximum tree path from the clock pin clk in a partition's view, in ns
proc view_tree_paths {lib} {
  set file [open $lib]
  set view [read $file]
  close $file
  set start [string first {pin("clk")} $view]
  set clock_pin [string range $view $start [expr {$start + 2000}]]
  set bounds {}
  foreach bound {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"} $bound]
    if {$start < 0 || ![regexp $pattern $clock_pin -> value]} {
      utl::error FLW 942 "No ${bound}_clock_tree_path on clk in $lib."
    }
    lappend bounds $value
  }
  return $bounds
}

# Names of the partition instances
proc partition_names {block} {
  return [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
    $inst getName
  }]]
}

# The partitions' target: their clock pins' mean latency plus their register latency
proc partition_target {partitions partition_latency} {
  set pin_sum 0.0
  foreach name $partitions {
    set pin_sum [expr {$pin_sum + [pin_latency $name/clk slow]}]
  }
  return [expr {$pin_sum / [llength $partitions] + $partition_latency}]
}

# Split the long leaf nets of the tree
# The tree builder leaves some leaf nets, and some clock gates' own output nets, spread over hundreds
# of microns, and legalization can push a leaf buffer away from its registers. Where any load lies
# beyond reach of the driver, every load goes behind a buffer of its own group, the near ones too,
# so that all loads of the net keep one depth: run 8 split only the far loads, and the loads left
# on the leaf (spare flip-flops among them) came 0.3 ns early. A group gathers the loads within
# half the reach of its first load, and its buffer stands at the group's centre, so every load of
# a group lies within reach of its buffer and the buffer's own net is not split again.
proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc far_groups {net reach {force 0}} {
  lassign [centre_of [$net getFirstOutput]] x0 y0
  set loads {}
  set far $force
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {!$force && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lassign [centre_of $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      set far 1
    }
    lappend loads [list $x $y $iterm]
  }
  if {!$far} {
    return {}
  }
  set half [expr {$reach / 2}]
  set groups {}
  foreach load $loads {
    lassign $load x y iterm
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy pins
      if {abs($x - $gx) + abs($y - $gy) <= $half} {
        lappend pins $load
        lset groups $g [list $gx $gy $pins]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $load]]
    }
  }
  # Each group's buffer stands at the centre of its loads
  return [lmap group $groups {
    set pins [lindex $group 2]
    set sx 0
    set sy 0
    foreach load $pins {
      set sx [expr {$sx + [lindex $load 0]}]
      set sy [expr {$sy + [lindex $load 1]}]
    }
    list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}] [lmap load $pins {lindex $load 2}]
  }]
}
proc split_far_leaves {block um} {
  set split 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]] || \
        [string match clock_gatebuf_* [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
    } elseif {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      # A gate whose registers hang on its output directly, with no tree below it
      set net [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach group [far_groups $net [expr {$::env(CLOCK_LEAF_REACH) * $um}]] {
      split_group $block $um $group
      incr split
    }
  }
  return $split
}

# Give each clock gate that drives registers directly a buffer for all of its loads
# The gate cell has one drive strength: behind the scheduler's gate of sync_index, run 7 and run 8
# read up to 297 and 240 ps of slew at eight registers at the typical corner. The gate's output then
# drives one buffer input, and the buffer's net is split like a leaf where it spreads.
proc buffer_gate_outputs {block um} {
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set direct 0
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
      lappend loads $iterm
      lassign [centre_of $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {$direct == 0} {
      continue
    }
    set x [expr {$sx / double([llength $loads]) / $um}]
    set y [expr {$sy / double([llength $loads]) / $um}]
    insert_buffer -buffer_cell $::env(CLOCK_GATE_BUFFER_CELL) -load_pins [sta_pins $loads] \
      -location [list $x $y] -buffer_name clock_gatebuf_$added -net_name clock_gatebuf_${added}_net
    incr added
  }
  return $added
}
# Clock nets with a sink pin over CLOCK_SLEW_LIMIT at the slow corner, on the parasitics of the moment
# Run 8 left eight registers over 150 ps at the typical corner, on 16x leaves of the scheduler's
# gated tree. Such a net gets a buffer at the centre of each group of its loads.
proc slow_clock_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      set output [$inst findITerm GCLK]
    } elseif {[string match clkbuf_* $name] || [string match clock_* $name]} {
      set output [$inst findITerm X]
    } else {
      continue
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      # Only the tree's sinks count here (registers and SRAMs, as sign-off's clock check reads
      # them): a split in front of buffers added a stage to whole branches, and a trial of run 9
      # came out with the top's registers up to 4.66 ns against the partitions' 4.03 ns.
      if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] || \
          [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        continue
      }
      set pin [get_pins -quiet [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      if {$pin ne "" && [get_property $pin slew_max] > $::env(CLOCK_SLEW_LIMIT)} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
proc split_slow_nets {block um nets} {
  set split 0
  foreach net $nets {
    # A clock gate, whose cell has one size, gets a strong buffer beside it for all of its loads
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      lassign [centre_of [$net getFirstOutput]] x0 y0
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      split_group $block $um [list $x0 [expr {$y0 + 4 * $um}] $loads] $::env(CLOCK_GATE_BUFFER_CELL)
      incr split
      continue
    }
    # Buffer loads get a buffer of the tree's own size: a 4x buffer in front of 16x buffers was
    # slow again, and splitting it once more in each round made its branch later every round.
    set cell $::env(CLOCK_SPLIT_CELL)
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set cell $::env(CLOCK_TAP_CELL)
      }
    }
    set groups [far_groups $net [expr {$::env(CLOCK_LEAF_REACH) * $um}] 1]
    # One group whose centre lies beside the driver gains nothing from a buffer of its own
    if {[llength $groups] == 1} {
      lassign [centre_of [$net getFirstOutput]] x0 y0
      lassign [lindex $groups 0] x y
      if {abs($x - $x0) + abs($y - $y0) < $::env(CLOCK_LEAF_REACH) * $um / 4} {
        puts "Clock net [$net getName]: over the slew limit with its loads beside the driver, left as it is"
        continue
      }
    }
    foreach group $groups {
      split_group $block $um $group $cell
      incr split
    }
  }
  return $split
}

# Size up the drivers of slow clock nets that are buffers with a larger size, without a new stage
proc size_slow_drivers {nets} {
  set sized 0
  foreach net $nets {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] || [$inst isDoNotTouch]} {
      continue
    }
    foreach bigger {2 4 8 16} {
      if {$bigger > $size} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$bigger]
        incr sized
        break
      }
    }
  }
  return $sized
}

# Timing pins of database pins, found by exact name
# get_pins on a list of names escapes the brackets of bus registers' names a second time and finds
# none of them (STA-0363): run 8's splits left such registers on the leaf.
proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]}]
}

# Put one group of loads behind a buffer at the group's centre
# Loads held against repair (pad buffers) are freed for the insertion and held again after it.
proc split_group {block um group {cell ""}} {
  lassign $group x y pins
  if {$cell eq ""} {
    set cell $::env(CLOCK_SPLIT_CELL)
  }
  set held {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  set net [[lindex $pins 0] getNet]
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set name [clock_split_name $block]
  insert_buffer -buffer_cell $cell -load_pins [sta_pins $pins] \
    -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] \
    -buffer_name $name -net_name ${name}_net
  $net setDoNotTouch $net_held
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

proc clock_split_name {block} {
  while {[$block findInst clock_split_$::clock_splits] ne "NULL"} {
    incr ::clock_splits
  }
  return clock_split_$::clock_splits
}
set ::clock_splits 0

# Take a pad buffer out: its loads go back onto its input net
proc remove_pad {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $inst setDoNotTouch 0
  set loads [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay of a pad buffer at the slow corner, in ns
# A pad behind the divide-by-two gate carries axil_clk rather than core_clk.
proc pad_delay {inst} {
  set times {}
  foreach pin {A X} {
    set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
    lappend times [::clock_arrival::at_vertex $vertex rise]
  }
  set clock [lindex [dict keys [lindex $times 0]] 0]
  return [sta::time_sta_ui [expr {[dict get [lindex $times 1] $clock slow] - [dict get [lindex $times 0] $clock slow]}]]
}

# Tree nodes driven by a node: buffers and clock gates on its output net
proc tree_children {inst} {
  set pin [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return {}
  }
  set children {}
  foreach iterm [[$pin getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ([$load findITerm GCLK] ne "NULL" || [string match sg13g2_buf_* [[$load getMaster] getName]])} {
      lappend children $load
    }
  }
  return $children
}

# Remove the highest pad on each branch whose registers are all late enough to lose it
# A branch loses at most one pad a round, since its latencies move once the pad is out. The pads'
# delays are read before the first edit of the round, while the parasitics still hold.
proc trim_late {block inst latencies high low} {
  if {[string match clock_pad_* [$inst getName]]} {
    set below [latencies_below $inst $latencies]
    if {[llength $below]} {
      set latest [tcl::mathfunc::max {*}$below]
      set earliest [tcl::mathfunc::min {*}$below]
      if {$latest > $high && $earliest - [dict get $::pad_delays [$inst getName]] >= $low} {
        remove_pad $block $inst
        return 1
      }
    }
  }
  set removed 0
  foreach child [tree_children $inst] {
    incr removed [trim_late $block $child $latencies $high $low]
  }
  return $removed
}
