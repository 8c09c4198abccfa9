# Figures after the ECO
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_OUTPUT)/6_1_fill.odb
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_extracted $::env(ECO_REPORTS)/after
figures "after the ECO, extracted"
report_checks -path_delay max -group_path_count 3 -format end > $::env(ECO_REPORTS)/setup_after.rpt
report_checks -path_delay min -group_path_count 3 -format end > $::env(ECO_REPORTS)/hold_after.rpt
close $summary
