# Clock-tree slew in the ECO: every pin of the tree, buffers and gates too
# The flow's tree holds the registers' and SRAMs' clock pins to CLOCK_SLEW_LIMIT at the slow corner,
# but not the inputs of its own buffers. On top_route_9 after its first ECO round, 25 tree pins read
# over 150 ps at the typical corner (worst 275 ps, scripts/checks/clock_tree.py), all but five at the
# far end of nets up to 1,080 um long from a 16x buffer. This step runs in the slow session on the
# extracted wires, before the repair, so that the repair and the hold session see the new tree:
# - a net driven by a buffer smaller than 16x gets a driver one size larger;
# - a net driven by a 16x buffer gets a 16x repeater halfway between its driver and each group of its
#   loads that lies beyond reach. Where a load is the first pad of a balancing chain, that pad comes
#   out, so that the branch keeps its stage count; other branches gain one stage (about 0.1 ns at
#   the slow corner, less the wire delay that the repeater saves), which the repair that follows
#   reads;
# - a net whose driver has one size (a clock gate) or is a port gets its buffer loads moved beside
#   the driver, which shortens the wire that the weak driver sees;
# - a net whose loads over the limit are all repeaters of an earlier round gets wide wires
#   (ECO_CLOCK_REPEATED=wide, rounds 4 and 5), or repeaters with a pad taken out behind each
#   (ECO_CLOCK_REPEATED=trunk, round 6): one for each group of them within ECO_CLOCK_TRUNK_REACH
#   um of one another, ECO_CLOCK_TRUNK_FRACTION of the way from the driver to the group's centre,
#   or halfway along the way round a macro that lies across the straight path.
# ECO_CLOCK_SLEW is the limit at the slow corner: the typical corner reads about 0.8 of it.
# ECO_CLOCK_TRUNK_SLEW, where set, is a lower limit at the slow corner for loads that are repeaters of
# an earlier round (clock_slew_*): their input nets are the tree's longest, and a reroute in the
# round's own route or fix stage lengthens them most (release rebuild 3: clock_slew_2112938/A read
# 170 ps at slow and 144 ps at typical after round 5, under ECO_CLOCK_SLEW, and 154 ps at typical
# after round 6's reroute, over the tree's 150 ps).

source [file join [file dirname [info script]] clock_procs.tcl]

