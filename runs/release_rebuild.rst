Clean rebuilds for release 1.0
==============================

Release 1.0 is made by ``make release THREADS=12`` in a fresh clone of the release commit with an empty build folder: ``make signoff`` (the partition, its views, the top and its six ECO rounds, the sign-off of both levels and the project's own checks), then ``signoff run --release`` for each level and ``make handoff``. This record keeps each attempt and what it decided.

Rebuild 1, commit 8f5f184 (stopped in ECO round 3)
--------------------------------------------------

Started 11:46 UTC in a fresh clone with an empty build folder.

- Partition: the flow took 32 minutes to GDS. Its stage databases from detailed routing on equal chan_route_8's (the ``5_2_route`` and ``6_1_fill`` hashes of the flow's log), although chan_route_8 ran on 6 threads. The views were written one corner a session. ``signoff run signoff/utx_chan.toml -j 3``, beside the top's flow, took 101 minutes: SIGNOFF PASS, 30 checks, faults 8 of 8 (the new ``sample_data_lags_valid`` among them), record 19 of 19 within 2% of ``runs/signoff.csv``. Its lock check had no locked limits beside that clone to compare with, and was not applicable. A ``--release`` run of the partition in the same clone, with the locked limits beside it, passed lock and every check it reached before it was stopped during faults, when the commit was replaced.
- Top base: 67 minutes to GDS (detailed routing 46 minutes on 12 threads). Every stage database equals top_route_9's (``6_final.odb`` byte for byte), although top_route_9 was routed on 8 threads.
- ECO round 1 (31 minutes with its fix stage, report and GDS) and round 2 (20 minutes) ran with the scripts of this commit, which differ from those that made top_route_9's rounds, so their layouts differ from top_route_9_eco and eco2. Round 1 rerouted 957 nets (663 in top_route_9's round 1) and read setup +0.023 ns at slow and hold +0.075 ns at fast after the ECO; its route needed two antenna rounds and ended clean. Round 2 read, in the flow mode, setup -0.980 ns after its route on paths from ``test_mode`` to three clock gates' ``SCE`` pins (+0.31 ns before the round); ``func`` read +0.192 ns. Sign-off holds ``test_mode`` constant in every mode and does not time these paths. Round 3's setup repair brought the flow mode back to +0.192 ns.
- ECO round 3: its clock step added 24 repeaters. The route ran 64 iterations to one violation, an antenna round for two nets, and a second route that ended with four: shorts on TopMetal1 between a scan-enable net (``net9976``, from ``place9980``, with loads on both sides of ``u_queue1``'s SRAM) and the new ``clock_slew_9_net12922``, and between ``net9976`` and the SRAM's ``macro_dout[6]``, and shorts on Metal5 between ``macro_dout[6]`` and the supply stripes, all at x = 1182 to 1229 um, y = 355 to 408 um, over the SRAM next to its pins. The repeater ``clock_slew_912926`` drives one load north of the SRAM (x 1082 to 1785 um, y 270 to 407 um); its halfway point lay inside the SRAM, placement put it south of the SRAM at y = 242 um, and its output crossed the SRAM on TopMetal1 at the place where the scan-enable net crosses.

The build was stopped there. ``flow/utx_top/eco_clock.tcl`` now moves a repeater's halfway point that lies inside a macro, or within 12 um of one, to the macro's edge on the side of the repeater's loads (commit c19a5da), so that the output stays on the loads' side and the input takes the path that the net took before. Run on round 3's input, the clock step moved 13 of its 24 repeater sites, by 40 to 150 um, all out of the four queue SRAMs.

Rebuild 2, commit c19a5da (stopped in the top's base flow)
----------------------------------------------------------

Started 15:33 UTC in a fresh clone with an empty build folder, with the same command. Its partition again equalled chan_route_8 (flow 31 minutes), and its top reached global routing with top_route_9's stage databases. A trial of round 3 with the new clock step ran beside it, on rebuild 1's round 2 layout, on 4 threads (a trial, not part of the release). Its first route ended at 16:26 with the same short between ``net9976`` and ``clock_slew_9_net12922`` on TopMetal1. The repeater still stood south of the SRAM at y = 241.92 um. Its one load, ``clock_pad_40311010`` at y = 415.8 um, lies 9 um north of the SRAM's top edge (406.61 um), inside the 12 um margin. No side of the margin box held the load, so the step took the nearest edge, the south one. The side is now judged against the macro's own edges (commit 5b04094). On the same input, the repeater then stands at (1161.7, 418.0) um beside its load, and 13 of the 24 sites still move. Rebuild 2 was stopped, since its ECO rounds would run the replaced step.

Rebuild 3, commit 5b04094
-------------------------

Started 16:40 UTC in a fresh clone with an empty build folder, with the same command. A second trial of round 3 with this commit's clock step ran beside it on rebuild 1's round 2 layout, on 4 threads (``make top-eco3 top-eco3-fix THREADS=4``, not part of the release). Its route converged to no violation and needed no antenna round, and its fix stage found nothing to mend. From its ``eco.rpt``:

.. code-block:: text

   clock slew: 24 repeaters, 20 pads taken out behind them, 3 drivers sized up, 5 buffers moved, 0 nets on wide wires
   nets to route again: 237
   after the ECO, extracted, slow corner: setup 0.142 ns, hold 0.289 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, slow corner, func mode: setup 0.239 ns, hold 0.289 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner: setup 2.364 ns, hold 0.070 ns, 0 slew and 0 capacitance misses

A route on 4 threads differs from one on 12, so the trial shows that the cause is gone, not what rebuild 3's round 3 will read. Rebuild 3 was stopped at 17:20 UTC, at the end of the session: the partition had its GDS and views (again equal to chan_route_8), the top's base flow had finished its clock tree (``4_cts``, equal to top_route_9's) and was in global routing, and the partition's sign-off had started. The build goes on from its last finished stage: each flow stage is remade only when its inputs are newer, each ECO round only when its key changes (``flow/keyed_stage.sh``), and the partition's views are copied only when their content changes.

Rebuild 3 went on at 18:36 UTC with the same command in the same clone and build folder, at f25dab4 (5b04094 with records only). Views and every flow stage that had finished were kept; the top's global routing ran again from its start.

- Partition: its stages and views equal chan_route_8's again. ``signoff run signoff/utx_chan.toml -j 3`` beside the top took 85 minutes: SIGNOFF PASS, 31 checks (lock 2 of 2 with the locked limits beside the clone, faults 8 of 8, record 19 of 19).
- Top base: finished at 19:50 UTC (global routing 14 minutes, detailed routing 44 minutes on 12 threads); ``6_final.odb`` equals top_route_9's byte for byte.
- ECO rounds 1 to 6 with their fix stages: 19:50 to 21:25 UTC. Rounds 1 and 2 read as in rebuild 1. Round 3, with the fixed clock step, read as the trial above and routed to no violation. Each round's route ended with no violation, and each fix stage found no net without a wire. The figures that each round read after its route:

.. code-block:: text

   round  nets routed  setup slow (flow mode)  setup slow (func)  hold fast
   1      957          +0.023 ns               +0.023 ns          +0.075 ns
   2       23          -0.980 ns               +0.192 ns          +0.077 ns
   3      237          +0.142 ns               +0.239 ns          +0.070 ns
   4        5          +0.245 ns               +0.245 ns          +0.020 ns
   5      117          +0.245 ns               +0.245 ns          +0.053 ns
   6       15          +0.240 ns               +0.240 ns          +0.087 ns

- Top sign-off (``signoff run signoff/utx_top.toml -j 12``, 52 minutes with faults): SIGNOFF FAIL, 28 checks passed, among them slack (60 of 60), faults (13 of 13), record (20 of 20 within the tolerances of ``runs/signoff.csv``), ir, power and goals. routing, drc, lvs and parasitics failed, all on one net, ``clknet_2_1__leaf__07547_``: it was in two pieces (``clock_slew_2112938/A``, added by round 3, did not reach the driver), and two Metal2 stubs of it, at (1078.08, 278.04) and (1078.08, 404.88) um, broke the minimum-area rule (M2.d). The closing lines are in ``runs/release_rebuild3_signoff.txt``.

Cause: the net was whole after round 5 and in pieces in round 6's ``5_3_eco_route.odb``, so round 6's detailed route did it. In round 5 the net ran north to the repeater on a 116 um Metal2 segment at x = 1078.08 um, west of ``u_queue1``'s SRAM. Round 6's route rerouted the net's lower end, which then reached only y = 278.04 um, and dropped the Metal2 segment. It left only a via and a stub at each of the segment's two ends, and reported no violation. Opens are not router violations, and the fix stage looked only for nets without a wire.

Fix (commit c3eaa34): ``flow/utx_top/route_opens.py`` joins each routed net's segments, via layers and pin shapes that touch on one routing layer, and lists the nets whose pins fall into more than one group. It reads 20,417 nets in 4 s. The fix stage of every round now runs it first and takes the listed nets' wires out, so that the stage's route takes them whole. After the stage it runs again with ``OPENS_FAIL=1``, which stops the build when any net is still in pieces. Before the fix went in, the script was run on these layouts:

- rebuild 3's round 6: it listed ``clknet_2_1__leaf__07547_ is in 2 pieces`` and exited 1 with ``OPENS_FAIL=1``;
- rebuild 3's base and rounds 1 to 5, and the signed-off top_route_9_eco6: 0 nets in pieces each.

On a copy of rebuild 3's round 6 (4 threads, not part of the release), the fix stage took the net's wire out and routed it. Its route converged from 197 violations to none, and no antenna round was needed. The check after the stage read 0 nets in pieces. A sign-off run of the routing, drc, lvs and parasitics checks on that copy is recorded below.

The clone was moved to c3eaa34 and ``make release THREADS=12`` started again at 22:16 UTC. The keys of all six ECO rounds had changed with the scripts, so every round was redone, and the partition's sign-off ran again, since ``make signoff`` always runs it. It was stopped at 23:10 UTC in round 3, after the trial below had shown that the rebuilt top fails a project check that this commit does not mend.

Trial of the fixed round 6 (not part of the release)
----------------------------------------------------

The copy of rebuild 3's round 6 after the new fix stage (4 threads) was judged as follows.

- ``signoff run signoff/utx_top.toml --only routing,lvs,parasitics,drc -j 2``:
  - routing passed, 6 of 6 items: no open net, no router violation.
  - lvs passed 11 of 12 items, opens among them. The twelfth, ``inside/utx_chan``, stood in error because the trial's build folder held a copy of the partition's sign-off report from another folder, which sign-off did not take as the partition's.
  - parasitics had written every corner's SPEF.
  - drc had not ended after 50 minutes beside the other runs, and was stopped: the trial has no drc verdict.
- ``scripts/checks/run_all.sh``, with the trial's sign-off extraction and the partition's from chan_route_8 (equal layout). 6 of 9 checks passed:
  - passed: xprop; mbist_final (5782 cycles, each planted stuck bit caught); scan_shift (11 of 11 chains); flat_timing (setup +0.240 ns, hold +0.013 ns); spares; decap.
  - ``mbist_synth`` and ``ir_split`` could not run, for want of inputs that the trial's folder did not hold (the top's synthesis netlist and a full sign-off report). The checks failed, as a check that can't run must.
  - ``clock_tree`` failed. Insertion (4.295 ns against 5.1) and skew (0.490 ns against 0.7) pass, but four tree pins are over the 150 ps limit at the typical corner, in each mode:

.. code-block:: text

   clock_tree: func typ (judged): 190 ps at clock_slew_712924/A (sg13g2_buf_16, core_clk)
   clock_tree: func typ (judged): 177 ps at clock_slew_612923/A (sg13g2_buf_16, core_clk)
   clock_tree: func typ (judged): 167 ps at clock_slew_512922/A (sg13g2_buf_16, core_clk)
   clock_tree: func typ (judged): 154 ps at clock_slew_2112938/A (sg13g2_buf_16, core_clk)
   clock_tree FAIL: insertion 4.295 ns (limit 5.1), skew 0.490 ns (limit 0.7) over 18001 clock pins, 0 unclocked, latest at u_scheduler.g_channel[1].fraction[1]$_DFFE_PP_/CLK; clock slew worst 230 ps at clock_slew_712924/A (func slow), 12 pin slews over 150 ps in 3 of 3 judged sessions (462 s)

The rebuilt top therefore does not meet the flat clock tree's slew limit, which top_route_9_eco6 meets. The cause lies in the ECO's clock step as this commit runs it in every round:

- Three of the four pins are loads of ``clock_trunk_slew_113090``, the one repeater that round 6's ``trunk`` treatment put between ``clkbuf_2_2_0_clock_top_net`` at (2236.8, 468.7) um and the five repeaters of rounds 3 to 5. Those five stand at x = 1701 to 2199 um and y = 253 to 457 um. Halfway to their centre puts the trunk repeater at (2101.4, 419.6) um, and its net is 983 um of wire: more than one 16x buffer drives within 150 ps at the typical corner.
- The fourth pin, ``clock_slew_2112938/A``, is the load that the fix stage routed again. Its net runs from south of ``u_queue1``'s SRAM (x = 1082 to 1785 um, y = 270 to 407 um) round the SRAM's west end to the repeater on its north edge: 831 um of wire from a 16x buffer.
- The clock step judges each pin against ``ECO_CLOCK_SLEW`` = 0.18 ns at the slow corner. It assumes that the typical corner reads about 0.8 of the slow figure, but these pins read 0.81 to 0.86 of it, so 180 ps at slow gave 154 ps at typical.
- No round measures the tree's pins again after its own route. A round's edits to the tree are judged first by the project's check, after sign-off.

Release 1.0 needs this mended in the ECO's clock step, and then a full rebuild from ECO round 1. The next rebuild starts from that change.

Experiment on the trunk repeater (placement estimates, slow corner, not part of the release): one OpenROAD session read the trial's routed round 6 with the slow corner and estimated every net's wires from placement. It then took ``clock_trunk_slew_113090`` out and gave its five loads two 16x repeaters fed from ``clkbuf_2_2_0_clock_top_net``, one for the west group (``clock_slew_512922``, ``612923``, ``712924``) and one for the east group (``clock_slew_812925``, ``412921``), so that each branch keeps its stage count. The estimates at the five repeater inputs:

- before the edit: 99 to 173 ps, against 187 to 230 ps extracted after the route (about 1.33 times the estimate on the longest branch);
- with the edit, each repeater placed halfway to its group's centre: 60 to 113 ps;
- with the edit, each repeater placed 0.8 of the way to its group's centre: 61 to 71 ps.

With the edit at 0.8, the two new repeaters' own inputs read 77 and 98 ps. A grouping that needs no choice by hand also served: the repeaters joined when within 200 um of one another (single linkage), which gives ``512922``, ``612923``, ``712924`` and ``812925`` in one group and ``412921`` alone. It read 32 to 92 ps at the five repeater inputs, and 69 and 86 ps at the new repeaters' inputs. Even at 1.33 times, 98 ps stays well under the limit. The estimate sees no detour, though: it reads ``clock_slew_2112938/A`` at 58 ps against 180 ps extracted, since the route goes round the SRAM. So the next change to the clock step is planned as follows:

- The ``trunk`` treatment gives each group of repeaters within reach its own repeater, instead of one for all.
- The step's limit goes to 0.17 ns at the slow corner, which reads under 150 ps at typical at the ratios seen here.
- A load on the far side of a macro from its driver gets a repeater on each side, so that no net detours round an SRAM. ``clknet_2_1__leaf__07547_`` is driven by a 16x buffer already, and carries the wide-wire rule of rounds 4 and 5, so neither a larger driver nor wide wires is left for it.
- Each round measures the tree's pins on its own extracted route and stops the build when one is over the limit.

All four change the rounds' scripts, so the top is rebuilt from ECO round 1 after them.

Trial of the grouped trunk (round 6 at 12 threads, not part of the release)
---------------------------------------------------------------------------

The ``trunk`` treatment now gives each group of repeaters within ``ECO_CLOCK_TRUNK_REACH`` (200 um, single linkage) its own 16x repeater, 0.8 of the way from the driver to the group's centre (``ECO_CLOCK_TRUNK_FRACTION``). Round 6 and its fix stage were run on a copy of rebuild 3's round 5 with ``make top-eco6 top-eco6-fix THREADS=12``, the command and thread count of the release build. Round 5 equals what a rebuild with this commit makes, because rounds 1 to 5 do not use the ``trunk`` treatment. The results:

- Round 6's clock step put four repeaters: two on ``clknet_2_3_0_clock_top_net``, one for ``clock_slew_212919`` and one for ``clock_slew_312920``, and two on ``clknet_2_2_0_clock_top_net``, one for ``clock_slew_412921`` and one for ``clock_slew_512922`` to ``812925``.
- The route ended with no violation. After the ECO the round read setup +0.247 ns at slow and hold +0.087 ns at fast.
- The route again left ``clknet_2_1__leaf__07547_`` in two pieces. The fix stage routed it whole (0 nets in pieces after it).
- Sign-off's ``slack`` and ``clocks`` checks passed, 60 of 60 and 30 of 30 (setup +0.2475 ns, hold +0.020 ns), and ``parasitics`` passed 3 of 3. The other checks were not run.
- ``scripts/checks/clock_tree.py`` still failed, on one pin only: ``clock_slew_2112938/A`` at 154 ps at typical (180 ps at slow), in each mode. Insertion was 4.295 ns and skew 0.495 ns. The trunk's repeaters, 167 to 190 ps before, no longer appear among the pins over the limit.

That pin's net runs from ``clkbuf_2_1__f__07547_``, a 16x buffer south of ``u_queue1``'s SRAM, round the SRAM's west end to the repeater on the SRAM's north edge. It read 144 ps at typical after round 5, and 154 ps once the fix stage had routed it again. The remaining step is a repeater on that detour, about midway at the SRAM's west end, or a route of the net across the SRAM. Either changes the rounds' scripts, and the top is then rebuilt from ECO round 1.

Trial of the repeater round the SRAM (round 6 at 12 threads, not part of the release)
-------------------------------------------------------------------------------------

Commit ea9a85b changes round 6's clock step in two ways:

- Loads that are repeaters of an earlier round (``clock_slew_*``) are held to ``ECO_CLOCK_TRUNK_SLEW`` = 0.16 ns at the slow corner, not to the step's 0.18 ns. After rebuild 3's round 5, ``clock_slew_2112938/A`` read 170 ps at slow (144 ps at typical), under 0.18 ns, and 154 ps at typical after round 6's reroute. A session on round 5's layout and round 6's own extraction listed, among repeater inputs, 374 to 182 ps at the seven repeaters that round 6 treats anyway, then 170 ps at ``clock_slew_2112938/A``, 158 ps at ``clock_slew_1112928/A`` and 155 ps at ``clock_slew_912926/A``. So 0.16 ns adds only the one pin. The lower limit is kept to repeaters, since round 5 also left pads and leaf buffers at 150 to 173 ps at slow that read under 133 ps at typical.
- A trunk repeater whose straight path from the driver crosses a macro goes halfway along the shorter way round it, on the macro's 12 um margin, instead of 0.8 of the way to its loads. Where the driver and the loads lie on opposite sides of a macro and both lie within its span, any route goes round one end.

The planned lower step limit for all pins (0.17 ns) was not taken. On the same session it would have missed ``clock_slew_2112938/A`` (170 ps, not over 0.17 ns) and treated ``clkbuf_leaf_59_clock_top_net_regs/A`` (173 ps at slow, under 116 ps at typical in the first trial). Also not done: a measure of the tree's pins after each round's own route. The project's ``clock_tree`` check after sign-off is still the first to judge a round's edits to the tree.

Round 6 and its fix stage were run again on the copy of rebuild 3's round 5, with ``make top-eco6 top-eco6-fix THREADS=12`` (11 minutes). From its ``eco.rpt``:

.. code-block:: text

   u_queue1.u_sram.u_macro lies across the path: repeater halfway along the way round it
   clock net clknet_2_1__leaf__07547_: repeater clock_trunk_slew_413093 for its repeaters (clock_slew_2112938/A), 0 pads taken out behind them
   clock slew: 5 repeaters, 5 pads taken out behind them, 0 drivers sized up, 0 buffers moved, 0 nets on wide wires
   nets to route again: 21
   after the ECO, extracted, slow corner: setup 0.244 ns, hold 0.326 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner: setup 2.343 ns, hold 0.087 ns, 0 slew and 0 capacitance misses

- The new repeater stands at (1070.0, 366.4) um, at the west end of ``u_queue1``'s SRAM, about 320 um of path from the driver and from ``clock_slew_2112938``.
- The two trunk repeaters of the first trial that lay behind ``u_queue2``'s SRAM also moved to the way round it: (2750.0, 468.8) and (2023.0, 381.3) um.
- The route ended with no violation. The opens check found no net in pieces, before or after the fix stage.
- Sign-off's ``slack`` and ``clocks`` checks passed, 60 of 60 and 30 of 30, with setup +0.2435 ns and hold +0.0206 ns. ``parasitics`` passed 3 of 3. The other checks were not run on the trial.
- ``scripts/checks/clock_tree.py`` passed:

.. code-block:: text

   clock_tree PASS: insertion 4.295 ns (limit 5.1), skew 0.508 ns (limit 0.7) over 18001 clock pins, 0 unclocked, latest at u_scheduler.g_channel[1].fraction[1]$_DFFE_PP_/CLK; clock slew worst 173 ps at clock_sram_u_queue1.u_sram.u_macro/A (func slow), 0 pin slews over 150 ps in 0 of 3 judged sessions (53 s)

``clock_slew_2112938/A`` reads 52 ps at typical (154 ps before), and the new repeater's input reads 52 ps. The worst tree pin at typical is now ``clkbuf_leaf_6_clock_top_net/A`` at 138 ps. The branch behind the new repeater gained one stage, since no pad stood behind ``clock_slew_2112938``. Skew went from 0.495 to 0.508 ns. The release build started from ea9a85b.

Release 1.0, commit ea9a85b
---------------------------

The clone was moved to ea9a85b, and ``make release THREADS=12`` started again at 01:21 UTC on 26 December. All six ECO rounds were redone, since their keys had changed. Round 6 equals the trial above byte for byte. Both levels passed sign-off, and the release went on to its bars and the hand-off views. The run is recorded in ``runs/release_1_0.rst``.
