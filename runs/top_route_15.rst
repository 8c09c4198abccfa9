Top on chan_route_11's views, with diodes on long nets (top_route_15)
=====================================================================

The top's flow on the RTL of e63f1db, a3466c2's top synthesis (register enables on the skid buffer) and chan_route_11's views, in a build folder that started empty on 1 January. Times are UTC.

Pictures of round 3's final layout: ``top_route_15_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``top_route_15_routed.png`` and ``top_route_15_clock.png`` (``flow/utx_top/pictures.tcl``).

.. image:: top_route_15_layout.png

Partition
---------

``make views THREADS=12`` ran from 06:29 to 07:33 in an empty build folder and built chan_route_11 again: the same detailed-route violation counts (6847, 1639, 1391, 33, 0; an antenna round on seven nets, then 156, 15, 2, 0). ``make -o chan -j2 release-chan release-chan-record THREADS=12`` ran beside the top's flow from 07:33: the release run gave SIGNOFF PASS with 31 checks, and the recording run wrote the partition's rows of ``runs/signoff.csv`` unchanged (setup +0.414 ns, hold +0.053 ns, 42.798 mW).

First attempt: top_route_14 again
---------------------------------

``make -o views -o chan top THREADS=12`` started at 07:34. Synthesis kept 78 skid-buffer registers without a clock gate, as in top_route_14. The flow's antenna repair on the global route found 165, 41, 2 and 0 violations (179 and 2 jumpers, 51 diodes). A first version of ``flow/utx_top/antennas_grt.tcl`` ran the repair again with a margin of 30% on the ratio and found no violation. That left the database as top_route_14's, and the detailed route repeated top_route_14's exactly: 8953, 1715, 1466, 87, 46, 46, 6, 6, 3, 3, 3 and 0 violations, then antenna round 0 on the same 20 nets and 796, 127 and 90 violations. The run was stopped at 08:30 in that round's third iteration, where top_route_14 had run one worker alone for over an hour.

The 20 nets broke the cumulative ratio of 200 on Metal3 (13 pins), Metal4 (10) and Metal5 (9), by up to 3.7 times (``_00338_`` at the ``GATE`` pin of the clock gate ``_18092_``, 744). Of the 13 nets whose pins were read on the global route's database, 12 span 320 to 1,900 um (half perimeter) and run mostly on Metal3 to Metal5; ``net10865`` spans 150 um. In a session of its own on that database, with the global route read back from its guides, ``repair_antennas -diode_only -ratio_margin`` at 50, 70, 85 and 95 found the same four violations each time, so the global route's own antenna check does not see these nets.

Diodes on long nets
-------------------

``flow/utx_top/antennas_grt.tcl``, sourced after the flow's global route (``POST_GLOBAL_ROUTE_TCL``), now puts a diode beside each input of a standard cell or memory that lies more than 150 um from its driver, on each net whose pins span more than 300 um, then legalizes and routes the touched nets again (``LONG_NET_DIODE_SPAN``, ``LONG_NET_DIODE_REACH``). Nets held against change, such as the clock trunk, are left out: the first try of the script stopped on one (``ODB-0373``). The flow's global route ran again from 08:39.

- Global routing: no overflow; Metal2 25.6% used, Metal3 31.1%, Metal5 20.5%, TopMetal1 1.1%. The script put 2,691 diodes on 1,346 nets; detailed placement then moved cells by 0.4 um on average and 27.2 um at most. The global route's antenna check afterwards read 6 nets over the rule.
- Detailed routing (from 08:47): 9086, 1651, 1523, 133, 27, 21, 21, 1, 1 and 0 violations. Antenna round 0 found 6 nets, cleared 249 decap cells, inserted 6 diodes, and its route went 88, 9, 2 and 0 violations; round 1 found none. The route stage ended at 09:24.
- Fill, report and GDS ended at 09:29: 114,167 instances with 89,138 fill and decap cells, 3,424 antenna diodes (676 at the partitions' edges, 51 from the flow's repair, 2,691 on long nets, 6 from the antenna round) and 106 clock gates.
- The stream input path, in a session of its own on the base layout's ``6_final.odb`` with the first ECO round's extracted parasitics at slow (``before_slow.spef``), mode ``func``: ``s_axis_tvalid`` to ``u_ingress.slot_data[18]``'s D pin, +0.14 ns (top_route_14's base: +0.315 ns). A 1x repeater on the path, ``place9504``, drives 0.09 pF with a 0.56 ns slew. The five worst endpoints from the ``s_axis`` inputs are all skid-buffer registers, from +0.14 to +0.26 ns.

