# ECO repair on the routed top, slow corner: design rules and setup
# Each corner is repaired in a session of its own, as sign-off reads them: with both corners in one
# session the divided clock axil_clk takes one latency up to its gate for both, and top_route_8's
# ECO read hold +0.110 ns on u_regs.s_axil_rdata[28] into u_scheduler.timestamp[31]/SCD where
# sign-off, and a session with the fast corner alone, read -0.033 ns. Hold follows in eco_hold.tcl.
file delete $::env(ECO_REPORTS)/eco.rpt
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join $flow_dir fastroute.tcl]

read_extracted $::env(ECO_REPORTS)/before

figures "routed, extracted"
report_checks -path_delay max -group_path_count 3 -format end > $::env(ECO_REPORTS)/setup_before.rpt
report_checks -path_delay min -group_path_count 3 -format end > $::env(ECO_REPORTS)/hold_before.rpt

# Record each instance's master and place, and each net's pins, to find what the repair touched
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins [$net getName] [net_pins $net]
}

# Keep the record for the hold session
set file [open $::env(ECO_OUTPUT)/eco_state.tcl w]
puts $file "# Written by eco_repair.tcl: masters, places and net pins of the routed database"
puts $file [list set masters $masters]
puts $file [list set pins $pins]
close $file

# Take out the fill cells and decap, and lock every placed cell
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr spacers
  }
}
note "fill and decap cells taken out: $spacers"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair on the extracted parasitics
# New nets have no extracted wires, so the estimate from placement stands in for them.
global_route -start_incremental
# Clock-tree slew, in a round that sets ECO_CLOCK_SLEW (eco_clock.tcl)
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  source [file join $flow_dir eco_clock.tcl]
  if {[info exists ::env(ECO_CLOCK_DIODE_REACH)] && $::env(ECO_CLOCK_DIODE_REACH) ne ""} {
    eco_clock_stranded_diodes $block $::env(ECO_CLOCK_DIODE_REACH)
  }
  eco_clock_slew $block $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_REACH) $::env(ECO_CLOCK_REPEATER)
  figures "after the clock-slew repair"
}
# Clock skew against the partitions' registers, in a round that sets ECO_CLOCK_SKEW (eco_skew.tcl)
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW) ne ""} {
  if {[info procs eco_clock_mean] eq ""} {
    source [file join $flow_dir eco_clock.tcl]
  }
  source [file join $flow_dir eco_skew.tcl]
  eco_clock_skew $block $::env(ECO_CLOCK_SKEW) $::env(CLOCK_PAD_STEP)
  figures "after the clock-skew repair"
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
figures "after repair_design"

# Give the new repeaters at least a 4x drive
# repair_design sizes the repeaters that it adds on long nets by its estimate from placement: on
# top_route_8, and again in a trial of this ECO on its database, 1x repeaters on the partitions'
# mb_addr nets drove 0.34 to 0.37 pF once routed, against 0.30 pF.
set repeaters 0
foreach inst [$block getInsts] {
  # The skew step's pads (eco_skew.tcl) keep their balancing size
  if {![dict exists $masters [$inst getName]] && [regexp {^sg13g2_buf_(1|2)$} [[$inst getMaster] getName]] && \
      ![string match clock_pad_skew_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    incr repeaters
  }
}
note "new repeaters given a 4x drive: $repeaters"

# Size up the drivers that are still over a limit on the extracted wires
# repair_design judges the nets by its own estimate from placement, which reads up to a third less
# capacitance on some long nets than the extraction. A driver with a larger size in the library
# gets it, up to three times; any other gets a strong buffer beside it for all of its loads.
set sized 0
set buffered 0
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers [violator_drivers]
  dict for {name entry} $drivers {
    lassign $entry inst iterm net_name
    # The clock tree is the flow's, balanced by pads held against repair: it is left as it is
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK" || \
        [regexp {^(clkbuf_|clock_)} [$inst getName]]} {
      note "  left over a limit: $name (clock tree)"
      continue
    }
    set bigger [expr {[[$inst getMaster] isBlock] ? "NULL" : [larger_master [$inst getMaster]]}]
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      incr sized
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    set box [$iterm getBBox]
    set um [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins $loads \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]] \
      -buffer_name eco_drive_$buffered -net_name eco_drive_${buffered}_net
    incr buffered
  }
}
# Nets behind a new buffer keep their old extracted wires until they are routed, so this list
# can name pins that the buffers have already relieved.
foreach name [electrical_violators] {
  note "  over a limit on the old wires: $name"
}
note "drivers sized up on extracted wires: $sized, buffers added: $buffered"
figures "after driver sizing"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
figures "after setup repair"

# The hold session goes on from here
write_db $::env(ECO_OUTPUT)/5_eco_setup.odb
close $summary
