# ECO libraries and figures
set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set queue RM_IHPSG13_2P_256x32_c2_bm_bist
set views $::env(CHAN_VIEWS)
file mkdir $::env(ECO_OUTPUT) $::env(ECO_REPORTS)
set summary [open $::env(ECO_REPORTS)/eco.rpt a]
proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

# Libraries of both corners and the routed database
define_corners slow fast
foreach {corner cells memory} [list slow sg13g2_stdcell_slow_1p08V_125C ${queue}_slow_1p08V_125C \
                                    fast sg13g2_stdcell_fast_1p32V_m40C ${queue}_fast_1p32V_m55C] {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $sram/lib/$memory.lib
  read_liberty -corner $corner $views/utx_chan_$corner.lib
}
# Read the extracted parasitics at both corners
proc read_extracted {prefix} {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# Figures of the moment: worst slack both ways and the electrical misses
proc figures {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  note [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $cap]
}

