# Partition views for the top
# Run once for each corner, in a session of its own: with several corners loaded, every view gets
# the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set project [file normalize [file join [file dirname [info script]] .. ..]]
set build $project/build/utx_chan
if {[info exists ::env(WORK_HOME)]} {
  set build $::env(WORK_HOME)
}
set results $build/results/ihp-sg13g2/utx_chan/base
set views $build/views
if {[info exists ::env(VIEWS_OUTPUT)]} {
  set views $::env(VIEWS_OUTPUT)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
file mkdir $views

# Libraries of one corner
set platform_lib $flow_home/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
puts "Reading the $corner corner"
read_liberty $platform_lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_suffix.lib
}
read_db $results/6_final.odb

# Scale the extracted capacitance as sign-off does at this corner
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set file [open $results/6_final.spef]
set nominal [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" nominal]} {
  error "views.tcl: no *C_UNIT 1 PF line in $results/6_final.spef"
}
set scaled $views/utx_chan_$corner.spef
set file [open $scaled w]
puts -nonewline $file $nominal
close $file
unset nominal
read_spef $scaled

# Constraints without a driver on the clock pin
set ::env(CHAN_SDC_MODE) views
set ::clock_tree_built 1
read_sdc $project/constraints/utx_chan.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency -clock core_clk

# Write the timing model
puts "Writing $views/utx_chan_$corner.lib"
write_timing_model -library_name utx_chan_$corner $views/utx_chan_$corner.lib

# Write the abstract, netlist and parasitics once
# TopMetal2 holds only fill, clear of the lanes for the top's supply straps, so it is taken out
# of this session before the abstract is written, or the abstract would block the whole layer.
if {$corner eq "typ"} {
  foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
      odb::dbFill_destroy $fill
    }
  }
  puts "Writing the abstract, netlist and parasitics"
  write_abstract_lef -bloat_occupied_layers $views/utx_chan.lef
  write_verilog $views/utx_chan.v
  file copy -force $results/6_final.spef $views/utx_chan.spef
}