ECO rounds
----------

From ``reports/eco*/eco.rpt`` (flow mode unless ``func`` is named), with each round's detailed route from its ``eco_route.log``:

.. code-block:: text

   round 1 (09:29 to 10:21)
   routed, extracted: setup -1.597 ns, hold -0.084 ns, 21 slew and 7 capacitance misses
   after setup repair: setup 0.156 ns, hold -0.084 ns, 0 slew and 1 capacitance misses
   after func hold repair: setup 1.994 ns, hold 0.120 ns, 0 slew and 0 capacitance misses
   nets to route again: 1410
   route 6561, 1252, 1126, 28, 11, 5, 5, 0; antenna round 0: 11 nets, 18 diodes, route to 0; round 1: none
   after the ECO, extracted, slow corner, func mode: setup -0.778 ns, hold 0.198 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 1.837 ns, hold 0.101 ns, 0 slew and 0 capacitance misses

   round 2 (10:21 to 11:00)
   routed, extracted: setup -0.835 ns, hold 0.198 ns, 0 slew and 0 capacitance misses
   after setup repair: setup 0.180 ns, hold 0.198 ns, 0 slew and 0 capacitance misses
   after func hold repair: setup 2.245 ns, hold 0.101 ns, 0 slew and 0 capacitance misses
   nets to route again: 59
   route 946, 357, 335, 0; antenna round 0: 4 nets, 9 diodes, route to 0; round 1: none
   after the ECO, extracted, slow corner, func mode: setup 0.195 ns, hold 0.204 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.246 ns, hold 0.102 ns, 0 slew and 0 capacitance misses

   round 3 (11:03 to 11:47)
   routed, extracted: setup -0.502 ns, hold 0.204 ns, 0 slew and 0 capacitance misses
   clock slew: 34 repeaters, 43 pads taken out behind them, 3 drivers sized up, 3 buffers moved, 0 nets on wide wires
   after setup repair: setup 0.195 ns, hold 0.049 ns, 0 slew and 0 capacitance misses
   after func hold repair: setup 2.301 ns, hold 0.050 ns, 0 slew and 0 capacitance misses
   nets to route again: 412
   route 1808, 399, 354, 6, 6, 3, 3, 2, 2, 0; antenna round 0: 1 net, 1 diode, route 95, 3, 3, 0; round 1: none
   after the ECO, extracted, slow corner, func mode: setup 0.185 ns, hold 0.249 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.251 ns, hold 0.060 ns, 0 slew and 0 capacitance misses

``make top`` began at 07:34 and ended at 11:47; in that time it was stopped once in the first attempt's detailed route (08:30) and started twice again from the global route (08:31, which stopped on ``ODB-0373`` at 08:38, and 08:39). From the last start, the base flow took 50 minutes and the three ECO rounds with their fix stages 2 h 18 min. Round 3's flow-mode setup, -0.222 ns at slow, is on ``SCE`` pins in the ``scan_en`` bound.

Before round 1 the worst setup endpoints were the ``SCE`` pins of clock gates in the flow mode's 6.0 ns bound on ``scan_en`` (the ``path delay`` group, -1.60 ns), which the sign-off modes do not have: each of them holds ``scan_en`` constant by case analysis (``constraints/utx_top.sdc``). In ``core_clk`` the worst was ``_18112_/GATE`` at -0.32 ns.

Round 1 left ``func`` setup at -0.778 ns, on the skid buffer's ``slot_data`` registers. In a session of its own on round 1's layout and extraction (slow, ``func``), ``s_axis_tvalid`` reached ``u_ingress.slot_data[9]``'s D pin at -0.84 ns through ``hold13599``, a ``sg13g2_dlygate4sd3_1`` (0.99 ns at slow) that the round's hold repair had put between the port and its input buffer, and through the 1x repeater ``place9502`` (0.86 ns, 0.96 ns slew). At fast in ``func`` the hold path that it serves, ``s_axis_tvalid`` to ``u_ingress.slot_count[1]``, read +0.40 ns with the delay cell's 0.34 ns: the hold repair works at the fast corner alone and kept a margin of 0.12 ns. Round 2's setup repair resized 26 cells, among them ``hold13599`` to ``sg13g2_buf_8`` and ``place9502`` to ``sg13g2_buf_2``, and left ``func`` setup at +0.195 ns once routed (worst endpoint ``u_scheduler.g_channel[1].reads_left[9]``). The flow mode's -0.502 ns after round 2 is again the ``scan_en`` bound. The fix stages of the three rounds found nothing to mend: no filler over decap and no net without a wire or in pieces (22,143, 22,152 and 22,309 routed nets).

