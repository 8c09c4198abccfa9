Top with TopMetal2 bar pairs 6 um apart (top_route_16)
======================================================

The top's flow at commit 7dcf4e4, on the RTL and top synthesis of top_route_15 and on chan_route_11's views, in a build folder that started empty on 2 January. The one change to the top's flow is its power grid (``flow/utx_top/pdn.tcl``): each pair of TopMetal2 bars along the south and north edges is two 10 um bars 6 um apart, where top_route_15 had two 12 um bars 4 um apart, with the bar centres, and so the six taps a rail, where they were (21.34 and 37.34 um in the south, 1869.34 and 1885.34 um in the north). Times are UTC.

Pictures of round 3's final layout: ``top_route_16_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``top_route_16_routed.png`` and ``top_route_16_clock.png`` (``flow/utx_top/pictures.tcl``).

.. image:: top_route_16_layout.png

The rule
--------

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where at least one is wider than 5 um and their parallel run is more than 50 um. top_route_15's bar pairs broke it along the die's whole width, with markers centred at (1910.16, 29.34) and (1910.16, 1877.34) um. Sign-off's drc check passed that GDS: the kit's KLayout deck, which drc runs, measures TM2.bR as the separation between TopMetal2 and its own wide part, and with the default shielding each wide line shields its own edges, so the deck finds nothing. Run by hand on two 12 um bars 4 um apart (``tests/cases/checks/topmetal2_close.gds``), the kit's deck (table ``topmetal2``) reported no marker.

``signoff/rules/topmetal2.drc`` measures the same separation transparent, and sign-off's drc check runs it at both levels as an own deck (``[decks] own``; item ``own/topmetal2``). ``scripts/checks/topmetal2.py`` runs the deck with KLayout on the four cases that ``tests/cases/checks/topmetal2_cases.py`` writes: two markers on two 12 um bars 4 um apart, one on a 12 um bar 4 um beside a 4 um line, none on two 4 um lines 3 um apart and none on two 10 um bars 6 um apart.

Partition
---------

``make views THREADS=12`` ran from 06:10 to 06:49 in an empty build folder and built chan_route_11 again. ``make -o chan -j2 release-chan release-chan-record THREADS=12`` ran beside the top's flow at commit 7dcf4e4 with ``signoff/pending`` emptied in the working tree: the release run gave SIGNOFF PASS with 31 checks, the drc check among them with the own deck on the partition's GDS (0 markers; drc took 1,873 s), and the recording run left the partition's rows of ``runs/signoff.csv`` unchanged.

Top flow
--------

``make -o views -o chan top THREADS=12`` ran from 06:49 to 08:57. The floorplan's grid step printed ``TopMetal2 bars centred at 21.34, 37.34 and 1869.34, 1885.34`` and 17 strap pairs from 156.52 to 1756.52 um, as in top_route_15.

- Base flow, 06:49 to 07:31: global route with no overflow (Metal2 25.56% used, Metal3 31.14%, Metal5 20.51%, TopMetal1 1.09%); detailed route 9086, 1651, 1523, 133, 27, 21, 21, 1, 1 and 0 violations, then antenna round 0 on 6 nets (88, 9, 2 and 0 violations) and round 1 with none. These counts are top_route_15's: the top routes signals up to TopMetal1, below the bars.
- ECO rounds, from ``reports/eco*/eco.rpt`` and ``eco_route.log`` (flow mode unless ``func`` is named):

