Release 1.1
===========

Release 1.1 is release 1.0's layout with one metal-only fix. A ``TIMING_OFFSET`` write is now taken only at the end of phase 9 or 10 of the tick, so that every judgement reads one whole offset (``doc/design_review.rst``, row Q1, ``runs/eco_offset.rst``). The partition and the top's base layout with its six ECO rounds are release 1.0's, and the stage ``top-offset`` rewires 19 spare cells on round 6 and routes again only the nets whose pins changed.

Its sign-off ran first at commit 51244e2 in the main checkout, in a build folder that held release 1.0's partition and top from release 1.0's build (see "How the release was run" below). On 27 December ``make release`` ran at commit 0193396 from an empty folder in a fresh clone (see "Clean-folder release at 0193396"). Both levels gave SIGNOFF PASS with the release bars: ``utx_chan`` 31 checks, ``utx_top`` 33 checks with ``frozen``, ``equiv``, ``rtl``, ``levels`` and ``record``. The own checks and the hand-off are given below.

How the release was run
-----------------------

The first attempt was ``make release THREADS=12`` at 74b8160, in a fresh clone with an empty build folder. The partition's flow ran from empty in 32 minutes. Then the partition's sign-off stopped at once, because 74b8160 asked for ``--release --record`` in one run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 51244e2 gives each level a recording run (``--record``) beside its release run. With the recording runs added, the whole release from an empty folder takes about 6 hours, more than a session has left once the work has landed. A later change of the Makefile limits each recording run to the checks whose figures are recorded, as the top's second recording run below did, which should bring a release from an empty folder to about 5 hours. The remaining stages were run at 51244e2 in the main checkout, on the build folder that holds release 1.0's partition and top flow. In the fresh clone the top was rebuilt from empty beside them, for comparison.

In the main checkout:

- ``make release-chan release-chan-record`` found the partition's inputs newer than its results, so the partition's flow ran again from synthesis. Its database and GDS came out equal to release 1.0's. Its views were not written again.
- ``make top-offset top-resynth`` built the fix stage and the current RTL's netlist from round 6. Round 6 was not built again.
- ``scripts/check_base.py`` compared 13 files with release 1.0's (``runs/release_1_0_base.sha256``). It ran once before the partition's flow had finished and again after it, and both runs passed.
- ``signoff run --record --only size`` renewed ``synth_cells`` in ``runs/signoff.csv``, the one figure that the current RTL's netlist moves beyond the record's tolerance. Without it the release run's ``record`` check would fail.
- The top's full recording run (``-j 6``) started while the partition's flow was running again. It failed. Its DRC deck ``extra0`` was killed when memory ran out (``klayout exited with -9``), and ``levels`` and ``lvs`` found no sign-off of the partition's GDS, because the partition's own runs had not finished when they looked. It wrote no record, and it was stopped in its ``faults`` at 22:04. A second recording run with only the checks whose figures are recorded (``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``, ``constrained``, ``exceptions``) wrote all 18 of the top's figures.

Timeline (UTC, 26 December):

.. code-block:: text

   18:40  fresh clone at 74b8160, empty build folder: make release THREADS=12
   19:12  partition flow done (from empty); partition sign-off refused --release --record; make stops
   19:15  main checkout at 51244e2: partition release and recording runs (-j 3 each) start,
          after the partition's flow, which ran again from synthesis (19:15 to 19:52)
   19:16  fresh clone: make top THREADS=12 from empty, for comparison
   19:25  top-offset and top-resynth done (10 min); check_base PASS; record of synth_cells
   19:25  top recording run, full (-j 6); later failed (DRC deck killed, out of memory; levels)
   21:25  partition release run: SIGNOFF PASS, 31 checks
   21:37  top release run (-j 6) starts
   21:44  fresh clone's top build stopped to free memory, after round 3; resumed at 22:06
   21:45  partition recording run: SIGNOFF PASS, 30 checks, 17 figures written (all equal to the record)
   22:04  failed top recording run stopped in its faults; recording run of the recorded figures'
          checks (-j 4) starts; done 22:28, 18 figures written
   22:36  top release run: SIGNOFF PASS, 33 checks
   22:37  own checks and make handoff, side by side
   22:41  make handoff: PASS
   22:56  own checks: 8 passed, spares failed
   22:59  fresh clone: make top done, rounds 4 to 6, fix stage and netlist

Comparison with the fresh clone
-------------------------------

In the fresh clone, whose build folder started empty, the partition and the top were rebuilt by ``make`` at 74b8160 with 12 threads. Commit 51244e2 changes only the ``Makefile``'s release recipe. The partition's database, GDS and views came out equal to release 1.0's, all 11 files that ``check_base.py`` lists.

The build was stopped at 21:44 to free memory for the sign-off, after round 3, and went on at 22:06 from round 4 (``flow/keyed_stage.sh`` keeps the finished rounds). It ended at 22:59. Each stage's final files were then compared with those of the build that was signed off:

.. code-block:: text

   partition  6_final.odb, 6_final.gds and 9 view files        equal to release 1.0's (check_base)
   top base   1_synth.odb, 6_final.odb, 6_final.gds, 6_final.def, 6_final.v   equal
   rounds 1 to 6   6_final.odb, 6_final.gds, 6_final.def, 6_final.v        equal
   eco_offset 6_final.odb, 6_final.gds, 6_final.def, 6_final.v equal
   resynth    1_synth.odb equal; 1_2_yosys.v equal once the checkout's path in its src attributes is removed

GDS files were compared with their time stamps cleared, as ``check_base.py`` does. The layouts and netlists that the sign-off judged therefore follow from the committed scripts in an empty folder, although one ``make release`` did not run from start to end, and the rebuild itself was not signed off.

ECO cells and nets
------------------

The stage's report (``reports/.../eco_offset/eco.rpt``) of this build lists the same eight free spare groups within 150 um of the changed logic as the trial did, and the same 19 cells. It routes the same 40 nets again. The router ended with 0 violations, the antenna check passed, and no net was left in pieces. Sign-off's ``frozen`` check found 0 cells added, removed, moved or resized, and 79 nets with other wires than round 6. The router moved wires of neighbouring nets as well. ``flow/utx_top/pictures.tcl`` (picture ``offset``) on this build's ``6_final.odb`` gave a picture byte for byte equal to the trial's ``eco_offset_fix.png``. It shows the fix's cells in yellow and its nets in green.

.. image:: eco_offset_fix.png

The cells, in spare groups of the top's south band:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
   * - spare_3_1
     - nor2_0, nor2_1, nand2_0, nand2_1
   * - spare_4_1
     - nor2_0, nor2_1, nand2_0, nand2_1, inv_0, inv_1, mux2_0, flop_0
   * - spare_8_1
     - inv_0, inv_1, nor2_0, nor2_1
   * - spare_5_1, spare_6_1, spare_7_1
     - inv_0 each, as repeaters on the window wire

Timing, IR drop and power
-------------------------

Sign-off's figures of release 1.0 (its ``make signoff`` run) and of this release:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func, slow (ns)
     - +0.2435
     - +0.2435
   * - Hold, func, slow (ns)
     - +0.3264
     - +0.3256
   * - Setup, func, fast (ns)
     - +2.3683
     - +2.3676
   * - Hold, func, fast (ns)
     - +0.0869
     - +0.0867
   * - Hold, shift, fast (ns), the worst
     - +0.0206
     - +0.0198
   * - Static IR drop, top
     - 0.265%
     - 0.265%
   * - Power, workload, typical (mW)
     - 199.34
     - 199.34
   * - Cell area, top (um2)
     - 429,407
     - 429,407

The stage's own figures (``flow/utx_top/eco_figures.tcl``, one corner a session, on the stage's extraction) for the paths through the fix's nets in ``func``: setup +1.015 ns and hold +0.771 ns at slow, setup +4.980 ns and hold +0.279 ns at fast. The shift-mode hold moved by 0.7 ps and the other figures by under 1 ps, because of the neighbours' wires that the router moved.

The partition's figures are release 1.0's: setup +0.381 ns at slow, hold +0.008 ns at fast, IR drop 0.159%, power 43.56 mW.

Verdicts
--------

The closing lines of each run are in ``runs/release_1_1_signoff.txt``.

