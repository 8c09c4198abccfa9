# Scripted fix stage on the ECO's routed database: route the nets that the ECO left unrouted and
# take out filler that overlaps other cells
# top_route_9's ECO left 24 nets of its slow session unrouted: the hold session's incremental global
# route only routes nets that change in its own session. Its last filler placement also overlapped
# 155 filler cells with the decap that the antenna rounds had put back. This stage reads
# ECO_FIX_INPUT (a routed, filled database), mends both and writes ECO_FIX_OUTPUT.
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_FIX_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join $flow_dir fastroute.tcl]

# Filler that overlaps another cell
set removed 0
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [string match FILLER_* [$inst getName]]} {
    lappend cells $inst
  }
}
set others {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend others [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  if {![dict exists $others [$box yMin]]} {
    continue
  }
  foreach span [dict get $others [$box yMin]] {
    lassign $span x0 x1
    if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
note "fix: filler cells overlapping decap taken out: $removed"
check_placement -verbose

# Drivers over a capacitance or slew limit on the round's extracted wires get the next size
# top_route_9's third round read one flip-flop output at 0.30 pF against 0.30 at the slow corner
# (u_regs.config_read_data[7]) after its route. A resized cell is placed again with the others held,
# the decap beside it is taken out first and put back after, and its nets lose their wires, so that
# the route below takes them.
if {[info exists ::env(ECO_FIX_PARASITICS)] && $::env(ECO_FIX_PARASITICS) ne ""} {
  read_extracted $::env(ECO_FIX_PARASITICS)
  set um [$block getDbUnitsPerMicron]
  set resized {}
  dict for {name entry} [violator_drivers] {
    set inst [lindex $entry 0]
    set bigger [expr {[[$inst getMaster] isBlock] ? "NULL" : [larger_master [$inst getMaster]]}]
    if {$bigger eq "NULL"} {
      note "fix: left over a limit: $name (no larger size of [[$inst getMaster] getName])"
      continue
    }
    note "fix: $name drives a net over a limit: [$inst getName] sized from [[$inst getMaster] getName] to [$bigger getName]"
    $inst swapMaster $bigger
    lappend resized $inst
  }
  if {[llength $resized]} {
    # Take out the filler and decap in the resized cells' rows within 10 um
    foreach inst $resized {
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} {
          continue
        }
        set near [$other getBBox]
        if {[$near yMin] == [$box yMin] && [$near xMax] > [$box xMin] - 10 * $um && [$near xMin] < [$box xMax] + 10 * $um} {
          odb::dbInst_destroy $other
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
    check_placement -verbose
    foreach inst $resized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    source [file join $flow_dir supplies.tcl]
    global_connect
  }
}

# Nets that the round's route left in two or more pieces (route_opens.py lists them in ECO_FIX_OPENS)
# lose their wires here, so that the route below takes them whole. Release rebuild 3's sixth round
# left one clock net so, with no violation reported by the router.
set pieces 0
if {[info exists ::env(ECO_FIX_OPENS)] && $::env(ECO_FIX_OPENS) ne ""} {
  set file [open $::env(ECO_FIX_OPENS)]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_fix.tcl: net $name of $::env(ECO_FIX_OPENS) is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr pieces
  }
  close $file
}
note "fix: nets in two or more pieces, wires taken out: $pieces"

# Nets with two or more pins and no wire
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open $net
  }
}
note "fix: nets without a wire: [llength $open]"

# Route them: the metal fill comes out first and goes back after
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set ::all_args [list -output_drc $::env(ECO_REPORTS)/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1]
if {[llength $open]} {
  global_route -start_incremental
  set open [mark_for_routing $open]
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_fix.rpt
  # The router takes its guides from a file, as the ECO's route does: without them a first trial of
  # this stage routed none of the 24 nets
  write_guides $::env(ECO_FIX_OUTPUT)/eco_fix.guide
  read_guides $::env(ECO_FIX_OUTPUT)/eco_fix.guide
  detailed_route {*}$::all_args
}
set still 0
foreach net $open {
  if {[$net getWire] eq "NULL"} {
    incr still
  }
}
note "fix: nets still without a wire: $still"

# Antenna rounds as in the ECO's route
# The 24 nets that top_route_9's fix stage routed without them left 3 nets over the rule on Metal3
# (ratios 288 to 502). On a layout without violations the first check ends the rounds.
set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) 3
set ::env(ANTENNA_CLEARANCE) 20
source [file join $flow_dir antennas.tcl]
check_antennas -report_file $::env(ECO_REPORTS)/eco_fix_antenna.rpt
global_connect
# The routed database before metal fill, for the decap check, as the ECO's route writes it
write_db $::env(ECO_FIX_OUTPUT)/5_3_eco_route.odb
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(ECO_FIX_OUTPUT)/6_1_fill.odb
set sdc [file rootname $::env(ECO_FIX_INPUT)].sdc
if {[file normalize $sdc] ne [file normalize $::env(ECO_FIX_OUTPUT)/6_1_fill.sdc]} {
  file copy -force $sdc $::env(ECO_FIX_OUTPUT)/6_1_fill.sdc
}
close $summary
