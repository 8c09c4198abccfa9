Runs
====

Each row is a flow run that decided something. Slack is at the slow corner in ``func`` unless noted, in ns. Hold is the worst hold slack at the fast corner. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - chan_place_1
     - utx_chan
     - placement
     - -4.17
     - -1233.2
     - -0.67 (ideal clocks)
     - 0 (scratch route)
     - not run
     - 31,241
     - 465,085
   * - top_place_1
     - utx_top
     - global placement
     - -2.95 (partition reset, abstract)
     - not read
     - -0.64 (slow, SRAM inputs)
     - not run
     - not run
     - 16,279
     - 332,601
   * - chan_route_1
     - utx_chan
     - sign-off
     - not reached
     -
     - -0.018
     - 0
     - density only
     - 31,329
     -
   * - chan_route_2
     - utx_chan
     - sign-off
     - +0.157
     - 0
     - +0.017
     - 0
     - 0
     - 31,329
     - 518,517
   * - chan_route_3
     - utx_chan
     - sign-off
     - -0.168
     - -0.197
     - passed
     - 0
     - 0
     - 31,367
     -
   * - top_route_1
     - utx_top
     - sign-off, timing and layout groups
     - -1.526
     - -11.66
     - -0.603 (slow)
     - 0
     - not run
     - 19,840
     -
   * - chan_route_6
     - utx_chan
     - sign-off, SIGNOFF PASS
     - +0.517
     - 0
     - +0.013
     - 0
     - 0
     - 31,515
     - 520,952
   * - top_route_7
     - utx_top
     - sign-off after one ECO round, SIGNOFF FAIL
     - +0.241
     - 0
     - -0.005
     - 0
     - 0
     - see top_route_7.rst
     - 413,900
   * - chan_route_7
     - utx_chan
     - sign-off, SIGNOFF FAIL (NW.b1)
     - +0.518
     - 0
     - +0.067
     - 0 (41 on the first try)
     - 4 (NW.b1)
     - 31,931
     - 527,960
   * - chan_route_8
     - utx_chan
     - sign-off, SIGNOFF PASS
     - +0.381
     - 0
     - +0.008
     - 0
     - 0
     - 31,940
     - 527,424
   * - top_route_8
     - utx_top
     - ECO round routed; sign-off failed on macros, DRC and hold (-0.033 ns)
     - +0.173 (ECO's view, core_clk)
     - not read
     - +0.110 (ECO's view)
     - 0 (18 on the second try)
     - 0 (router)
     - see top_route_8.rst
     -
   * - top_route_9
     - utx_top
     - ECO round routed; sign-off failed on 24 unrouted ECO nets and 155 filler overlaps
     - +0.147 (ECO's view, slow alone)
     - not read
     - +0.049 (ECO's view, fast alone)
     - 0
     - 0 (router)
     - see top_route_9.rst
     -
   * - top_route_9_eco6
     - utx_top
     - five more ECO rounds on top_route_9; sign-off, SIGNOFF PASS
     - +0.163
     - 0
     - +0.041
     - 0 (incremental routes)
     - 0
     - see top_route_9_eco.rst
     - 426,219
   * - release rebuild 1
     - both
     - clean rebuild at 8f5f184: partition and top base equal chan_route_8 and top_route_9; stopped in ECO round 3 on four route shorts (release_rebuild.rst)
     - +0.023 (round 1, ECO's view)
     - 0
     - +0.075 (round 1, ECO's view)
     - 0
     - 4 (round 3's route)
     - see release_rebuild.rst
     -
   * - release rebuild 3
     - both
     - clean rebuild at 5b04094: partition SIGNOFF PASS; top after six ECO rounds SIGNOFF FAIL on one clock net left in two pieces by round 6's route; with that net routed again (trial), clock_tree fails on four tree pins at 154 to 190 ps at typical (release_rebuild.rst)
     - +0.240 (sign-off, with the open net)
     - 0
     - +0.027 (sign-off, shift)
     - 0
     - 2 (Metal2 area, the open net's stubs)
     - see release_rebuild.rst
     - 429,254
   * - release 1.0
     - both
     - ``make release`` at ea9a85b: partition (equal to chan_route_8) and top after six ECO rounds, SIGNOFF PASS at both levels; own checks 9 of 9; release bars SIGNOFF PASS at both levels; hand-off views built (release_1_0.rst)
     - +0.2435 (top sign-off); +0.381 (partition)
     - 0
     - +0.0206 (top sign-off, shift); +0.008 (partition)
     - 0
     - 0
     - 21,455 (top, placed)
     - 429,407
   * - mutants_top, mutants_chan
     - both
     - function checks on the RTL only (lock, design, bench, coverage, mutants) with the cases ``underrun`` and ``overflow``, SIGNOFF PARTIAL with every check run passed; at the top the design's bench alone catches 25 of 30 over all modules, under the release bar (mutant_cases.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     -
   * - eco_offset trial
     - utx_top
     - release 1.1's metal-only fix on release 1.0's round 6 (19 spare cells, 40 nets routed again), sign-off 31 checks passed with ``frozen``, ``equiv`` and ``rtl``; ``levels`` and ``record`` failed on the copied partition report and on ``synth_cells``; own checks 8 of 9, spares a miss (eco_offset.rst)
     - +0.2435 (sign-off)
     - 0
     - +0.0198 (sign-off, shift)
     - 0
     - 0
     - 21,455 (placed, none added)
     - 429,407
   * - strobe_mutants, strobe_mutants_chan
     - both
     - function checks on the RTL only, with writes of each pattern with one strobe low in ``ports``, SIGNOFF PARTIAL with every check run passed; at the top the design's bench alone catches 26 of 30 over all modules, which meets the release bar (mutant_cases.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     -
   * - release_1_1
     - both
     - release 1.1 at 51244e2 on release 1.0's partition and round 6 with the ``eco_offset`` stage: ``signoff run --release`` SIGNOFF PASS at both levels (31 and 33 checks, ``frozen``, ``equiv``, ``rtl``, ``levels``, ``record``), figures recorded by recording runs of the same build; own checks 8 of 9, spares a miss; rebuild from an empty folder in a fresh clone equal file for file; hand-off PASS (release_1_1.rst)
     - +0.2435 (top sign-off); +0.381 (partition)
     - 0
     - +0.0198 (top sign-off, shift); +0.008 (partition)
     - 0
     - 0
     - 21,455 (top, placed, none added)
     - 429,407
   * - eco_patch
     - utx_top
     - the fix as ``eco/offset/rtl.patch`` on release 1.0's RTL, with the ECO's own configuration ``signoff/utx_top-offset.toml``, on release 1.1's build folder: ``signoff run --release`` SIGNOFF PASS, 33 checks (``frozen``, ``goals`` 10 of 10 with the ECO's five, ``equiv``, ``rtl``, ``faults`` 13 of 13, ``record``); own checks 8 of 9, spares a miss (eco_patch.rst)
     - +0.2435 (sign-off)
     - 0
     - +0.0198 (sign-off, shift)
     - 0
     - 0
     - 21,455 (top, placed, none added)
     - 429,407
   * - release_1_1_clean
     - both
     - ``make release THREADS=12`` at 0193396 in a fresh clone with an empty build folder: partition, top base, six ECO rounds and the ``eco_offset`` stage rebuilt, ``check_base`` PASS, ``signoff run --release`` SIGNOFF PASS at both levels (31 and 33 checks, ``frozen``, ``equiv``, ``rtl``, ``levels``, ``faults``, ``record``); final files equal to release_1_1's (release_1_1.rst)
     - +0.2435 (top sign-off); +0.381 (partition)
     - 0
     - +0.0198 (top sign-off, shift); +0.008 (partition)
     - 0
     - 0
     - 21,455 (top, placed, none added)
     - 429,407
   * - chan_route_9
     - utx_chan
     - ``make views THREADS=12`` on e670fc9's RTL (rows Q7 and Q8) in a build folder that started empty; ``signoff run --release`` SIGNOFF PASS, 31 checks (chan_route_9.rst)
     - +0.230
     - 0
     - +0.055
     - 0
     - 0
     - 32,040
     - 527,700
   * - top_route_10
     - utx_top
     - ``make top THREADS=12`` on the same RTL and chan_route_9's views: global routes with no overflow, detailed route stalled over ``u_queue1``'s SRAM and stopped with 122 violations; no ECO round (top_route_10.rst)
     - not read after routing
     - not read
     - not read
     - 0
     - 122 (router)
     - not read
     - not read
   * - top_route_11
     - utx_top
     - ``make top THREADS=12`` with the 140 um queue strip and TopMetal1 at half its tracks in global routing: base routed with 0 violations, two ECO rounds; release run on round 2 passed 31 checks and failed ``levels`` on a stale pending row only (top_route_11.rst)
     - +0.184
     - 0
     - +0.061
     - 0
     - 0 (sign-off drc)
     - 21,768
     - 431,069
   * - top_route_11 round 3
     - utx_top
     - ``make top-eco3 top-eco3-fix`` on round 2: clock step, 30 repeaters; clock-tree check passes (top_route_11.rst)
     - +0.157
     - 0
     - +0.051
     - 0
     - 0 (router)
     - not read
     - not read
   * - top_route_12
     - utx_top
     - ``make top THREADS=12`` on the RTL with the S-CDMA grid fix (row Q9), from synthesis in an empty top build folder: base routed with 0 violations, three ECO rounds, round 3 the clock step; clock-tree check passes (top_route_12.rst)
     - +0.128
     - 0
     - +0.035
     - 0
     - 0 (router)
     - 22,073 (placed)
     - 448,676
   * - chan_route_10
     - utx_chan
     - ``make views THREADS=12`` on f7dadc3's RTL (row Q10) in a build folder that started empty; Metal2 density 34.68% (M2.j) failed the first release run, fill steps redone with b44338f's fill; ``signoff run --release`` SIGNOFF PASS, 31 checks (chan_route_10.rst)
     - +0.347
     - 0
     - +0.065
     - 0
     - 0
     - 33,690
     - 553,583
   * - top_route_13
     - utx_top
     - ``make -o views -o chan top THREADS=12`` on f7dadc3's RTL (row Q10) and chan_route_10's views, from synthesis in an empty top build folder: base routed with 0 violations, three ECO rounds; ``signoff run --release`` SIGNOFF PASS, 32 checks; own check ``spares`` fails (top_route_13.rst)
     - +0.218
     - 0
     - +0.026 (shift)
     - 0
     - 0
     - 12,643 (synthesised)
     - 443,757
   * - chan_route_11
     - utx_chan
     - ``make views THREADS=12`` on e63f1db's pre-equalizer in a build folder that started empty; utilization 52.2% after routing (own check fails, ``signoff/pending``); ``signoff run --release`` SIGNOFF PASS, 31 checks (chan_route_11.rst)
     - +0.414
     - 0
     - +0.053
     - 0
     - 0
     - 31,702
     - 522,424
   * - top_route_14
     - utx_top
     - ``make -o views -o chan top THREADS=12`` on a3466c2's top synthesis (register enables on the skid buffer) and chan_route_11's views: base routed with 0 violations and four antenna rounds to none in 3 h 14 min; first ECO round not finished (in its third antenna round at landing), no sign-off; ``s_axis_tvalid`` path +0.315 ns before the ECO rounds (top_route_14.rst)
     - -0.447 (before ECO, scan-enable ``path delay`` group)
     - not read
     - -0.049 (before ECO)
     - 0
     - 0 (router)
     - 12,789 (synthesised)
     - 437,680
   * - top_route_15
     - utx_top
     - ``make -o views -o chan top THREADS=12`` in an empty build folder, on the same synthesis and views as top_route_14, with diodes beside the far gates of long nets on the global route (2,691 on 1,346 nets): base routed with 0 violations and one antenna round (6 nets) in 37 minutes, three ECO rounds; ``signoff run --release`` SIGNOFF PASS, 32 checks; own checks ``clock_tree``, ``flat_timing`` and ``spares`` fail (top_route_15.rst)
     - +0.185
     - 0
     - +0.019 (shift)
     - 0
     - 0
     - 12,781 (synthesised)
     - 468,184
   * - top_route_16
     - utx_top
     - ``make -o views -o chan top THREADS=12`` in an empty build folder, on the synthesis and views of top_route_15, with the TopMetal2 bar pairs 10 um wide and 6 um apart on the same taps (kit rule TM2.bR): base routed with the same violation counts as top_route_15, three ECO rounds; ``signoff run --release`` SIGNOFF PASS, 32 checks, with the own deck ``own/topmetal2`` at 0; own checks ``clock_tree``, ``flat_timing``, ``spares`` and ``utilization`` fail (top_route_16.rst)
     - +0.187
     - 0
     - +0.022 (shift)
     - 0
     - 0
     - 12,781 (synthesised)
     - 468,090
   * - top_route_17
     - utx_top
     - ``make top-eco7 top-eco7-fix THREADS=12`` on top_route_16's third round in its build folder: a fourth ECO round with the clock step repeated (trunk repeaters for earlier repeaters), the top's sinks balanced into a 0.62 ns window on the partitions' registers, a stranded diode on ``dac_clk`` taken out and hold from the scan inputs repaired in shift; ``signoff run --release`` SIGNOFF PASS, 32 checks; own checks ``clock_tree`` (skew 0.595 ns) and ``flat_timing`` (hold +0.053 ns) pass, ``spares`` and ``utilization`` fail (top_route_17.rst)
     - +0.241
     - 0
     - +0.053
     - 0
     - 0
     - 12,781 (synthesised)
     - 468,464

Testbench runs that decided something are recorded beside the flow runs: ``offset_case.rst`` (the ``TIMING_OFFSET`` case on release 1.0 and on the fix of 59e12ad), ``fraction_reset_case.rst`` (the ``fraction`` case and the ``rst_n`` clear of ``dac_data`` on release 1.1's RTL and on the fixes) ``grid_case.rst`` (the S-CDMA frame offset cases ``grid`` and ``boundary``) and ``boundary_case.rst`` (the case ``boundary`` on the RTL before and after the fix of row Q10).