Sign-off
--------

``make -j2 release-top release-top-record THREADS=12`` started at 11:48 at commit 3da3a44, with the edits of c73d454 in the working tree and ``signoff/pending`` emptied there.

- The recording run (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``) passed its eight checks and wrote the top's figures into ``runs/signoff.csv``: setup +0.185 ns at slow (func and bist, ``u_mbist.expect_d2`` to ``u_mbist.queue_fail[2]``), hold +0.019 ns at fast (shift mode, ``scan_in[9]`` to ``u_scheduler.select_ticks[2]``'s ``SCD`` pin; +0.060 ns in func and bist, ``u_regs.config_data[9]`` to ``u_regs.cfg_wdata[9]``), 199.02 mW with the partitions (top_route_13: 182.39 mW), cell area 468,184 um2, wire length 2,119,130 um, 2,582 excepted endpoints.
- The release run (``signoff run signoff/utx_top.toml --release -j 8``) ended at 12:56 with SIGNOFF PASS and 32 checks, ``frozen`` and ``rebuilt`` not applicable: among them bench 16 of 16, coverage (99.72% of lines, 98.98% of branches), mutants (26 of 30 and 19 of 20, survivors 6, 7, 19, 30 and 101, as in top_route_13), gatesim, equiv, rtl, crossings 9 of 9, antenna, slack 60 of 60, clocks, electrical, drc (3,716 s), lvs, ir (0.275% on VDD, 0.244% on VSS), levels (on chan_route_11's release run of this build), goals, faults 13 of 13 and record 20 of 20 (``runs/top_route_15_signoff.txt``, ``scripts/signoff_excerpt.py`` on its ``report.json``).

Own checks
----------

``bash scripts/checks/run_all.sh --signoff build/signoff/utx_chan build/signoff/utx_top.record`` ran from 12:14 to 12:52 beside the release run; the recording run, whose netlist and parasitics it reads, had written them and ended at 12:18, after ``make bench-extra`` had passed (``runs/top_route_15_checks.txt``): 6 of 11 passed, and with the IR split run again 7 of 11. ``xprop``, ``mbist_synth``, ``mbist_final`` (5,782 cycles, all 16 SRAMs, a stuck bit caught in a queue, a frame buffer and a coefficient RAM), ``scan_shift`` (11 of 11 top chains with 17,148 flops, 2 of 2 partition chains with 3,397), ``decap`` (0 of 9,949 and 0 of 9,067 gaps without decap) and ``bench_case`` (``boundary``) passed. These failed:

- ``flat_timing``: hold -0.034 ns at fast in mode ``shift``, ``scan_in[9]`` to ``u_scheduler.select_ticks[2]``'s ``SCD`` pin through its input buffer alone (4 endpoints, -0.048 ns in all); setup +0.185 ns. The input delay counts from the mean clock arrival, which flat timing takes over the partitions' own clock trees (here a register of ``u_chan1`` at 1.514 ns at fast); sign-off of the top alone reads +0.019 ns on the same path. No step of the top's flow repairs hold in mode ``shift``: the flow and the ECO rounds repair hold in the flow mode and in ``func``, where ``scan_in`` has no hold check.
- ``clock_tree``: skew 0.824 ns at slow (limit 0.7), from ``u_queue1.u_sram.read_data[25]`` at 3.509 ns to ``u_scheduler.g_channel[1].fraction[2]`` at 4.333 ns; 15 clock-tree pins over 150 ps at typical in each mode, worst 218 ps at ``clock_slew_1513968/A``, one of the 34 repeaters of round 3's clock-slew step (top_route_13's round 3 added 7); insertion 4.333 ns (limit 5.1).
- ``spares``: four of the top's 62 groups lack cells, at (1238, 197), (1204, 214), (478, 103) and (477, 76) um, and 113 of 21,803 top cells have no complete group within 150 um.
- ``utilization``: 52.2% on chan_route_11, as before.
- ``ir_split``: the recording run's report has no IR figures. Run alone on the release run's report afterwards, it passed with 0.458% in all at peak power (0.57% at 1.25 times peak).

The three layout misses are listed in ``signoff/pending`` with these figures. No ECO round or flow change was tried on them in this record.