proc eco_clock_pin {iterm} {
  return [sta::find_pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
}
proc eco_clock_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The macros, each with its box and that box grown by a margin of 12 um: {inst box x1 y1 x2 y2}
proc eco_clock_macros {block} {
  set margin [expr {12 * [$block getDbUnitsPerMicron]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list $inst $box [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $macros
}

# A repeater's site, halfway between its driver and its loads, kept clear of the macros
# In the first clean rebuild's third round, the halfway point of a repeater for one load north of
# u_queue1's SRAM fell inside the SRAM, and placement put the repeater south of it, so that its
# output crossed the SRAM on TopMetal1 beside a scan-enable net and the route ended with four shorts.
# A point inside a macro (with MARGIN around it) moves to the macro's edge on the side of the loads,
# so that the repeater's output stays on the loads' side, and its input takes the path that the net
# took before. Returns the point in database units.
proc eco_clock_site {block x y cx cy} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside 0
    foreach macro [eco_clock_macros $block] {
      lassign $macro inst box x1 y1 x2 y2
      if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
        continue
      }
      # The loads' side is judged against the macro's own edges: a load in the margin beside the
      # SRAM's pins still lies on that side (rebuild 2's trial of round 3 chose the far side for a
      # load 9 um north of the SRAM)
      set sides {}
      if {$cy >= [$box yMax]} { lappend sides [list [expr {$y2 - $y}] $x $y2] }
      if {$cy <= [$box yMin]} { lappend sides [list [expr {$y - $y1}] $x $y1] }
      if {$cx >= [$box xMax]} { lappend sides [list [expr {$x2 - $x}] $x2 $y] }
      if {$cx <= [$box xMin]} { lappend sides [list [expr {$x - $x1}] $x1 $y] }
      if {![llength $sides]} {
        set sides [list [list [expr {$y2 - $y}] $x $y2] [list [expr {$y - $y1}] $x $y1] \
          [list [expr {$x2 - $x}] $x2 $y] [list [expr {$x - $x1}] $x1 $y]]
      }
      lassign [lindex [lsort -real -index 0 $sides] 0] shift x y
      note "  repeater site moved [format %.1f [expr {$shift / double([$block getDbUnitsPerMicron])}]] um out of [$inst getName]"
      set inside 1
      break
    }
    if {!$inside} {
      break
    }
  }
  return [list $x $y]
}

# Clock nets with a load pin over the limit, and those pins; a load that is a repeater of an earlier
# round is held to repeater_limit when one is given
proc eco_clock_slow_nets {block limit {repeater_limit ""}} {
  sta::worst_slack_cmd max
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [eco_clock_pin $iterm]
        if {$pin ne "NULL" && [sta::is_clock $pin]} {
          set clock 1
          break
        }
      }
    }
    if {!$clock} {
      continue
    }
    set over {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set pin [eco_clock_pin $iterm]
      set bound $limit
      if {$repeater_limit ne "" && [string match clock_slew_* [[$iterm getInst] getName]]} {
        set bound $repeater_limit
      }
      if {$pin ne "NULL" && [get_property $pin slew_max] > $bound} {
        lappend over $iterm
      }
    }
    if {[llength $over]} {
      lappend found [list [$net getName] [lmap iterm $over {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return $found
}

# Non-default rule for a repeated clock net: three times the width and twice the spacing on
# Metal2 to Metal5, which cuts the wire's resistance to a third
proc eco_clock_wide_rule {} {
  set name ECO_CLOCK_WIDE
  if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} {
    set tech [ord::get_db_tech]
    set um [$tech getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set object [$tech findLayer $layer]
      lappend widths $layer [expr {3.0 * [$object getWidth] / $um}]
      lappend spacings $layer [expr {2.0 * [$object getSpacing] / $um}]
    }
    create_ndr -name $name -width $widths -spacing $spacings
  }
  return $name
}

# The way round a macro that lies across the straight path from (x0, y0) to (cx, cy)
# A path whose two ends lie on opposite sides of a macro (with MARGIN around it), both within its
# span across, goes round one end of it: rebuild 3's clknet_2_1__leaf__07547_ ran 831 um from its
# driver south of u_queue1's SRAM round the SRAM's west end to a repeater north of it. Returns the
# point halfway along the shorter way round (on the macro's margin), or nothing where no macro
# lies across the path. Points in database units.
proc eco_clock_detour {block x0 y0 cx cy} {
  foreach macro [eco_clock_macros $block] {
    lassign $macro inst box x1 y1 x2 y2
    # Across in y: both ends within the x span (with margin), on opposite sides of the macro's own
    # edges in y (rebuild 3's driver sat 9 um south of the SRAM, inside the margin); or the same
    # across in x
    foreach axis {y x} {
      if {$axis eq "y"} {
        lassign [list $x0 $y0 $cx $cy $x1 [$box yMin] $x2 [$box yMax]] a0 b0 a1 b1 lo blo hi bhi
      } else {
        lassign [list $y0 $x0 $cy $cx $y1 [$box xMin] $y2 [$box xMax]] a0 b0 a1 b1 lo blo hi bhi
      }
      if {!($a0 > $lo && $a0 < $hi && $a1 > $lo && $a1 < $hi)} {
        continue
      }
      if {!(($b0 <= $blo && $b1 >= $bhi) || ($b0 >= $bhi && $b1 <= $blo))} {
        continue
      }
      # Out along the driver's side to one end, across, and back to the loads
      set low [expr {($a0 - $lo) + ($a1 - $lo)}]
      set high [expr {($hi - $a0) + ($hi - $a1)}]
      if {$low <= $high} {
        set end $lo
      } else {
        set end $hi
      }
      set out [expr {abs($end - $a0)}]
      set across [expr {abs($b1 - $b0)}]
      set half [expr {($out + $across + abs($end - $a1)) / 2.0}]
      set step [expr {$b1 >= $b0 ? 1 : -1}]
      if {$half <= $out} {
        set a [expr {$a0 + ($end > $a0 ? 1 : -1) * $half}]
        set b $b0
      } elseif {$half <= $out + $across} {
        set a $end
        set b [expr {$b0 + $step * ($half - $out)}]
      } else {
        set a [expr {$end + ($a1 > $end ? 1 : -1) * ($half - $out - $across)}]
        set b $b1
      }
      note "  [$inst getName] lies across the path: repeater halfway along the way round it"
      if {$axis eq "y"} {
        return [list $a $b]
      }
      return [list $b $a]
    }
  }
  return {}
}

# Centre of a list of pins: the mean of their boxes' centres
proc eco_clock_mean {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [eco_clock_centre [$iterm getBBox]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / double([llength $iterms])}] [expr {$sy / double([llength $iterms])}]]
}

