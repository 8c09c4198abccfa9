# Layer adjustments for global routing
# Metal2 carries most pin access, so it is held back most. Metal3 keeps 65% of its tracks: at 50%,
# the east-west buses in the strip above the queues overflowed on the smaller die of run 8.
# Placement saw only the uniform setting, or it would have inflated every cell.
# TopMetal1 keeps half of its tracks: its wires are 1.64 um wide with 1.64 um spacing on a 2.28 um
# pitch, so no two neighbouring tracks can both carry a wire. Over the queue SRAMs it is the only
# north-south layer, and at 0.15 the global route filled neighbouring tracks there that the detailed
# route could not use (top_route_10).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.5

# Protect the partitions' edges against antenna charge
# The partition's abstract states no gate or diffusion area, so the antenna checker can't see the
# gates behind its inputs or the driver behind its outputs. A diode beside each input pin, and beside
# each top-level gate that an output drives, covers both sides.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] diode_cell.tcl]

# Add a diode centred near x y on a net
proc edge_diode {block master pin name net x y um} {
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {round(($x - [$master getWidth] / 2.0 / $um) / 0.48) * round(0.48 * $um)}]
  $inst setLocation $left [expr {round($y * $um)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
}

set inputs 0
set loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set edge [expr {[[$inst getBBox] yMin] / double($um) - 8.0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      edge_diode $block $diode $diode_pin "antenna_in_[incr inputs]" $net \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] $edge $um
      continue
    }

    # Add one beside each standard cell that this output drives
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] x y
      edge_diode $block $diode $diode_pin "antenna_out_[incr loads]" $net [expr {$x / double($um)}] \
        [expr {$y / double($um)}] $um
    }
  }
}
puts "Edge diodes: $inputs on partition inputs, $loads beside gates that partition outputs drive"

source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement

# Rebalance the clock tree on global-route parasitics before the flow's own global route and repair
source [file join [file dirname [info script]] clock_rebalance.tcl]
