Top flow on the RTL with the fix of row Q10 (top_route_13)
==========================================================

``make -o views -o chan top THREADS=12`` ran from 16:02 to 20:06 UTC on 29 December, at commit 3d41443 with the RTL of f7dadc3, in a top build folder that started empty, on chan_route_10's views. The partition's views had been written by ``make views THREADS=12`` in the same build folder. The refill of the partition's Metal2 (b44338f) ran during the top's base flow and left the partition's timing models and abstract unchanged, so the ECO rounds' keys did not change; the top's GDS steps of every round merged the refilled partition. The settings are top_route_12's. The partition's sign-off runs shared the machine until 18:55.

Pictures of round 3's final layout: ``top_route_13_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``top_route_13_routed.png`` and ``top_route_13_clock.png`` (``flow/utx_top/pictures.tcl``).

.. image:: top_route_13_layout.png

Base flow
---------

- Synthesis: 12,651 cells at the top (5.57 mm2 with the macros and partitions), as in top_route_12.
- Global routing: no overflow; TopMetal1 used 0.36% of its resources.
- Detailed routing: 8693, 1682, 1610, 137, 50, 44, 44, 8, 8, 1, 1, 1, 1, 1 and 0 violations, then three antenna rounds (26 nets, 2 and 1; 50, 6 and 2 diodes), each routed again to 0.
- The flow's figures after routing, extracted: setup +0.016 ns at slow, hold +0.144 ns, 3 slew and 10 capacitance misses (``reports/eco/eco.rpt``, first line). top_route_12 read setup -0.693 ns there.
- The base flow took 97 minutes, synthesis included, beside the partition's sign-off.

ECO rounds
----------

From ``reports/eco*/eco.rpt`` (flow mode unless ``func`` is named):

.. code-block:: text

   round 1 (17:39 to 18:42)
   after setup repair: setup 0.205 ns, hold 0.144 ns, 0 slew and 1 capacitance misses
   nets to route again: 819
   after the ECO, extracted, slow corner, func mode: setup -0.281 ns, hold 0.155 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.086 ns, hold 0.043 ns, 0 slew and 0 capacitance misses

   round 2 (18:42 to 19:25)
   after setup repair: setup 0.162 ns, hold 0.155 ns, 0 slew and 0 capacitance misses
   nets to route again: 23
   after the ECO, extracted, slow corner, func mode: setup 0.217 ns, hold 0.181 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.293 ns, hold 0.100 ns, 0 slew and 0 capacitance misses

   round 3 (19:25 to 20:06)
   clock slew: 7 repeaters, 9 pads taken out behind them, 2 drivers sized up, 4 buffers moved, 0 nets on wide wires
   nets to route again: 145
   after the ECO, extracted, slow corner, func mode: setup 0.218 ns, hold 0.279 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.307 ns, hold 0.080 ns, 0 slew and 0 capacitance misses

Round 1 left setup at -0.376 ns on its own extracted route (worst endpoint ``u_ingress.s_axis_space[2]``), and round 2 repaired it, as in top_route_12. The three fix stages found nothing to mend: no filler over decap, no net without a wire, and 0 of 21,545, 21,554 and 21,614 routed nets in pieces. Round 3's route went 539, 233, 220 and 0 violations, and its antenna round (two nets) 25, 2, 2 and 0.

Sign-off
--------

``make -j2 release-top release-top-record THREADS=12`` started at 20:06 at commit 5731d80, with ``signoff/pending`` emptied in the working tree.

- The recording run (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``) passed its eight checks and wrote the top's figures into ``runs/signoff.csv``: setup +0.218 ns at slow (func, at ``u_queue1.u_sram.read_data[11]``), hold +0.026 ns at fast (shift mode, ``scan_in[9]`` to ``u_scheduler.grid_ticks_used[58]``; +0.080 ns in func), 182.39 mW with the partitions (top_route_12: 200.10 mW), cell area 443,757 um2, wire length 1,986,990 um.
- The release run (``signoff run signoff/utx_top.toml --release -j 8``) ended at 21:26 with SIGNOFF PASS and 32 checks, ``frozen`` and ``rebuilt`` not applicable: among them bench 16 of 16, coverage (99.71% of lines, 98.97% of branches), mutants (26 of 30 and 19 of 20, survivors 6, 7, 19, 30 and 101), gatesim, equiv, rtl, crossings 9 of 9, slack 60 of 60, clocks, electrical, drc (3,846 s), lvs, ir (0.238% on VDD, 0.223% on VSS), levels (on chan_route_10's release run), goals, faults 13 of 13 and record 20 of 20 (``runs/top_route_13_signoff.txt``, ``scripts/signoff_excerpt.py`` on its ``report.json``).

Own checks
----------

``make bench-extra`` and ``bash scripts/checks/run_all.sh --signoff build/signoff/utx_chan build/signoff/utx_top.record`` ran from 20:25 to 21:06 beside the release run (``runs/top_route_13_checks.txt``): 8 of 10 passed, and with the IR split run again 9 of 10. ``spares`` failed: two spare groups at the top's south edge, at (1438, 92) um and (1410, 104) um, lack cells (2 nand2, and 2 nor2, 2 inverters, a mux2 and 2 flip-flops), which leaves 125 top cells, among them ``_12618_`` at (1387, 51) um, with no complete group within 150 um. In the partition two groups also lack cells, with every cell still in reach. Which step took those cells was not looked for. ``ir_split`` could not run on the recording run's report, which has no IR figures; run alone on the release run's report afterwards, it passed with 0.409% in all at peak power (0.511% at 1.25 times peak).

Not run
-------

- ``make handoff`` on these layouts.
- The extra bench's mutant runs (``doc/plan.rst``, section Mutants) on this draw.
