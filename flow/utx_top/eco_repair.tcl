# ECO repair on the routed top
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
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
figures "after repair_design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
figures "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
figures "after hold repair"

# Place the new and resized cells; the others stay where they are
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Destroy the wires of every net whose pins changed, or whose cells changed master or place
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [expr {[dict exists $masters [$inst getName]] ? [dict get $masters [$inst getName]] : {}}]
      if {$was ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets to route again: [llength $touched]"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_eco.rpt

# Save the placed repair and its guides for the routing session
write_guides $::env(ECO_OUTPUT)/eco.guide
write_db $::env(ECO_OUTPUT)/5_eco_placed.odb
close $summary
