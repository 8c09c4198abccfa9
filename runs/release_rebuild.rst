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
