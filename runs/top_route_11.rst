Top flow with the 140 um queue strip (top_route_11)
==================================================

``make top THREADS=12`` ran from 00:06 UTC on 28 December, on the RTL of e670fc9, on chan_route_9's views and on top_route_10's synthesis (its floorplan stage was kept; every stage from macro placement on ran again). It ran at commit 8d09ed3, which differs from top_route_10 in two settings:

- the strip between the queues and the partitions is 140 um (``QUEUE_STRIP``, 100 um before), so the queue row stands 40 um lower and the south band is 40 um shorter;
- global routing keeps half of TopMetal1's tracks (layer adjustment 0.5, 0.15 before), because the layer's 1.64 um width and 1.64 um spacing on its 2.28 um pitch leave no two neighbouring tracks usable.

Pictures of round 2's final layout: ``top_route_11_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``top_route_11_routed.png`` and ``top_route_11_clock.png`` (``flow/utx_top/pictures.tcl``).

.. image:: top_route_11_layout.png

Why the strip is 140 um
-----------------------

In top_route_10 the detailed route stalled over ``u_queue1``. Its nets ran between register-block cells in the south band right under the SRAM and registers in the strip above it, and over the SRAM TopMetal1 is the only north-to-south layer. ``scripts/queue_crossings.tcl`` counts the nets that have a pin below the queue row and one above it, and among them those whose pins on both sides lie within one queue's x range. On top_route_10's databases it counts 146 such nets over ``u_queue1`` at placement and 153 at global routing. (``runs/top_route_10.rst`` gives 186 at global routing from a count that was made by hand and not kept.) At every other track, about 154 TopMetal1 wires fit over the 702.83 um SRAM before its supply straps.

Trials from top_route_10's floorplan database, in variants of their own with 4 threads, ran macro placement to detailed placement at four strip heights (the 100 um trial gave top_route_10's placement, count for count):

.. code-block:: text

   strip     nets across the queue row    over u_queue0   over u_queue1   over u_queue2   over u_queue3
   100 um    395                          68              146             34              0
   140 um    311                          33               94             19              0
   160 um    286                          10              137             26              0
   180 um    293                           8              130             39              0

The count over ``u_queue1`` does not fall steadily with the strip's height, so the register block's place under that SRAM depends on more than the strip's area. 140 um gave the fewest crossings, and its trial, run on to global routing with 7 threads, had no overflow in any of the stage's global routes. The base run with 12 threads gave the same global routes (the same resources, demand and wire length in each of its four congestion reports).

Base flow
---------

- Global routing (6.5 minutes): all four global routes of the stage, the clock rebalance's included, ended with no overflow. TopMetal1 kept 45,973 of its 112,147 resources and used 1.34% of them. At global routing 95 nets cross ``u_queue1``, 33 ``u_queue0``, 19 ``u_queue2`` and 0 ``u_queue3``, and 321 cross the queue row.
- Detailed routing (40.7 minutes with the antenna rounds): 8693, 1699, 1528, 129, 65 and 0 violations in its first six iterations, and 0 again after the antenna step's route (911, 160, 147, 13, 10, 10, 1, 0).
- The flow's figures after routing, in the flow mode: setup -0.641 ns at slow on extracted wires, hold +0.046 ns (``reports/eco/eco.rpt``, first line).
- The base flow took 56 minutes from the start, the partition's views included.

ECO rounds
----------

Each round is ``flow/utx_top/eco.sh`` with its settings in the ``Makefile``, then its fix stage, on 12 threads. From ``reports/eco/eco.rpt`` and ``reports/eco2/eco.rpt`` (flow mode unless ``func`` is named):

.. code-block:: text

   round 1 (55 minutes)
   after setup repair: setup 0.172 ns, hold 0.046 ns, 0 slew and 0 capacitance misses
   nets to route again: 812
   after the ECO, extracted, slow corner, func mode: setup 0.085 ns, hold 0.159 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.298 ns, hold 0.015 ns, 0 slew and 0 capacitance misses

   round 2 (44 minutes)
   nets to route again: 21
   after the ECO, extracted, slow corner, func mode: setup 0.184 ns, hold 0.163 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.297 ns, hold 0.095 ns, 0 slew and 0 capacitance misses

