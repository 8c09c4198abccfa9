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

The clone was moved to c3eaa34 and ``make release THREADS=12`` started again at 22:16 UTC. The keys of all six ECO rounds changed with the scripts, so every round is redone. The partition's sign-off also runs again, since ``make signoff`` always runs it.
