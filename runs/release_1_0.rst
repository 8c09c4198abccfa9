Release 1.0
===========

Release 1.0 is commit ea9a85b, built by ``make release THREADS=12`` in a clean clone of that commit (no change in its work tree). ``make release`` is ``make signoff`` (the partition and its views, the top and its six ECO rounds with their fix stages, the sign-off of both levels, the project's own checks), then ``signoff run --release`` for each level and ``make handoff`` side by side. The clone and its build folder are those of release rebuild 3 (``runs/release_rebuild.rst``), moved to ea9a85b with ``git pull --ff-only``.

What the build folder held
--------------------------

The build folder was not empty. It held rebuild 3's stages, which that rebuild had made from an empty folder at 5b04094 on 25 December:

- the partition's flow stages up to its final database (17:09 UTC) and its views;
- the top's base flow up to ``6_final.odb`` (19:35 UTC);
- the ECO rounds of rebuild 3, which this build made again, since their keys had changed.

No input of the kept stages changed between 5b04094 and ea9a85b. ``git diff --stat 5b04094 ea9a85b`` touches only the ECO scripts (``flow/utx_top/eco_clock.tcl``, ``eco_fix.tcl``, ``route_opens.py``), the ECO settings and fix-stage recipe in the ``Makefile``, and records. The flow's make found those stages up to date and ran only its GDS copy step again. The partition's views were written again, one corner a session, and all nine files were equal to the kept ones (``copy_changed: 0 files changed, 9 equal``). Two earlier rebuilds made the same stages from empty folders: rebuild 1 and rebuild 3 each gave a partition equal to chan_route_8 and a top base equal to top_route_9, byte for byte at ``6_final.odb``. A release from a truly empty folder takes about 100 minutes more, for the partition's flow (31 minutes) and the top's base flow (67 minutes), and did not fit in the session beside the rest.

Timeline (UTC, 26 December)
---------------------------

.. code-block:: text

   01:21:56  start, make release THREADS=12
   01:27     partition and top base found up to date; views equal; ECO round 1 starts
   01:54     round 1 done (with its fix stage, report and GDS)
   02:13     round 2
   02:26     round 3
   02:40     round 4
   02:55     round 5
   03:04     partition sign-off done (signoff run signoff/utx_chan.toml -j 3, beside the rounds): SIGNOFF PASS
   03:08     round 6 done; top sign-off starts (signoff run signoff/utx_top.toml -j 12)
   04:18     top sign-off done: SIGNOFF PASS
   04:20     own checks start (make own-checks: bench-extra, then scripts/checks/run_all.sh)
   04:37     own checks done: 9 passed, 0 failed
   04:37     release bars of both levels (-j 4 each) and make handoff, side by side
   04:41     make handoff done: PASS in 214 s, 72 files, commit ea9a85b
   06:07     release bars done: utx_chan SIGNOFF PASS, utx_top SIGNOFF PASS; make release exits 0 (4 h 45 min in all)

ECO rounds
----------

Rounds 1 to 5 read as in rebuild 3. Their routes ended with no violation, and the opens check found no net in pieces before or after any fix stage. Round 6 read as the trial of ea9a85b (``runs/release_rebuild.rst``, last section), and its ``6_final.odb`` equals the trial's byte for byte (both 12 threads on the same round 5).

.. code-block:: text

   round  nets routed  setup slow (flow mode)  setup slow (func)  hold fast
   1      957          +0.023 ns               +0.023 ns          +0.075 ns
   2       23          -0.980 ns               +0.192 ns          +0.077 ns
   3      237          +0.142 ns               +0.239 ns          +0.070 ns
   4        5          +0.245 ns               +0.245 ns          +0.020 ns
   5      117          +0.245 ns               +0.245 ns          +0.053 ns
   6       21          +0.244 ns               +0.244 ns          +0.087 ns

Round 2's flow-mode figure is on paths from ``test_mode`` to three clock gates' ``SCE`` pins. Sign-off holds ``test_mode`` constant in every mode and does not time them, and round 3's setup repair takes them back to +0.142 ns.

Verdicts
--------

The closing lines of each run are in ``runs/release_1_0_signoff.txt``.

- ``utx_chan``: SIGNOFF PASS, 31 checks (lock 2 of 2, faults 8 of 8, record 19 of 19); not applicable: frozen, rebuilt, levels.
- ``utx_top``: SIGNOFF PASS, 32 checks (lock 2 of 2, slack 60 of 60, faults 13 of 13, record 20 of 20, goals 5 of 5, levels 1 of 1); not applicable: frozen, rebuilt.
- Own checks: 9 passed, 0 failed (992 s), after the DAC FIFO bench (BENCH PASS) and the latency checks on 12 bench runs (LATENCY CHECKS PASS).
- ``signoff run --release`` (the release bars, -j 4 each): ``utx_chan`` SIGNOFF PASS, 31 checks (lock 2 of 2, faults 8 of 8, record 19 of 19); ``utx_top`` SIGNOFF PASS, 32 checks (lock 2 of 2, faults 13 of 13, record 20 of 20). Nothing was open.
- ``make handoff``: PASS in 214 s, 72 files listed in ``build/handoff/MANIFEST.txt`` with commit ea9a85b69f63aa4d9e7bf0cbc3524b79d1081a84.

Figures
-------

From each level's ``report.json`` and the own checks' lines of this build:

.. code-block:: text

   utx_chan  setup +0.381 ns (func slow), hold +0.008 ns (fast), cell area 527,424 um2,
             die 922.56 x 1383.48 um (1,276,343 um2), IR 0.159 %, power 43.56 mW,
             clock latency 1.46 ns, skew 0.34 ns, clock slew 52 ps, DRC 0, router violations 0
   utx_top   setup +0.2435 ns (func slow), hold +0.0206 ns (shift fast; func fast +0.087 ns),
             cell area 429,407 um2 (partitions not counted), die 3820.32 x 1910.16 um (7,297,422 um2),
             IR 0.265 % VDD and 0.247 % VSS, power 199.34 mW (workload, func, typical),
             DRC 0, router violations 0
   flat      timing setup +0.244 ns, hold +0.013 ns over func, shift and bist at slow and fast;
             clock tree insertion 4.295 ns, skew 0.508 ns over 18,001 clock pins, no pin over
             150 ps at typical (worst 138 ps; worst at slow 173 ps, reported);
             IR 0.159 % + 0.265 % = 0.423 %; spares 0 of 143,338 cells out of reach;
             decap 0 of 10,057 (partition) and 0 of 8,149 (top) gaps without one;
             scan 11 of 11 top chains (17,338 flops), 2 of 2 partition chains (3,469 flops);
             memory BIST on the final netlists 5,782 cycles (43.43 us), stuck bits caught in a
             queue, a frame buffer and a coefficient RAM

The tap currents (``scripts/tap_currents.py`` on the top's sign-off folder) are those of top_route_9_eco6 to 0.1 mA: 165.9 mA a rail, 55.6 mA at the north middle ``VDD`` tap.

Pictures: ``release_1_0_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``release_1_0_routed.png`` and ``release_1_0_clock.png`` (``flow/utx_top/pictures.tcl``), all of round 6's final layout.

Against top_route_9_eco6
------------------------

The released top differs from top_route_9_eco6, which ECO scripts of an earlier commit (8130b95) made on the same base layout. Its rounds 3 to 6 edit the clock tree differently, so the two layouts differ in their ECO cells and routes. Setup is +0.2435 ns against +0.163 ns, hold +0.0206 ns (shift mode, fast) against +0.041 ns, cell area 429,407 um2 against 426,219 um2, and power 199.34 mW against 199.27 mW. The ``record`` check holds the release's figures within its tolerances of ``runs/signoff.csv``, which still holds top_route_9_eco6's figures.

Weaknesses that remain
----------------------

- The release's build folder was not empty (above). The kept stages match two builds from empty folders, but this run did not make them.
- ``runs/signoff.csv`` still holds top_route_9_eco6's figures. The ``record`` check held the release's figures within its tolerances of them, and the file was not recorded again.
- Hold margins are thin: +0.008 ns inside the partition at fast, +0.013 ns flat (inside a partition, at an SRAM's bit-mask input), +0.021 ns at the top at fast in the shift mode.
- No ECO round measures the tree's pins on its own route. The project's ``clock_tree`` check, after sign-off, is the first to judge a round's edits to the tree. The worst tree pin at typical is 138 ps against 150 ps.
- The repeater that round 6 puts round ``u_queue1``'s SRAM adds one stage to its branch, since no balancing pad stood behind ``clock_slew_2112938`` to take out. Skew is 0.508 ns against 0.7 ns.
- The router can end a route with a net in pieces and report no violation. The fix stage of every round finds such nets and routes them again, and the build stops if one is left.
- Six ECO rounds where one was planned, each repairing what the one before left (``runs/top_route_9_eco.rst``). Round 2 leaves flow-mode paths from ``test_mode`` at -0.980 ns, which sign-off does not time and round 3 repairs. The ECO's func-mode figures keep the flow mode's other exceptions.
- Items of the design, listed in their documents: a ``TIMING_OFFSET`` write can be split within a release tick (``doc/interface.rst``), and the top's Liberty has no AXI4-Lite arcs (``doc/handoff_views.rst``).
- The locked ``dac_clk`` period is 9.765 ns, against 9.765625 ns in the requirements. The power check runs the workload at 9.7656 ns and signs it off at 9.765 ns.