Both fix stages found nothing to mend: no filler over decap, no net without a wire, no net in two or more pieces (``route_opens.py``: 0 of 20,741 routed nets in pieces after round 1).

Round 3 (the clock step, ``ECO_CLOCK_SLEW=0.18``) started at 02:41. It added 30 clock repeaters and took 34 balancing pads out behind them, repaired hold from -0.116 ns to +0.050 ns and rerouted 240 nets. Its route had reached 0 violations and was in its antenna rounds at 03:37, when the run was stopped before the round ended, so round 3 has no layout. Round 2 is therefore the final layout, and ``make top`` now ends at round 2 (rounds 3 to 6 stay as targets of their own).

Checks on rounds 1 and 2 before the release run
-----------------------------------------------

Sign-off runs with ``--only`` and their own ``--out``:

- Round 1 (``-D eco=eco``): placement, structure, antenna, grid, electrical, slack and clocks passed; setup +0.085 ns, hold +0.015 ns. Its macros, routing, ir, drc and lvs checks had not ended after 55 minutes and were stopped, to free the cores for the release run.
- Round 2 (``-D eco=eco2``): electrical (28 of 28), slack (60 of 60) and clocks (30 of 30) passed; setup +0.184 ns at slow, hold +0.061 ns at fast.
- Faults at the top on the current RTL (``--only faults``, 3 jobs, 7,269 s): 13 of 13.

The project's clock-tree check (``scripts/checks/clock_tree.py``) on round 1, with the netlist and parasitics of those sign-off runs, failed on slew alone: insertion 4.418 ns (limit 5.1) and skew 0.538 ns (limit 0.7) over 18,002 clock pins, but in each mode 50 tree pins over 150 ps at the typical corner, which it judges (worst 254 ps at ``clock_pad_37310873/A``, a ``sg13g2_buf_2`` balancing pad), and 102 over 150 ps at slow, which it reports (worst 309 ps). The pins over the limit are inputs of the tree's own buffers and pads at the far end of long nets, which sign-off's clock and electrical checks do not hold to 150 ps and which round 3's clock step exists to mend. On round 2 the check could not run on the flow's netlist, which lacks the antenna cells that sign-off's parasitics name; it runs on round 2 among the own checks below.

Sign-off of round 2
-------------------

``make -j2 release-top release-top-record THREADS=12`` started at 03:38 on round 2's layout, at commit 0ea314e.

