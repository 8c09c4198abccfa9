# Metal-only fix: TIMING_OFFSET writes wait for phases 9 and 10
# Release 1.0's top took a TIMING_OFFSET write in any phase, so a judgement could read the old
# integer part and the new fraction. The fix holds start_write of such a write until the scheduler's
# phase is 9 or 10. It is built from spare groups beside the logic and along the way from the phase
# counter, and every other cell stays where it is, so only nets change.
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file join $flow_dir fastroute.tcl]

# Find a cell that the fix reads or drives
proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_offset.tcl: no cell $name in $::env(ECO_INPUT)"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_offset.tcl: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Registers of the address decode and the tick phase
foreach bit {2 3 4 7 8 9 10 11} {
  set address($bit) [pin_net [find_cell "u_regs.aw_addr\\\[$bit\\\]\$_DFFE_PP_"] Q]
}
foreach bit {1 2 3} {
  set phase($bit) [pin_net [find_cell "u_scheduler.phase\\\[$bit\\\]\$_DFF_PN0_"] Q]
}

# Gate of start_write
# Synthesis names start_write's driver _08022_ (nor2b of the bus state and the held flags), and
# the layout keeps that name. Its output is checked against the loads that start_write has in
# the synthesised netlist, so that a rebuilt layout with other names stops here.
set start_gate [find_cell _08022_]
set start_old [pin_net $start_gate Y]
set loads {}
foreach iterm [$start_old getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [[$iterm getInst] getName]
  }
}
foreach expected {u_regs.config_write$_SDFFE_PP1P_ _08029_ _10744_ _13956_ _14216_} {
  if {$expected ni $loads} {
    error "eco_offset.tcl: [$start_gate getName]/Y does not reach $expected, so it is not start_write"
  }
}
note "offset fix: start_write is [$start_old getName], [llength $loads] loads"

# List the spare groups within 150 um of the cells that the fix reads or drives
set um [$block getDbUnitsPerMicron]
set anchors [list $start_gate]
foreach bit {2 3 4 7 8 9 10 11} {
  lappend anchors [find_cell "u_regs.aw_addr\\\[$bit\\\]\$_DFFE_PP_"]
}
foreach bit {1 2 3} {
  lappend anchors [find_cell "u_scheduler.phase\\\[$bit\\\]\$_DFF_PN0_"]
}
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_(nand2|nor2|inv|mux2|flop)_\d+$} [$inst getName] -> group kind]} {
    dict lappend members $group $inst
  }
}
note "offset fix: spare groups within 150 um of the logic, in um"
set nearby {}
dict for {group cells} $members {
  set x 0.0
  set y 0.0
  set free {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $um / [llength $cells]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $um / [llength $cells]}]
    set loose 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL" && \
          ![string match ${group}_low_* [$net getName]] && ![string match ${group}_high [$net getName]]} {
        set loose 0
      }
    }
    if {$loose} {
      dict incr free [lindex [split [$inst getName] _] end-1]
    }
  }
  set nearest 1e9
  foreach anchor $anchors {
    set box [$anchor getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $um - $x, ([$box yMin] + [$box yMax]) / 2.0 / $um - $y)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest <= 150} {
    set counts [lmap kind {nand2 nor2 inv mux2 flop} {expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}}]
    lappend nearby [format "  %s (%.0f, %.0f) %s, %.0f" $group $x $y [join $counts /] $nearest]
  }
}
note "  group (x, y) free nand2/nor2/inv/mux2/flop, nearest logic"
foreach line [lsort $nearby] {
  note $line
}

# Spare cells, each with every input still on its group's tie net
set used {}
proc spare {group kind index} {
  set inst [find_cell ${group}_${kind}_$index]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match ${group}_low_* [[$iterm getNet] getName]]} {
      error "eco_offset.tcl: [$inst getName]/[[$iterm getMTerm] getName] is already in use"
    }
  }
  lappend ::used $inst
  # A spare in use is logic, no longer held against repair
  $inst setDoNotTouch 0
  return $inst
}

# A spare flop, with its reset still tied high and its clock on the core clock tree
proc spare_flop {group index} {
  set inst [find_cell ${group}_flop_$index]
  if {[[$inst findITerm D] getNet] ne [[ord::get_db_block] findNet ${group}_low_gates] || \
      [[$inst findITerm RESET_B] getNet] ne [[ord::get_db_block] findNet ${group}_high] || \
      [[$inst findITerm Q] getNet] ne "NULL"} {
    error "eco_offset.tcl: [$inst getName] is already in use"
  }
  lappend ::used $inst
  return $inst
}

# Take out the metal fill, which goes back after the route
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

global_route -start_incremental

# Connect a pin, keeping the nets whose pins change for the route
set touched {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

# Make a net of the fix, or find one made by an earlier row of the patch
proc fix_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet eco_offset_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_offset_$name]
    lappend ::touched $net
  }
  return $net
}

