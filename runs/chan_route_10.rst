Partition on the RTL with the fix of row Q10 (chan_route_10)
============================================================

The partition was laid out anew for the fix of design review row Q10, which changes ``utx_spreader.sv``, ``utx_frame_buffers.sv``, ``utx_preeq.sv`` and ``utx_rrc_interp.sv``: a chip whose period starts in the tick before a moved S-CDMA frame start is held until its reads end, and the pre-equalizer writes its chips into a 25-entry line and runs its MACs back to back until a late chip catches up. ``make views THREADS=12`` ran at commit f7dadc3 from 14:41 to 15:58 UTC on 29 December, in a build folder that started empty, with the flow settings of chan_route_9.

A first start on 28 December, on a draft of this RTL in which the 25-to-1 read of the line fed the MAC's adder directly, read setup +0.03 ns at slow after the tree's repair, with the worst path from the line's read pointer through the 25-to-1 read into ``op_x``'s sum. The read was then registered (``line_word_i`` and ``line_word_q``, with the pre-equalizer's output delay counted again to 68 cycles) before the commit, and that start was stopped. Its reports were lost with that session's build folder, so the figure rests on the session's notes only.

Flow
----

- Synthesis: 33,116 cells, 681,823 um2 with the SRAMs (chan_route_9: 31,838 cells).
- The tree step's repair: 119 setup endpoints before it, worst slack +0.09 ns after it (setup margin 0.2 ns), and 996 hold buffers for 1,258 hold endpoints (``line_q[6][0]``'s scan input the last one).
- Global routing: no overflow after its extra iterations; setup +0.171 ns at slow on the global route's estimate, 94 diodes and one more for the antenna rule.
- Detailed routing: 7271, 1803, 1574, 13 and 0 violations, an antenna round on six nets, then 145, 4, 5 and 0.
- The flow's report after the route read setup +0.54 ns at slow.
- The flow took 63 minutes to GDS, and the nine view files, written one corner a session, 14 more.

Utilization
-----------

``scripts/check_floorplan.py`` reads 48.1% of the core less the SRAMs and their hard halos as placed (30,889 cells, 481,317 um2, under the 52% ceiling of the floorplan check), and ``--utilization`` on the final database 55.3% (33,690 cells, 553,583 um2 over 1,000,185 um2). chan_route_9 read 52.7% after routing (527,700 um2). The 25-entry chip line of the pre-equalizer (25 complex words of 11 bits, 550 scan flops, with its 25-to-1 read) and its hold buffers take the difference. The partition's outline stays at 922.56 x 1383.48 um, 3,657 um2 under the die limit, so it cannot grow, and after routing the partition is 3.3 points over the 52% of the requirements.

Metal2 density
--------------

The first release run (``make -o chan -j2 release-chan release-chan-record THREADS=12 SIGNOFF_CHAN_JOBS=2``, from 15:58 UTC) failed ``drc`` on one rule, with every other check that had ended by then passing:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3312 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (461.28, 691.74) in utx_chan
   Metal2     Density % = 34.68%  [Min = 35.00%,  Max = 60.00%]
   area_gap_um2      : 4034.228

The Metal2 fill took one of three widths (5, 2 and 1 um, upright) before the small squares, and fell short on this layout, whose wire is 8% longer than chan_route_9's (1,507,710 um against 1,399,804 um). On the routed database of this run, ``density_fill`` alone on Metal2 gave 256,960 um2 of fill with those rules and 286,914 um2 with upright shapes of every width from 1.0 to 5.0 um (5, 3, 2, 1.5 and 1 um wide, 5 um high) ahead of the small ones; a set with only 1 um wide shapes gave 192,037 um2. ``flow/utx_chan/metal_fill.tcl`` now takes the second set. The release run was stopped at 17:13 UTC, and the fill, report and GDS steps (``do-finish do-gds``) and ``make views THREADS=12`` ran again from the routed database. The new GDS holds 472,639 um2 of Metal2 over the die, 37.03% (merged layer 10, datatypes 0 and 22, read with KLayout). The four view timing models and the abstract equal the earlier ones; the four parasitics files differ.

Sign-off
--------

``make -o chan -j2 release-chan release-chan-record THREADS=12 SIGNOFF_CHAN_JOBS=2`` ran again from 17:20 to 18:55 UTC at commit b44338f, beside the top's flow. The recording run (``--record``, the recorded figures' checks only) wrote the partition's figures into ``runs/signoff.csv``. The release run (``--release``) gave SIGNOFF PASS with 31 checks, with ``frozen``, ``rebuilt`` and ``levels`` not applicable (``runs/chan_route_10_signoff.txt``, written by ``scripts/signoff_excerpt.py`` from the run's ``report.json``). Among them:

- bench 15 of 15, the run ``resets+fraction+grid+boundary +seed=5`` included; coverage 99.69% of lines and 99.33% of branches;
- mutants 27 of 30 over all modules (90%) and 18 of 20 in control logic (90%), with the survivors 16, 20, 27, 99 and 106 (``doc/plan.rst``, section Mutants);
- faults 9 of 9, ``held_chip_restarted`` caught by the run ``resets+fraction+grid+boundary +seed=5``;
- gatesim 24 of 24, equiv, drc (590 rules and the density deck, 3,308 s), lvs (83,553 instances), antenna and record 19 of 19;
- static IR drop 0.170% on VDD and 0.131% on VSS; clock slew 56 ps at typical, port skew 0.126 ns at slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_route_9
     - chan_route_10
   * - Setup, func, slow (ns)
     - +0.230
     - +0.347 (``u_rrc_interp`` tap 1's product)
   * - Hold, worst (ns)
     - +0.055 (fast, ``A_BM[50]`` of frame buffer 0)
     - +0.065 (fast, ``A_DIN[2]`` of frame buffer 1)
   * - Placed cells
     - 32,040
     - 33,690
   * - Cell area (um2)
     - 527,700
     - 553,583
   * - Wire length (um)
     - 1,399,804
     - 1,507,710
   * - Power, workload, typical (mW)
     - 43.28
     - 39.05
   * - Synthesised cells
     - 31,838
     - 33,113

The power fell by 4.2 mW with 5% more cell area. The cause was not looked for: no breakdown of either run was compared.

The view session at slow read the tree's latency as 1.16 to 1.60 ns (rise), 0.45 ns apart, the SRAMs' clock pins earliest; the top's tree allows for the latency that the views give.


Picture: ``chan_route_10.png``, the flow's own picture of the final layout (``reports/.../6_finish``'s ``final_all``).

.. image:: chan_route_10.png

Not run
-------

- The partition's views were not compared with chan_route_9's. They differ, since the layout does.
