# Metal fill rules
# The routing leaves Metal2 to TopMetal2 below the kit's global density minimum (35% on Metal2 to
# Metal5, 25% on the top metals), and Metal5 and the top metals must also stay under 60% and 70%.
# Metal1 passes on the cells alone. Fill keeps the kit's filler width and spacing (1.0 and
# 0.42 um, 5.0 and 3.0 um on the top metals) and stands 0.42 um off other metal, with narrow shapes
# along each layer's direction for the gaps between wires. Metal5 is nearly empty, so its fill is
# spaced wider to stay under the maximum. Metal2 takes upright shapes of every width from 1.0 to
# 5.0 um before the small ones: with the three widths alone, chan_route_10 held 34.68% of Metal2
# against the minimum of 35% (M2.j); on the same routed database these rules add 29,953 um2 of fill.
set layers {
  Metal2    {10  {5.0 3.0 2.0 1.5 1.0 3.0 2.0 1.0 1.0} {5.0 5.0 5.0 5.0 5.0 3.0 2.0 2.0 1.0} 0.42 0.42}
  Metal3    {30  {5.0 5.0 3.0 2.0 1.0}     {5.0 1.0 3.0 2.0 1.0}     0.42 0.42}
  Metal4    {50  {5.0 1.0 3.0 2.0 1.0}     {5.0 5.0 3.0 2.0 1.0}     0.42 0.42}
  Metal5    {67  {5.0}                     {5.0}                     1.2  0.5}
  TopMetal1 {126 {10.0 5.0}                {10.0 5.0}                3.0  3.0}
  TopMetal2 {134 {10.0 5.0}                {10.0 5.0}                3.0  3.0}
}

# Write the rules for density_fill
set entries {}
foreach {name rule} $layers {
  lassign $rule number widths heights space_to_fill space_to_non_fill
  lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
    "non-opc": {"datatype": 22, "width": [%s], "height": [%s],
      "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $name $number $name [join $widths ", "] [join $heights ", "] $space_to_fill $space_to_non_fill]
}
set rules $::env(RESULTS_DIR)/fill_rules.json
set file [open $rules w]
puts $file "{\"layers\": {[join $entries {, }]}, \"outline\": {\"layer\": 39, \"datatype\": 4}}"
close $file
set ::env(FILL_CONFIG) $rules
puts "Fill rules written to $rules"
