Partition on the fixed RTL (chan_route_9)
=========================================

The partition was laid out anew for the fix of design review row Q7, which changes ``utx_mapper.sv``: an S-CDMA anchor no longer clears the frame's fraction. ``make views THREADS=12`` ran at e670fc9 from 15:22 to 16:21 UTC on 27 December, in a build folder that started empty, with the flow settings of chan_route_8. Its detailed route took five iterations to no violation, an antenna round on five nets and a second route. The nine view files were then written one corner a session.

Sign-off
--------

``make -j2 release-chan release-chan-record THREADS=12`` ran the release run and the recording run side by side, beside the top's flow. The recording run (``--record``, the recorded figures' checks only) wrote the partition's 17 figures into ``runs/signoff.csv``. The release run (``--release``, the release bars) gave SIGNOFF PASS with 31 checks, with ``frozen``, ``rebuilt`` and ``levels`` not applicable. Among them were bench 15 of 15, coverage 99.67% of lines and 99.27% of branches, mutants 28 of 30 and 18 of 20 with the survivors 16, 20, 100 and 106 of ``doc/plan.rst`` (section Mutants), faults 8 of 8, drc, lvs, and record 19 of 19 against the recording run's figures. Static IR drop was 0.218%, and the clock tree read 1.49 ns of latency, 0.333 ns of skew and 62 ps of slew at slow. ``runs/chan_route_9_signoff.txt`` lists the checks (``scripts/signoff_excerpt.py`` on the run's ``report.json``).

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_route_8 (releases 1.0 and 1.1)
     - chan_route_9
   * - Setup, func, slow (ns)
     - +0.381
     - +0.230
   * - Hold, worst (ns)
     - +0.008 (fast)
     - +0.055 (fast, shift)
   * - Placed cells
     - 31,940
     - 32,040
   * - Cell area (um2)
     - 527,424
     - 527,700
   * - Wire length (um)
     - 1,411,440
     - 1,399,804
   * - Power, workload, typical (mW)
     - 43.56
     - 43.28
   * - Synthesised cells
     - 31,796
     - 31,838

The worst hold path is still the one into frame buffer 0's byte-mask input ``A_BM[50]`` that row Q5 names, now at +0.055 ns. The flow's own report after the route read setup +0.64 ns and no hold violation on its corners.

Sign-off on the GDS merged again
--------------------------------

At the start of top_route_11 the partition's flow merged its GDS again (``runs/top_route_11.rst``), so the file that the top reads (SHA-256 5a3050de) is not the one that the sign-off above read (19f90e93). ``signoff run signoff/utx_chan.toml --release -j 4`` and the recording run (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 3``) ran again on it on 28 December, at commit e12f282, from 09:04 to 10:16 UTC, beside the top's ECO round 3. The release run gave SIGNOFF PASS with 31 checks, ``frozen``, ``rebuilt`` and ``levels`` not applicable. Its figures equal the first run's: setup +0.230 ns, hold +0.055 ns, 43.28 mW, coverage 99.67% of lines and 99.27% of branches, mutants 28 of 30 and 18 of 20 with the same four survivors, faults 8 of 8, IR drop 0.218%, and record 19 of 19. The recording run's figures equal those in ``runs/signoff.csv``, so the file did not change. This run used the testbench of 30cc537, whose register accesses are served by one process; its bench, coverage and mutant results match the first run's. ``runs/chan_route_9_signoff.txt`` now lists this run's checks.

Sign-off with the grid case
---------------------------

The partition's layout did not change for the scheduler's S-CDMA grid fix (row Q9), but its bench runs the top's RTL, the reference model and the cases, which did. ``signoff run signoff/utx_chan.toml --release -j 3`` and the recording run beside it ran again on the same GDS (5a3050de) at commit ece7010, from 16:35 to 17:48 UTC on 28 December, beside the top's flow. The release run gave SIGNOFF PASS with 31 checks, among them bench 15 of 15 (the run ``resets+fraction+grid +seed=5`` included), coverage, mutants 2 of 2 items, faults 8 of 8, drc, lvs and record 19 of 19. Its figures equal the runs before: setup +0.230 ns, hold +0.055 ns, 43.28 mW. The recording run left ``runs/signoff.csv`` unchanged. ``runs/chan_route_9_signoff.txt`` now lists this run's checks.

Picture: ``chan_route_9.png``, the flow's own picture of the final layout (``reports/.../6_finish``'s ``final_all``).

.. image:: chan_route_9.png

Not run
-------

- The top's ``levels`` check had not read this sign-off when this record was written.
- The partition's views were not compared with chan_route_8's. They differ, since the layout does.