- ``utx_chan``, ``signoff run --release``: SIGNOFF PASS, 31 checks (faults 8 of 8, record 19 of 19); not applicable: frozen, rebuilt, levels. Mutants 93.3% and 90.0% of the control draw.
- ``utx_chan``, ``signoff run --record``: SIGNOFF PASS, 30 checks, 17 figures written, all equal to the record.
- ``utx_top``, ``signoff run --release``: SIGNOFF PASS, 33 checks (frozen 4 of 4, equiv 6 of 6, rtl 6 of 6, levels 1 of 1, faults 13 of 13, record 20 of 20, goals 5 of 5); not applicable: rebuilt. Mutants 86.7% and 95.0% of the control draw by the design's bench alone.
- ``utx_top``, ``signoff run --record`` with the checks of the recorded figures: 8 checks passed, 18 figures written.
- Own checks (``make own-checks``, on the release runs' folders): 8 passed, 1 failed in 1,058 s, after the DAC FIFO bench (BENCH PASS) and the latency checks (LATENCY CHECKS PASS). xprop, memory BIST on the synthesis and final netlists, scan (11 of 11 and 2 of 2 chains), flat timing (setup +0.244 ns, hold +0.012 ns in ``shift`` at fast), the clock tree (insertion 4.298 ns, skew 0.510 ns), decap and the IR split (0.423%) passed. The spares check failed: 1,054 of the top's 19,905 cells have no complete spare group within 150 um, as in the trial.
- ``make handoff``: PASS in 247 s, beside the own checks, 78 files listed in ``build/handoff/MANIFEST.txt``. The manifest names the commit as ``51244e2...-dirty``, because the work tree then held the renewed ``runs/signoff.csv`` and edits to records and documents, none of which the hand-off reads. Release 1.0's hand-off listed 72. The six more are logs of the top's models: the AXI4-Lite arc check (``scripts/handoff/check_arcs.py``) and the ``views`` mode's SDC, one for each corner.

``runs/signoff.csv`` now holds this build's figures for both levels. The top's rows changed from top_route_9_eco6's: setup +0.163 to +0.244 ns, hold +0.041 to +0.020 ns, cell area 426,219 to 429,407 um2, power 199.27 to 199.34 mW, ``synth_cells`` 11,415 to 11,744 and 27,106 to 27,109 timed endpoints.

What failed or was not run
--------------------------

- In the first sign-off, no ``make release`` ran from an empty folder to its end; the clean-folder release of 27 December is given below.
- The top's full recording run failed, as described above. The record comes from a second run with only the checks whose figures are recorded.
- The spares check is a miss (``signoff/pending``, key ``spares``), as in the trial.
- The partition and the top's base are release 1.0's, so the review's items Q5 (partition hold at fast on a frame buffer's byte-mask input) and Q6 (six ECO rounds) stay open, and so does P5 (thin hold margins).
- The requirements ask that an ECO's RTL and test change stand as a patch in ``eco/``, which make applies to a copy, with the frozen design's RTL and scripts left as they are and a sign-off configuration of the ECO's own. This release keeps the fixed RTL in ``rtl/`` and release 1.0's three changed files in ``rtl/release_1_0/``, which the base flow reads. The fix is signed off by ``signoff/utx_top.toml`` with its ``[frozen]`` table. ``check_base.py`` shows that the base still builds as release 1.0's, but the layout of the repository did not follow that requirement. Commit 18d0adb moved the fix into ``eco/offset`` with a configuration of its own, after both sign-offs (``runs/eco_patch.rst``).

Clean-folder release at 0193396
-------------------------------

On 27 December ``make release THREADS=12`` ran at commit 0193396 in a fresh clone with an empty build folder, the form that commit 929f008 gave the target (a recording run of the recorded figures' checks beside each level's release run). Nothing else ran in that folder. Commits 18d0adb and later, which move the fix into ``eco/`` (``runs/eco_patch.rst``), came after its start and are not part of it.

.. code-block:: text

   01:38  fresh clone at 0193396, empty build folder: make release THREADS=12
   02:12  partition flow done from empty (34 min), views written; top flow starts
   02:37  partition recording run (-j 3): 8 checks passed, 17 figures written
   03:23  top base layout done
   03:41  partition release run (-j 3): SIGNOFF PASS, 31 checks
   04:05  ECO round 1 with its fix stage; round 2 04:30, round 3 04:46, round 4 05:01,
          round 5 05:24, round 6 05:40
   05:50  fix stage (eco_offset) and the netlist of the current RTL (resynth)
   05:58  check_base: PASS, 13 files equal release 1.0's
   05:58  top release run (-j 8) and top recording run (-j 4) start
   06:23  top recording run: 8 checks passed, 18 figures written, equal to the committed record
   07:05  top release run: SIGNOFF PASS, 33 checks; own checks and make handoff start side by side

Verdicts of the clean-folder release:

- ``utx_chan``, ``signoff run --release``: SIGNOFF PASS, 31 checks (faults 8 of 8, record 19 of 19); not applicable: frozen, rebuilt, levels.
- ``utx_top``, ``signoff run --release``: SIGNOFF PASS, 33 checks; not applicable: rebuilt. ``frozen`` 4 of 4 (0 cells added, removed, moved or resized, 79 nets rerouted), ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``levels`` 1 of 1, ``faults`` 13 of 13, ``goals`` 5 of 5, ``record`` 20 of 20. Mutants 86.7% and 95.0% of the control draw. Setup +0.2435 ns, hold +0.0198 ns, 199.34 mW, cell area 429,407 um2: the figures of the first sign-off.
- Both recording runs wrote figures equal to ``runs/signoff.csv`` as committed at 0193396, so the clone's copy of the file did not change.

Its final files equal those of the build that the first sign-off judged: the partition's ``6_final.odb``, the top's ``base``, ``eco6`` and ``eco_offset`` ``6_final.odb``, the fix stage's DEF and netlist, and the resynthesised ``1_synth.odb`` byte for byte, and both levels' GDS with their time stamps cleared (``gds_digest`` of ``scripts/check_base.py``).

The run took 5 h 27 min from the clone to the top's release verdict. Then ``make handoff`` passed in 292 s with 78 files, its manifest naming the clean commit 0193396. The own checks passed 8 of 9 in 1,336 s, with the same figures as before (flat timing hold +0.012 ns, clock tree 4.298 ns and skew 0.510 ns, IR split 0.423%). The spares check failed as before, with 1,054 of the top's 19,905 cells out of reach, so ``make release`` exited with status 2 at its last step, at 07:29.