proc eco_clock_slew {block limit reach cell} {
  set um [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $um}]
  set repeaters 0
  set moved 0
  set sized 0
  set pads 0
  set widened 0
  set repeater_limit ""
  if {[info exists ::env(ECO_CLOCK_TRUNK_SLEW)] && $::env(ECO_CLOCK_TRUNK_SLEW) ne ""} {
    set repeater_limit $::env(ECO_CLOCK_TRUNK_SLEW)
  }
  foreach entry [eco_clock_slow_nets $block $limit $repeater_limit] {
    lassign $entry name over
    # An earlier edit may have taken the net or a load out (a pad behind a repeater)
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set over [lmap pin $over {
      set inst [$block findInst [lindex $pin 0]]
      if {$inst eq "NULL"} continue
      $inst findITerm [lindex $pin 1]
    }]
    if {![llength $over]} {
      continue
    }
    set driver [$net getFirstOutput]
    set names [lmap iterm $over {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      # A port or a clock gate drives it: move its buffer loads beside the driver
      if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [eco_clock_centre [$bterm getBBox]] x0 y0
        set from "port [$bterm getName]"
      } else {
        lassign [eco_clock_centre [$driver getBBox]] x0 y0
        set from [[$driver getInst] getName]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
          continue
        }
        lassign [eco_clock_centre [$inst getBBox]] x y
        if {abs($x - $x0) + abs($y - $y0) < 10 * $um} {
          continue
        }
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {round($x0)}] [expr {round($y0)}]
        incr moved
      }
      note "  clock net [$net getName] from $from: buffer loads moved beside the driver ($names)"
      continue
    }
    set master [[$driver getInst] getMaster]
    regexp {^sg13g2_buf_(\d+)$} [$master getName] -> size
    if {$size < 16} {
      set inst [$driver getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
      $inst setDoNotTouch $held
      incr sized
      note "  clock net [$net getName]: driver [$inst getName] sized to sg13g2_buf_[expr {$size * 2}] ($names)"
      continue
    }
    # A net whose loads over the limit are all repeaters of an earlier round gets wide wires
    # instead of another stage: top_route_9's third round left the four far repeaters of
    # clknet_2_2_0_clock_top_net at 155 to 195 ps at the typical corner, its driver's net still
    # reaching 500 um west
    set repeated 1
    foreach iterm $over {
      if {![string match clock_slew_* [[$iterm getInst] getName]]} {
        set repeated 0
      }
    }
    set treatment wide
    if {[info exists ::env(ECO_CLOCK_REPEATED)] && $::env(ECO_CLOCK_REPEATED) ne ""} {
      set treatment $::env(ECO_CLOCK_REPEATED)
    }
    if {$repeated && $treatment eq "trunk"} {
      # Each group of those repeaters gets one 16x repeater between the driver and the group's
      # centre, and the net loses its wide-wire rule: on top_route_9 round 5 the rule made the four
      # far repeaters slower (198 to 215 ps at typical, against 152 to 191 ps without it). The
      # repeaters join one group when within ECO_CLOCK_TRUNK_REACH of one another (single linkage);
      # one repeater for all five of release rebuild 3's round 6 drove 983 um and read 154 to
      # 190 ps at typical. Behind each of those repeaters the first pad of a balancing chain comes
      # out, so that the branches keep their stage count.
      lassign [eco_clock_centre [$driver getBBox]] x0 y0
      set trunk_reach [expr {$::env(ECO_CLOCK_TRUNK_REACH) * $um}]
      set fraction $::env(ECO_CLOCK_TRUNK_FRACTION)
      set points {}
      foreach iterm $over {
        lappend points [eco_clock_centre [$iterm getBBox]]
      }
      set count [llength $over]
      set label {}
      for {set i 0} {$i < $count} {incr i} {
        lappend label $i
      }
      set changed 1
      while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
          for {set j 0} {$j < $count} {incr j} {
            lassign [lindex $points $i] xi yi
            lassign [lindex $points $j] xj yj
            if {abs($xi - $xj) + abs($yi - $yj) <= $trunk_reach && [lindex $label $j] < [lindex $label $i]} {
              lset label $i [lindex $label $j]
              set changed 1
            }
          }
        }
      }
      set trunk_groups {}
      for {set i 0} {$i < $count} {incr i} {
        dict lappend trunk_groups [lindex $label $i] [lindex $over $i]
      }
      $net setNonDefaultRule NULL
      dict for {key pins} $trunk_groups {
        lassign [eco_clock_mean $pins] cx cy
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set detour [eco_clock_detour $block $x0 $y0 $cx $cy]
        if {[llength $detour]} {
          lassign $detour px py
        } else {
          set px [expr {$x0 + $fraction * ($cx - $x0)}]
          set py [expr {$y0 + $fraction * ($cy - $y0)}]
        }
        lassign [eco_clock_site $block $px $py $cx $cy] px py
        set made [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {eco_clock_pin $iterm}] \
          -location [list [expr {$px / $um}] [expr {$py / $um}]] \
          -buffer_name clock_trunk_slew_$::eco_clock_repeaters -net_name clock_trunk_slew_${::eco_clock_repeaters}_net]
        incr ::eco_clock_repeaters
        $net setDoNotTouch $net_held
        set repeater [sta::sta_to_db_inst $made]
        [[$repeater findITerm X] getNet] setSigType CLOCK
        incr repeaters
        set out 0
        foreach iterm $pins {
          set below [[[$iterm getInst] findITerm X] getNet]
          foreach load [$below getITerms] {
            if {[$load isInputSignal] && [string match clock_pad_* [[$load getInst] getName]]} {
              remove_pad $block [$load getInst]
              incr pads
              incr out
              break
            }
          }
        }
        set group_names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        note "  clock net [$net getName]: repeater [$repeater getName] for its repeaters ($group_names), $out pads taken out behind them"
      }
      continue
    }
    if {$repeated} {
      assign_ndr -ndr [eco_clock_wide_rule] -net [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr widened
      note "  clock net [$net getName]: wide wires ([eco_clock_wide_rule]) for its repeaters ($names)"
      continue
    }
    # Group the loads: each over the limit starts a group or joins one within reach of its first
    # load, and every other load that lies within reach of a group joins it
    lassign [eco_clock_centre [$driver getBBox]] x0 y0
    set groups {}
    foreach iterm $over {
      lassign [eco_clock_centre [$iterm getBBox]] x y
      set joined 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] gx gy pins
        if {abs($x - $gx) + abs($y - $gy) <= $reach} {
          lset groups $g [list $gx $gy [concat $pins [list $iterm]]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm in $over} {
        continue
      }
      lassign [eco_clock_centre [$iterm getBBox]] x y
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] gx gy pins
        if {abs($x - $gx) + abs($y - $gy) <= $reach} {
          lset groups $g [list $gx $gy [concat $pins [list $iterm]]]
          break
        }
      }
    }
    foreach group $groups {
      lassign $group gx gy pins
      lassign [eco_clock_mean $pins] cx cy
      # A group beside the driver gains nothing from a repeater
      if {abs($cx - $x0) + abs($cy - $y0) < $reach} {
        note "  clock net [$net getName]: loads over the limit beside its 16x driver, left as they are"
        continue
      }
      # Loads held against repair (the tree's pad buffers) are freed for the insertion and held again
      set held {}
      foreach iterm $pins {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
          lappend held $inst
          $inst setDoNotTouch 0
        }
      }
      set net_held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set name clock_slew_$::eco_clock_repeaters
      while {[$block findInst $name] ne "NULL"} {
        incr ::eco_clock_repeaters
        set name clock_slew_$::eco_clock_repeaters
      }
      incr ::eco_clock_repeaters
      lassign [eco_clock_site $block [expr {($x0 + $cx) / 2.0}] [expr {($y0 + $cy) / 2.0}] $cx $cy] px py
      set made [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {eco_clock_pin $iterm}] \
        -location [list [expr {$px / $um}] [expr {$py / $um}]] \
        -buffer_name $name -net_name ${name}_net]
      # The new instance may carry another name than the one asked for
      set repeater [sta::sta_to_db_inst $made]
      $net setDoNotTouch $net_held
      foreach inst $held {
        $inst setDoNotTouch 1
      }
      [[$repeater findITerm X] getNet] setSigType CLOCK
      incr repeaters
      foreach iterm $pins {
        set inst [$iterm getInst]
        if {[string match clock_pad_* [$inst getName]]} {
          remove_pad $block $inst
          incr pads
        }
      }
      note "  clock net [$net getName]: repeater [$repeater getName] for [llength $pins] loads ([llength $over] over the limit on the net)"
    }
  }
  note "clock slew: $repeaters repeaters, $pads pads taken out behind them, $sized drivers sized up, $moved buffers moved, $widened nets on wide wires"
  return [list $repeaters $pads $sized $moved $widened]
}
set ::eco_clock_repeaters 0

