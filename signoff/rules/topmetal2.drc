# The kit's rule TM2.bR: TopMetal2 lines at least 5.0 um apart where at least one of them is wider
# than 5.0 um and their parallel run is more than 50.0 um, inductor areas aside
#
# The kit's KLayout deck measures this rule as the separation between TopMetal2 and its own wide
# part, with the default shielding, under which each wide line shields its own edges: the deck passes
# two 12 um bars 4 um apart. Here the separation is measured transparent. The spaces and widths that
# the kit's rules TM2.a and TM2.b allow (2.0 um each) keep a third line from standing between two
# edges less than 5.0 um apart. Cases: tests/cases/checks/topmetal2_*.gds (scripts/checks/topmetal2.py).

source($input, $top_cell)
report("TopMetal2 TM2.bR", $report)

topmetal2 = input(134, 0).not(input(27, 0))
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output(
  "TM2.bR", "Min. space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um: 5.0 um")