.. code-block:: text

   round 1 (07:31 to 08:08)
   routed, extracted: setup -1.597 ns, hold -0.084 ns, 21 slew and 7 capacitance misses
   after func hold repair: setup 1.994 ns, hold 0.120 ns, 0 slew and 0 capacitance misses
   nets to route again: 1410
   route 6532, 1255, 1133, 27, 16, 16, 0; antenna round 0: 10 nets, 13 diodes, route 392, 30, 7, 2, 2, 0; round 1: none
   after the ECO, extracted, slow corner, func mode: setup -0.775 ns, hold 0.200 ns
   after the ECO, extracted, fast corner, func mode: setup 1.836 ns, hold 0.100 ns

   round 2 (08:08 to 08:37)
   after setup repair: setup 0.150 ns, hold 0.200 ns, 0 slew and 0 capacitance misses
   nets to route again: 58
   route 974, 360, 344, 1, 0; antenna round 0: 4 nets, 11 diodes, route 277, 16, 15, 10, 7, 7, 0; round 1: none
   after the ECO, extracted, slow corner, func mode: setup 0.124 ns, hold 0.209 ns
   after the ECO, extracted, fast corner, func mode: setup 2.242 ns, hold 0.100 ns

   round 3 (08:37 to 08:57)
   clock slew: 34 repeaters, 43 pads taken out behind them, 3 drivers sized up, 2 buffers moved, 0 nets on wide wires
   after func hold repair: setup 2.297 ns, hold 0.051 ns, 0 slew and 0 capacitance misses
   nets to route again: 395
   route 1656, 383, 348, 4, 2, 2, 2, 2, 0; antenna round 0: none
   after the ECO, extracted, slow corner, func mode: setup 0.187 ns, hold 0.250 ns
   after the ECO, extracted, fast corner, func mode: setup 2.243 ns, hold 0.029 ns

The fix stages of the three rounds found no filler over decap and no net without a wire or in pieces. Round 3's final layout passes ``scripts/checks/topmetal2.py`` run on its GDS (``--gds .../eco3/6_final.gds --top-cell utx_top``): 0 markers.

Sign-off
--------

``make -j2 release-top release-top-record THREADS=12`` started at 09:53 at commit 7dcf4e4, with the document edits of this record's commit in the working tree and ``signoff/pending`` emptied there.

- The recording run passed its eight checks and wrote the top's figures into ``runs/signoff.csv``: setup +0.187 ns at slow (func and bist, ``u_mbist.expect_d2`` to ``u_mbist.queue_fail[2]``), hold +0.022 ns at fast (shift mode, ``scan_in[9]`` to ``u_scheduler.select_ticks[2]``'s ``SCD`` pin; +0.029 ns in func and bist, ``u_regs.config_data[9]`` to ``u_regs.cfg_wdata[9]``), 199.03 mW with the partitions, cell area 468,090 um2, wire length 2,116,470 um, 2,582 excepted endpoints.
- The release run (``signoff run signoff/utx_top.toml --release -j 8``) ended at 10:36 with SIGNOFF PASS and 32 checks, ``frozen`` and ``rebuilt`` not applicable: among them bench 16 of 16, coverage (99.72% of lines, 98.98% of branches), mutants (26 of 30 and 19 of 20, survivors 6, 7, 19, 30 and 101), equiv, crossings 9 of 9, antenna, slack 60 of 60, clocks, electrical, drc (2,303 s; the kit's deck with 0 markers and the own deck ``own/topmetal2`` with 0), lvs, ir (0.305% on VDD, 0.296% on VSS), levels, goals, faults 13 of 13 and record 20 of 20 (``runs/top_route_16_signoff.txt``).

Own checks
----------

``bash scripts/checks/run_all.sh --signoff build/signoff/utx_chan build/signoff/utx_top.record`` ran from 10:15 beside the release run, and ``ir_split`` again on the release run's report (``runs/top_route_16_checks.txt``): 7 of 11 pass (xprop, both memory BIST runs, scan shift, decap, the ``boundary`` case and the IR split, 0.183% + 0.305% = 0.488%). Four fail, each listed in ``signoff/pending`` with its figure:

- ``clock_tree``: skew 0.871 ns at slow over 17,811 clock pins (limit 0.7 ns), from ``u_queue1.u_sram.read_data[25]`` at 3.535 ns to ``u_scheduler.g_channel[1].fraction[2]`` at 4.405 ns; 15 clock-tree pins over 150 ps at typical in each mode, worst 217 ps at ``clock_slew_1513966/A``, one of round 3's clock-slew repeaters (top_route_15: 0.824 ns and 218 ps).
- ``flat_timing``: hold -0.031 ns at fast in shift mode, ``scan_in[9]`` to ``u_scheduler.select_ticks[2]``'s ``SCD`` pin, 4 endpoints (top_route_15: -0.034 ns); setup +0.187 ns.
- ``spares``: the same four incomplete top groups as in top_route_15, 113 of 21,800 top cells out of reach.
- ``utilization``: the partition's 52.2%, unchanged.

No step was tried on these four in this run: its one change is the grid's bar pairs.