- The recording run (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``) passed its eight checks: bench 16 of 16, setup +0.184 ns, hold +0.061 ns, cell area 431,069 um2, wire length 1,991,040 um. Its power was 25.72 mW, against 199.34 mW for release 1.1: the four partitions count 0 mW, because sign-off found no partition run on the partition's current GDS (below) and their timing views carry no power. The figures it wrote into ``runs/signoff.csv`` were taken out again, so the file still holds release 1.1's.
- The release run (``--release``) had passed, by 04:56, lock, design, size, placement, structure, crossings, antenna, equiv, parasitics, electrical (28 of 28), slack (60 of 60), corners, grid, constrained, clocks (30 of 30), exceptions and sdc (33 of 33); frozen and rebuilt were not applicable. By 05:30 it had also passed bench (16 of 16), power (4 of 4, 25.72 mW as in the recording run), routing (6 of 6), coverage, macros (11 of 11), gatesim (24 of 24), rtl (6 of 6) and ir (2 of 2, with the partitions' power left out, so the drop is an underestimate). drc, lvs, mutants, faults, levels, goals and record had not ended. It was stopped at the landing, so it has no verdict and no report.

The partition's GDS: ``make top`` starts with ``make views``, whose partition flow found the partition's ``klayout.lyt`` (written at 16:19:27 on 27 December) newer than its ``6_1_merged.gds`` and merged the GDS again at 00:07 UTC on 28 December. The new file's SHA-256 begins 5a3050de, and chan_route_9's sign-off report names a GDS whose SHA-256 begins 19f90e93. Writing every GDS date record of the new file with each second from 16:15:40 to 16:22:20 on 27 December did not give the old hash, so the two files differ in more than their dates; what else differs was not found. The top's ``levels`` check needs a partition run that passed on the same GDS, so the partition's sign-off must run again before the top can pass (``signoff/pending``, key ``utx_top:levels``).

Own checks on round 2
---------------------

``bash scripts/checks/run_all.sh`` (the own checks without ``make bench-extra``, which passed on this RTL in the session before), on round 2 and the release run's extraction: 7 of 9 passed in 2,112 s, and the summary lines are in ``runs/top_route_11_checks.txt``.

- Passed: xprop, the memory BIST on the synthesised and on the final netlists, scan shift (11 of 11 top chains with 17,339 flops, 2 of 2 partition chains), flat timing (setup +0.184 ns at ``u_sample_path.sum_data[0]``, hold +0.055 ns at a frame buffer's ``A_BIST_ADDR[7]`` in ``u_chan0``, both in ``func``), spares (0 of 20,236 top cells and 0 of 144,200 flat out of reach, 60 groups at the top) and decap (0 of 8,625 gaps without decap at the top).
- Failed: clock_tree. Insertion 4.417 ns and skew 0.537 ns are within their limits, but 50 tree pins are over 150 ps at the typical corner in each mode (worst 258 ps at ``clock_pad_37310873/A``), and 103 at slow (worst 313 ps), with the same worst pin as on round 1.
- Could not run: ir_split, which reads the top's sign-off report, and the release run had not written it.

The spares check passing removes release 1.1's pending row; the clock-tree check's miss takes its place (``signoff/pending``, key ``clock_tree``).

Round 3 and the release run, 28 December
----------------------------------------

``make top-eco3 top-eco3-fix THREADS=12`` ran from 08:48 to 10:40 UTC on round 2's layout, beside the partition's sign-off. Its clock step added 30 repeaters and took 34 balancing pads out, hold repair brought hold from -0.116 ns to +0.050 ns, and 240 nets were routed again (0 violations after three antenna rounds). The fix stage found nothing to mend (0 of 20,836 nets in pieces). From ``reports/eco3/eco.rpt``:

.. code-block:: text

   after the ECO, extracted, slow corner, func mode: setup 0.157 ns, hold 0.264 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.300 ns, hold 0.051 ns, 0 slew and 0 capacitance misses

``signoff run signoff/utx_top.toml -D eco=eco3 --only parasitics,slack,clocks,electrical`` passed its four checks (setup +0.157 ns at slow, hold +0.051 ns at fast). ``scripts/checks/clock_tree.py`` on that run's netlist and parasitics passed: 0 tree pins over 150 ps at the typical corner (worst 145 ps, 50 on round 2), insertion 4.460 ns and skew 0.582 ns; at slow, which is reported only, 43 pins read over 150 ps, worst 199 ps at the AXI4-Lite clock gate's output (``runs/top_route_11_eco3_clock_tree.txt``). Round 3 is not yet part of ``make top``, so the release run judged round 2.

``make release-top`` and ``make release-top-record`` ran on round 2 from 10:18 at commit 5fd426f, after the partition's sign-off had passed on its current GDS. The recording run passed its eight checks and wrote the top's figures into ``runs/signoff.csv`` (power 198.84 mW with the partitions, setup +0.184 ns, hold +0.061 ns). The release run passed 31 checks, drc (4,176 s), lvs, mutants, faults 13 of 13, goals and record 20 of 20 among them, and ended SIGNOFF FAIL on ``levels`` alone: its partition item passed (``build/signoff/utx_chan/report.json says PASS``), and its pending item failed because the row ``utx_top:levels`` still stood in ``signoff/pending`` with nothing failing under it. The row has been removed since, and the release run has not run again (``runs/top_route_11_signoff.txt``).

Not run: the own checks and ``make handoff`` on round 3, and a release run with the row removed.
