The ECO as a patch on the frozen design
=======================================

The requirements ask that an ECO leave the frozen design's RTL and scripts as they are, so that make rebuilds its database, and bring any RTL or test change as a patch in ``eco/`` that make applies to a copy, with a sign-off configuration of its own that has the same limits, a ``[frozen]`` table and its own targets. Release 1.1 was signed off with the fixed RTL in ``rtl/`` and release 1.0's three changed files in ``rtl/release_1_0/`` (``runs/release_1_1.rst``). Commit 18d0adb moved the files into the asked-for form. The layout flow is unchanged, and so is every layout file that it makes.

What changed
------------

- ``rtl/`` is release 1.0's RTL again: ``git diff ea9a85b -- rtl`` is empty. ``rtl/release_1_0/`` is gone.
- ``eco/offset/rtl.patch`` is the fix: the write window in ``utx_regs``, ``utx_scheduler`` and ``utx_top``. ``make eco-offset-rtl`` runs ``eco/apply.sh``, which copies the files that the patch names, applies it with ``patch --forward --fuzz=0``, and writes into ``build/eco/offset`` only the copies whose content changed.
- ``designs/utx_top-offset.json`` is the ECO's design: the three copies in place of the frozen files, and the bench with the run ``ranging+offset``. ``designs/utx_top.json`` and ``designs/utx_chan.json`` run ``ranging`` alone, because the ``offset`` case fails on release 1.0's RTL (``runs/offset_case.rst``).
- ``signoff/utx_top-offset.toml`` is the ECO's sign-off configuration. It includes the top's locked limits, holds the ``[frozen]`` table (start: round 6's ``6_final.odb``; kept: ``base_layers``, ``pins``, ``pin_order``, ``outline``) and adds goals of its own: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at most 0, and ``nets_rerouted`` at most 100. Its planted faults in ``utx_scheduler`` and its latency-check faults rebuild the copies (``build = "make eco-offset-rtl"``). ``signoff lock`` accepts the name ``utx_top-offset`` with the top's limits file.
- ``signoff/utx_top.toml`` is the frozen design's configuration again: round 6's layout (``-D eco=eco6``) against the base netlist, with no ``[frozen]`` table. Its fault ``integer_offset_ignored`` and the partition's ``fraction_not_applied`` and ``tdma_fraction_from_descriptor`` name the run ``ranging``.
- The flow's variant ``resynth`` reads the ECO's design; the base and its rounds read the frozen one (``flow/utx_top/config.mk``). The fix stage's key (``flow/keyed_stage.sh``) holds the patch and the copies.
- ``Makefile``: ``bench`` judges the frozen design and ``bench-offset`` the ECO's, with coverage and mutants, and CI runs both. ``signoff``, ``release``, ``early-top`` and ``bench-extra`` use the ECO's design and configuration, and ``signoff-frozen`` judges release 1.0's layout. The own checks read the ECO's sign-off folder, and ``make handoff`` the ECO's modes.
- ``runs/signoff.csv``: the rows ``utx_top`` are now the frozen design's, written by a recording run of ``signoff/utx_top.toml`` on round 6's layout, and the rows ``utx_top-offset`` are the ECO's (below).

What was run
------------

All in the main checkout, on the build folder that release 1.1 was signed off in (``runs/release_1_1.rst``), on 27 December:

.. code-block:: text

   signoff validate on utx_top.toml, utx_top-offset.toml, utx_chan.toml       valid
   eco/apply.sh on files that already carry the patch                          exit 1: "does not apply"
   eco/apply.sh with rtl/utx_top.sv missing                                    exit 1: "which the project lacks"
   make eco-offset-rtl                                                         3 copies, equal to release 1.1's RTL
   ORFS synth, variant resynth, from the copies (scratch folder, 12 threads)   1_synth.odb and 1_2_yosys.sdc byte-equal to
                                                                               release 1.1's; 1_2_yosys.v equal but for source paths
   ORFS synth, variant base, from rtl/ (scratch folder, 12 threads)            1_synth.odb byte-equal to release 1.0's build
   signoff run utx_top.toml --only lock,design,bench                           PASS, bench 16 of 16
   signoff run utx_top-offset.toml --only lock,design,bench                    PASS, bench 16 of 16; offset: 0 mismatches
   signoff run utx_chan.toml --only lock,design,bench                          PASS, bench 15 of 15
   signoff run utx_top-offset.toml --record --only bench,size,placement,       18 figures written, each equal to release
     routing,power,slack,constrained,exceptions -j 3                           1.1's row utx_top
   signoff run utx_top.toml --record --only (the same checks) -j 3            18 figures written, equal to release 1.0's own
                                                                               release run (setup +0.2435 ns, hold +0.0206 ns,
                                                                               199.34 mW, 11,415 synthesis cells)
   make own-checks (after the ECO's release run below)                         8 passed, spares failed (1,054 of 19,905 top
                                                                               cells out of reach, as in release 1.1); the
                                                                               latency checks on the ECO's design passed 12 of 12
   signoff run utx_top-offset.toml --early on the resynth netlist              PARTIAL, 4 passed (lock, exceptions,
                                                                               constrained, sdc), as CI's early-top runs it

The ECO's release run
---------------------

``signoff run signoff/utx_top-offset.toml --release -j 4 --out build/signoff/utx_top-offset`` ran from 02:50 to 04:50 in the same checkout and build folder, with the README and run records edited beside it. It gave SIGNOFF PASS with 33 checks (``rebuilt`` not applicable). Its lines are in ``runs/eco_patch_signoff.txt``. Among them:

- ``frozen``: 4 of 4 (base layers, pins, pin order and outline with 0 changes); 0 cells added, removed, moved or resized, and 79 nets with other wires than round 6, as in release 1.1's run.
- ``goals``: 10 of 10, among them the ECO's own five: the four cell counts at 0 (at most 0) and ``nets_rerouted`` 79 (at most 100).
- ``equiv`` and ``rtl``: 6 of 6 each, against the netlist of the patched copies and against the copies themselves.
- ``faults``: 13 of 13. The five in ``utx_scheduler`` were planted in ``rtl/`` of sign-off's copy of the project, and ``make eco-offset-rtl`` carried them into the patched copies there: ``integer_offset_ignored`` was caught by ``bench:run/test=ranging+offset``.
- ``mutants``: 26 of 30 over all modules (86.7%, bar 85%) and 19 of 20 in control logic (95%), with the survivors 6, 9, 19, 30 and 101 of release 1.1's run, so the draw is the same. ``coverage``: 99.59% of lines and 98.92% of branches.
- ``levels``: the partition's report in ``build/signoff/utx_chan`` said PASS. That report is release 1.1's partition release run at 51244e2, copied back into the folder. The partition's layout and its own RTL files are the same, and ``levels`` accepted it, but the partition was not signed off again with ``designs/utx_chan.json`` running ``ranging`` without ``offset``; under the new files only its bench ran (15 of 15, above).
- ``record``: 20 of 20, against the rows ``utx_top-offset`` that the recording run wrote.

What was not run
----------------

- No ``make release`` of commit 18d0adb or later, from an empty folder or otherwise. The release run above judged the files that release 1.1's build had made, and the clean-folder release of that session ran at 0193396, before the change (``runs/release_1_1.rst``).
- The frozen design's configuration, ``signoff/utx_top.toml``, ran ``lock``, ``design`` and ``bench`` only. ``make signoff-frozen`` has not run.
- The partition's full sign-off under the new files (see ``levels`` above).
- CI (``.ci/run``) has not run on these commits. ``make bench-offset`` has the same checks as the release run's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``, which passed; ``make bench`` is the frozen design's run above.
