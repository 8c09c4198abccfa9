Top flow on the RTL with the S-CDMA grid fix (top_route_12)
=============================================================

``make -o views -o chan top THREADS=12`` ran from 15:41 to 19:25 UTC on 28 December, at commit 7daa716 with the RTL of e14303b (row Q9 and the ``dac_rst_n`` synchronizer in ``utx_sync2``), in a top build folder that started empty, on chan_route_9's views (the partition's layout and views did not change, so ``views`` and ``chan`` were not remade). The settings are top_route_11's, and ``make top`` now ends with ECO round 3, the clock step.

A first start at 15:26 on 3b93c26's RTL was stopped in its detailed route at 15:40, when a bench case showed that the scheduler of that commit could merge two S-CDMA frames (``runs/grid_case.rst``).

Pictures of round 3's final layout: ``top_route_12_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``top_route_12_routed.png`` and ``top_route_12_clock.png`` (``flow/utx_top/pictures.tcl``).

.. image:: top_route_12_layout.png

Base flow
---------

- Synthesis: 12,651 cells at the top (5,566,110 um2 with the macros).
- Global routing (7 minutes): no overflow in any of the stage's global routes. TopMetal1 kept 45,973 of its resources and used 0.46% to 0.50% of them.
- Detailed routing: 8276, 1699, 1568, 189, 89, 87, 65, 24, 24 and 0 violations, then the antenna rounds (20 nets and 4 nets, 850 to 0 and 119 to 0 violations, then none left).
- The flow's figures after routing, extracted: setup -0.693 ns at slow, hold +0.037 ns, 4 slew and 6 capacitance misses (``reports/eco/eco.rpt``, first line).
- The base flow took 83 minutes from the start, synthesis included.

ECO rounds
----------

From ``reports/eco*/eco.rpt`` (flow mode unless ``func`` is named):

.. code-block:: text

   round 1 (69 minutes)
   after setup repair: setup 0.212 ns, hold 0.037 ns, 0 slew and 1 capacitance misses
   nets to route again: 862
   after the ECO, extracted, slow corner, func mode: setup -0.110 ns, hold 0.028 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.120 ns, hold 0.028 ns, 0 slew and 0 capacitance misses

   round 2 (28 minutes)
   after setup repair: setup 0.087 ns, hold 0.028 ns, 0 slew and 0 capacitance misses
   nets to route again: 15
   after the ECO, extracted, slow corner, func mode: setup 0.062 ns, hold 0.219 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.172 ns, hold 0.098 ns, 0 slew and 0 capacitance misses

   round 3 (44 minutes)
   clock slew: 23 repeaters, 32 pads taken out behind them, 3 drivers sized up, 3 buffers moved, 0 nets on wide wires
   nets to route again: 190
   after the ECO, extracted, slow corner, func mode: setup 0.128 ns, hold 0.130 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.193 ns, hold 0.056 ns, 0 slew and 0 capacitance misses

Round 1 left setup at -0.110 ns on its own extracted route, and round 2 repaired it. The three fix stages found nothing to mend: no filler over decap, no net without a wire, and 0 of 21,902, 21,906 and 21,970 routed nets in pieces. Round 3's route reached 0 violations in five iterations and its antenna step cleared in one more round.

Sign-off
--------

``make -j2 release-top release-top-record THREADS=12`` started at 19:25 at commit 46c7fd8.

- The recording run (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``) passed its eight checks and wrote the top's figures into ``runs/signoff.csv``: setup +0.128 ns at slow, hold +0.035 ns at fast, 200.10 mW with the partitions, cell area 448,676 um2, wire length 2,016,630 um, 12,643 synthesised cells.
- The release run failed ``crossings`` with 8 of 9 items: ``u_dac_fifo.write_ptr[4]: matches no crossing that an earlier entry has not taken``. The top bit of the FIFO's binary write pointer and of its Gray copy is one flop, and this synthesis kept the name ``write_gray[4]`` (top_route_11's kept ``write_ptr[4]``), which the ``write_gray`` entry already takes. Every other check that had ended by 20:00 had passed, among them slack (60 of 60), electrical, clocks, bench (16 of 16), gatesim, equiv, rtl, lvs and ir. The run was stopped, the stale name taken out of ``signoff/utx_top.toml`` (4555f2b), and ``make release-top SIGNOFF_TOP_JOBS=10`` started again at 20:00. In that run ``crossings`` passed 9 of 9.

The second release run (``signoff run signoff/utx_top.toml --release -j 10``, commit 4555f2b) ended at 21:07 with SIGNOFF PASS and 32 checks, ``frozen`` and ``rebuilt`` not applicable: among them bench 16 of 16, coverage, mutants, gatesim, equiv, rtl, crossings 9 of 9, slack 60 of 60, clocks, electrical, drc (3,596 s), lvs, ir, levels (on the partition's release run of ece7010), goals, faults 13 of 13 and record 20 of 20 (``runs/top_route_12_signoff.txt``).

Own checks
----------

``bash scripts/checks/run_all.sh`` on round 3, with the extraction of the first release run, passed 8 of 10 in 2,243 s (``runs/top_route_12_checks.txt``). The clock-tree check passed: 0 pins over 150 ps at the typical corner, insertion 4.275 ns and skew 0.604 ns over 18,099 clock pins; worst 144 ps at ``clkbuf_leaf_125_clock_top_net_regs/A``; at slow, which is reported only, the worst pin reads 178 ps. It gave the same figures again on the second release run's extraction (``runs/top_route_12_clock_tree.txt``). Flat timing gave setup +0.111 ns (``func``, slow) and hold +0.042 ns (``shift``, fast). The IR split could not run then, because the second release run had emptied the folder whose report it reads. Run alone on that run's report it passed: 0.218% in the partition and 0.264% at the top, 0.481% together (limit 1.6%). ``bench_case`` failed on the case ``boundary`` as listed in ``signoff/pending``. ``make bench-extra`` passed (the DAC FIFO bench and the latency checks, 12 of 12).

``make handoff`` ran on round 3 and chan_route_9 at commit 551b80c and passed in 533 s (78 files in its manifest).