# The patch, one row a cell: group, kind, index, then pin and net pairs
# A net named in address(), phase() or start_old is the design's own; any other is made here.
# upper_miss is low when address bits 11, 10, 9 and 7 are low, word_miss when bits 4 and 3 are low
# and bit 2 is high, and other_write when bit 8 is high as well (TIMING_OFFSET, 0x100 + 0x20 c + 4).
# window_next decodes phases 8 and 9 beside the phase counter, and the spare flop beside the register
# block turns it into window, open in phases 9 and 10. The mux passes start_write for other writes,
# and start_write within the window for TIMING_OFFSET.
# The 770 um from the phase counter to the register block run through an inverter in each of the
# three groups between, because diodes would add cells. Run whole into the flop's input, the wire
# broke the antenna rule on Metal3 (ratio 759 against 200) in a trial.
set patch {
  {spare_3_1 nor2 0 A address(11) B address(10) Y high_clear}
  {spare_3_1 nor2 1 A address(9) B address(7) Y low_clear}
  {spare_3_1 nand2 0 A high_clear B low_clear Y upper_miss}
  {spare_4_1 nor2 0 A address(4) B address(3) Y word_clear}
  {spare_3_1 nand2 1 A word_clear B address(2) Y word_miss}
  {spare_4_1 nor2 1 A upper_miss B word_miss Y decode_match}
  {spare_4_1 nand2 0 A address(8) B decode_match Y other_write}
  {spare_8_1 inv 0 A phase(3) Y phase_low}
  {spare_8_1 nor2 0 A phase_low B phase(2) Y phase_upper}
  {spare_8_1 inv 1 A phase_upper Y phase_upper_n}
  {spare_8_1 nor2 1 A phase_upper_n B phase(1) Y window_next_8}
  {spare_7_1 inv 0 A window_next_8 Y window_next_7}
  {spare_6_1 inv 0 A window_next_7 Y window_next_6}
  {spare_5_1 inv 0 A window_next_6 Y window_next_5}
  {spare_4_1 inv 1 A window_next_5 Y window_next}
  {spare_4_1 flop 0 D window_next Q window}
  {spare_4_1 nand2 1 A start_raw B window Y start_window_n}
  {spare_4_1 inv 0 A start_window_n Y start_window}
  {spare_4_1 mux2 0 S other_write A0 start_window A1 start_raw X start_old}
}

# Take start_write's driver onto a net of its own, which the mux then drives on
attach $start_gate Y [fix_net start_raw]

# Wire the spare cells
# The flop's clock stays on the core clock tree and its reset stays tied high.
foreach row $patch {
  set pins [lassign $row group kind index]
  set cell [expr {$kind eq "flop" ? [spare_flop $group $index] : [spare $group $kind $index]}]
  foreach {pin name} $pins {
    if {[regexp {^(address|phase)\((\d+)\)$} $name -> array bit]} {
      set net [set ${array}($bit)]
    } elseif {$name eq "start_old"} {
      set net $start_old
    } else {
      set net [fix_net $name]
    }
    attach $cell $pin $net
  }
}

note "offset fix: [llength $used] spare cells in use"
foreach inst $used {
  note "  [$inst getName] ([[$inst getMaster] getName])"
}

# Route the nets whose pins changed
set nets {}
foreach net $touched {
  if {$net ni $nets} {
    lappend nets $net
  }
}
note "offset fix: [llength $nets] nets to route"
foreach net $nets {
  note "  [$net getName]"
}
set nets [mark_for_routing $nets]
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_offset.rpt
write_guides $::env(ECO_OUTPUT)/eco_offset.guide
read_guides $::env(ECO_OUTPUT)/eco_offset.guide
set ::all_args [list -output_drc $::env(ECO_REPORTS)/eco_offset_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args

# Check the route
# Diodes would add cells, which a metal-only change can't, so an antenna miss stops the stage.
set unrouted 0
foreach net $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    note "offset fix: [$net getName] is left with one pin"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    note "offset fix: [$net getName] has no wire"
    incr unrouted
  }
}
set antenna [check_antennas -report_file $::env(ECO_REPORTS)/eco_offset_antenna.rpt]
note "offset fix: $unrouted nets without a wire, antenna check [expr {$antenna ? {failed} : {passed}}]"
if {$unrouted || $antenna} {
  error "eco_offset.tcl: the route left $unrouted nets without a wire or broke the antenna rule"
}

# Put the metal fill back
source [file join $flow_dir supplies.tcl]
global_connect
write_db $::env(ECO_OUTPUT)/5_3_eco_route.odb
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(ECO_OUTPUT)/6_1_fill.odb
file copy -force [file join [file dirname $::env(ECO_INPUT)] 6_1_fill.sdc] $::env(ECO_OUTPUT)/6_1_fill.sdc
close $summary
