Partition on the pre-equalizer of e63f1db (chan_route_11)
==========================================================

The partition was laid out on the RTL of e63f1db, whose pre-equalizer keeps the behaviour of row Q10 on less area: chips queue two deep and enter a 24-entry rotating line, and two start counts and two output counts time the MACs and the outputs. ``make views THREADS=12`` ran at commit e63f1db from 04:31 to 05:28 UTC on 31 December, in a build folder that started empty, with the flow settings and Metal2 fill of chan_route_10. The top's synthesis change of a3466c2 does not reach the partition, whose configuration does not set ``CLOCK_GATE_FREE_INPUTS``.

Flow
----

- Synthesis: 31,535 cells, 661,256 um2 with the SRAMs (chan_route_10: 33,116 cells, 681,823 um2).
- The tree step's repair: 202 setup endpoints before it, worst slack +0.08 ns after it (setup margin 0.2 ns, ``RSZ-0062``: not every endpoint reached the margin), and 839 hold buffers (chan_route_10: 996).
- Global routing: no overflow after its extra iterations; Metal2 57.5% used, Metal3 39.9%; 93 more hold buffers in its repair.
- Detailed routing: 6847, 1639, 1391, 33 and 0 violations, an antenna round on seven nets, then 156, 15, 2 and 0.
- The flow's report after the route read setup +0.72 ns at slow.
- The flow took 57 minutes to the view files (detailed routing 30 minutes at 12 threads).

Utilization
-----------

``scripts/check_floorplan.py`` reads 45.5% of the core less the SRAMs and their hard halos as placed (29,163 cells, 454,834 um2), and ``scripts/checks/utilization.py`` on the final database 52.2% (31,702 cells, 522,424 um2 over 1,000,185 um2), which fails its limit of 52% by 2,328 um2. chan_route_10 read 55.3% and chan_route_9 52.7%. The check is listed in ``signoff/pending``.

The cells of the final database, by the names and cell types that the flow gives them (fill, decap and tap cells aside):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Logic
     - 24,163
     - 221,126
   * - Flip-flops
     - 3,397
     - 215,754
   * - Clock tree
     - 1,340
     - 49,560
   * - Hold delay cells
     - 932
     - 15,219
   * - Spare cells
     - 630
     - 10,923
   * - Tie cells
     - 922
     - 6,692
   * - Repair buffers
     - 318
     - 3,150

Sign-off
--------

``make -o chan -j2 release-chan release-chan-record THREADS=12 SIGNOFF_CHAN_JOBS=2`` ran from 05:46 to 07:17 UTC at commit a3466c2, beside the top's flow. The recording run wrote the partition's figures into ``runs/signoff.csv``. The release run gave SIGNOFF PASS with 31 checks, with ``frozen``, ``rebuilt`` and ``levels`` not applicable (``runs/chan_route_11_signoff.txt``, written by ``scripts/signoff_excerpt.py`` from the run's ``report.json``). Among them:

- bench 15 of 15, the run ``resets+fraction+grid+boundary +seed=5`` included; coverage 99.69% of lines and 99.34% of branches;
- mutants 27 of 30 over all modules (90%) and 18 of 20 in control logic (90%), with the survivors 16, 20, 25, 98 and 106 (``doc/plan.rst``, section Mutants);
- faults 9 of 9; gatesim 24 of 24, equiv, drc (2,677 s), lvs, antenna and record 19 of 19;
- static IR drop 0.183% (2.2 mV); clock slew 52 ps at typical, port skew 0.122 ns at slow, tree latency 1.576 ns at slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_route_10
     - chan_route_11
   * - Setup, func, slow (ns)
     - +0.347
     - +0.414 (``reset_n`` to a clock gate's ``GATE``)
   * - Hold, worst (ns)
     - +0.065 (fast, ``A_DIN[2]`` of frame buffer 1)
     - +0.053 (fast, ``A_DIN[8]`` of frame buffer 1)
   * - Placed cells
     - 33,690
     - 31,702
   * - Cell area (um2)
     - 553,583
     - 522,424
   * - Wire length (um)
     - 1,507,710
     - 1,382,615
   * - Power, workload, typical (mW)
     - 39.05
     - 42.80
   * - Synthesised cells
     - 33,113
     - 31,532

Power rose by 3.7 mW with 6% less cell area, to within 0.5 mW of chan_route_9's 43.28 mW. The cause of either change was not looked for.

Picture: ``chan_route_11.png``, the flow's own picture of the final layout (``reports/.../6_finish``'s ``final_all``).

.. image:: chan_route_11.png

Not run
-------

- The partition's views were not compared with chan_route_10's. They differ, since the layout does.
- The extra bench's mutant runs were not repeated on this draw.
