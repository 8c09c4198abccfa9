# ECO repair on the routed top, fast corner, scan shift: hold from the scan inputs
# The scan inputs' input delay counts from the mean clock arrival (constraints/utx_top.sdc), and the
# chip's flat timing takes the partitions' registers into that mean: top_route_16 read +0.022 ns from
# scan_in[9] to u_scheduler.select_ticks[2]/SCD at fast in shift at the top alone, and -0.031 ns flat
# (scripts/checks/flat_timing.py). The hold session (eco_hold.tcl) repairs hold in the flow mode and
# in func, where scan_in has no hold check. This session, between the slow session and the hold
# session in a round that sets ECO_SCAN_HOLD_MARGIN, reads the SDC in shift mode alone: the shift
# mode's input delays of the AXI4-Lite ports count from another register than the func mode's, which
# OpenSTA cannot replace in one session. Each endpoint of a path from a scan input with less slack
# than the margin gets a delay cell (ECO_SCAN_HOLD_CELL) in front of its pin, a pass at a time. The
# cell delays only the scan path: such an endpoint is a scan data pin, or the partition's scan input.
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_OUTPUT)/5_eco_setup.odb
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::env(UTX_MODE) shift
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_extracted $::env(ECO_REPORTS)/before

figures "shift mode"
set margin $::env(ECO_SCAN_HOLD_MARGIN)
set delayed 0
for {set pass 0} {$pass < 4} {incr pass} {
  set ends [find_timing_paths -from [get_ports scan_in*] -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "eco_scan_hold.tcl: the endpoint $name is a port"
    }
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_SCAN_HOLD_CELL) -load_pins $pin \
      -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] \
      -buffer_name scan_hold_$delayed -net_name scan_hold_${delayed}_net
    note [format "  scan input hold, pass %d: %s at %.3f ns gets %s" $pass $name [get_property $end slack] $::env(ECO_SCAN_HOLD_CELL)]
    incr delayed
  }
}
set left [find_timing_paths -from [get_ports scan_in*] -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
note "scan input hold: $delayed delay cells, [llength $left] endpoints still under [format %.3f $margin] ns"
figures "after scan input hold repair"
write_db $::env(ECO_OUTPUT)/5_eco_setup.odb
close $summary