# Antenna diodes on clock nets that lie beyond reach of every other pin of their net
# The flow puts a diode beside each far input of a long net on the global route
# (antennas_grt.tcl), clock nets too; where the third ECO round then moved that input, the diode
# stayed behind. top_route_16's dac_clk ran 392 um from its port to such a diode (antenna_long_866)
# past the two buffers beside the port, and its buffers read 158 ps at the typical corner. A diode
# beyond ECO_CLOCK_DIODE_REACH um of every other pin comes out; the round's antenna check and repair
# after its detailed route (eco_route.tcl) put a diode back where a net needs one.
proc eco_clock_stranded_diodes {block reach} {
  set um [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $um}]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set diodes {}
    set others {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $iterm
      } else {
        lappend others [eco_clock_centre [$iterm getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others [eco_clock_centre [$bterm getBBox]]
    }
    foreach iterm $diodes {
      lassign [eco_clock_centre [$iterm getBBox]] x y
      set near 0
      foreach other $others {
        lassign $other ox oy
        if {abs($x - $ox) + abs($y - $oy) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        set inst [$iterm getInst]
        note "  diode [$inst getName] on clock net [$net getName] beyond reach of its other pins, taken out"
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  note "clock nets' stranded diodes taken out: $removed"
  return $removed
}
