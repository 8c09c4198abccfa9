# Top power grid
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($um)}]
set core_bottom [expr {[$core yMin] / double($um)}]
set core_top [expr {[$core yMax] / double($um)}]

# Connect cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the macros by master
set partitions {}
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "utx_chan"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend queues $inst
  }
}
puts "Grid over [llength $partitions] partitions and [llength $queues] SRAMs"

# Core grid: Metal1 rails and TopMetal1 straps
# The straps run north to south through the south band. The partitions' abstracts block TopMetal1,
# so the straps stop at the partition row.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Space the south band's straps at a twelfth of the partition pitch, with a pair centred on every
# channel, so that none stands within 40 um of a queue's end. Where straps at a 75.6 um pitch
# crossed the ends of u_queue1, their via stacks left the buses turning past them no horizontal
# room, and global routing overflowed there.
set boxes [lsort -real -index 0 [lmap inst $partitions {
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($um)}] [expr {[$box xMax] / double($um)}]
}]]
set south_pitch [expr {([lindex $boxes 1 0] - [lindex $boxes 0 0]) / 12.0}]
set first_channel [expr {([lindex $boxes 0 1] + [lindex $boxes 1 0]) / 2.0}]
set south_offset_x [expr {fmod($first_channel - 4.0 - $core_left, $south_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch [format %.3f $south_pitch] \
  -offset [format %.3f $south_offset_x]
puts "South band straps: pairs at [format %.2f $south_pitch] um, the first VDD strap centred at [format %.2f [expr {$core_left + $south_offset_x}]]"

# Place one TopMetal1 pair centred in each channel between partitions
# Over the partition row these pairs and the partitions' own straps are the only north to south
# conductors, so they take 8 um each and leave 5 um to the partitions in a 30 um channel.
# An offset gives the centre of the pair's first strap, here and below.
set chan_boxes {}
set chan_top 0.0
set chan_bottom 1e9
foreach inst $partitions {
  set box [$inst getBBox]
  lappend chan_boxes [list [expr {[$box xMin] / double($um)}] [expr {[$box xMax] / double($um)}]]
  set chan_top [expr {max($chan_top, [$box yMax] / double($um))}]
  set chan_bottom [expr {min($chan_bottom, [$box yMin] / double($um))}]
}
set chan_boxes [lsort -real -index 0 $chan_boxes]
set strap_width 8.0
set strap_spacing 4.0
for {set c 1} {$c < [llength $chan_boxes]} {incr c} {
  set centre [expr {([lindex $chan_boxes [expr {$c - 1}] 1] + [lindex $chan_boxes $c 0]) / 2.0}]
  set offset [format %.2f [expr {$centre - $core_left - ($strap_width + $strap_spacing) / 2.0}]]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -offset $offset -number_of_straps 1 -pitch 100.0
  puts "Channel straps centred at [format %.2f $centre]"
}

# TopMetal2 bars along both edges, with the taps
# Each edge takes a pair of bars, VSS outside and VDD inside, centred on the chip grid's taps
# (signoff/utx_top.toml, [power]): the south pair at 10 and 26 um inside the core's south edge, the
# north pair on the whole micron that leaves at least 12 um from the upper bar's centre to the core's
# north edge, so that the taps stand about as far from the north die edge as from the south one. A
# pair is two 10 um bars 6 um apart: the kit's rule TM2.bR asks for 5 um beside a TopMetal2 line
# wider than 5 um over a parallel run of more than 50 um. The north pair also crosses the ends of the
# partitions' straps, which reach the partitions' north edge, in the 40 um lane that the partitions
# keep free of TopMetal2 fill there.
set bar_width 10.0
set bar_spacing 6.0
set bar_pitch [expr {$bar_width + $bar_spacing}]
set south_offset 10.0
set north_offset [format %.2f [expr {floor($core_top - $core_bottom - 12.0 - $bar_pitch)}]]
set north_top [expr {$core_bottom + $north_offset + $bar_pitch + $bar_width / 2.0}]
if {$north_top - $bar_width - $bar_pitch < $chan_top - 40.0 || $north_top - $bar_width > $chan_top} {
  utl::error FLW 951 "The north bars leave the partitions' north lane."
}
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing $bar_spacing \
  -offset $south_offset -number_of_straps 1 -pitch 100.0
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing $bar_spacing \
  -offset $north_offset -number_of_straps 1 -pitch 100.0 -starts_with POWER
puts "TopMetal2 bars centred at [format %.2f [expr {$core_bottom + $south_offset}]], [format %.2f [expr {$core_bottom + $south_offset + $bar_pitch}]] and [format %.2f [expr {$core_bottom + $north_offset}]], [format %.2f [expr {$core_bottom + $north_offset + $bar_pitch}]]"

# TopMetal2 straps in the partitions' strap lanes, from the south bars to the north lane
# The partitions keep their TopMetal2 fill out of 40 um lanes centred 50 um above every multiple of
# 100 um from their origin, so every TopMetal2 pair of the top lies on that grid, 30 um wide to
# keep the fill rule's space.
set lane_pitch 100.0
set strap_width 12.0
set strap_spacing 6.0
set first_lane [expr {$chan_bottom + 50.0 - $lane_pitch * floor(($chan_bottom + 50.0 - $core_bottom - $south_offset - $bar_pitch - 30.0) / $lane_pitch)}]
set last_lane [expr {$chan_bottom + 50.0 + $lane_pitch * floor(($chan_top - 40.0 - 20.0 - $chan_bottom - 50.0) / $lane_pitch)}]
set lanes [expr {int(round(($last_lane - $first_lane) / $lane_pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $lane_pitch \
  -offset [format %.2f [expr {$first_lane - ($strap_width + $strap_spacing) / 2.0 - $core_bottom}]] -number_of_straps $lanes
puts "TopMetal2 straps: $lanes pairs at $lane_pitch um, centred from [format %.2f $first_lane] to [format %.2f $last_lane]"

# Stack vias from the rails to the straps, and join the straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: vias from the TopMetal2 straps onto their TopMetal1 supply pins
define_pdn_grid -macro -name partitions -cells utx_chan -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Queues: Metal5 straps across their Metal4 supply pins
# The pitch puts a VDD strap over both the periphery (VDD!) and the array (VDDARRAY!) band.
define_pdn_grid -macro -name queues -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid queues -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid queues -layers {Metal4 Metal5}
add_pdn_connect -grid queues -layers {Metal5 TopMetal1}
