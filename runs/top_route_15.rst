Top on chan_route_11's views, with diodes on long nets (top_route_15)
=====================================================================

The top's flow on the RTL of e63f1db, a3466c2's top synthesis (register enables on the skid buffer) and chan_route_11's views, in a build folder that started empty on 1 January. Times are UTC.

Partition
---------

``make views THREADS=12`` ran from 06:29 to 07:33 in an empty build folder and built chan_route_11 again: the same detailed-route violation counts (6847, 1639, 1391, 33, 0; an antenna round on seven nets, then 156, 15, 2, 0). ``make -o chan -j2 release-chan release-chan-record THREADS=12`` ran beside the top's flow from 07:33: the release run gave SIGNOFF PASS with 31 checks, and the recording run wrote the partition's rows of ``runs/signoff.csv`` unchanged (setup +0.414 ns, hold +0.053 ns, 42.798 mW).

First attempt: top_route_14 again
---------------------------------

``make -o views -o chan top THREADS=12`` started at 07:34. Synthesis kept 78 skid-buffer registers without a clock gate, as in top_route_14. The flow's antenna repair on the global route found 165, 41, 2 and 0 violations (179 and 2 jumpers, 51 diodes). A first version of ``flow/utx_top/antennas_grt.tcl`` ran the repair again with a margin of 30% on the ratio and found no violation. That left the database as top_route_14's, and the detailed route repeated top_route_14's exactly: 8953, 1715, 1466, 87, 46, 46, 6, 6, 3, 3, 3 and 0 violations, then antenna round 0 on the same 20 nets and 796, 127 and 90 violations. The run was stopped at 08:30 in that round's third iteration, where top_route_14 had run one worker alone for over an hour.

The 20 nets broke the cumulative ratio of 200 on Metal3 (13 pins), Metal4 (10) and Metal5 (9), by up to 3.7 times (``_00338_`` at the ``GATE`` pin of the clock gate ``_18092_``, 744). Of the 13 nets whose pins were read on the global route's database, 12 span 320 to 1,900 um (half perimeter) and run mostly on Metal3 to Metal5; ``net10865`` spans 150 um. In a session of its own on that database, with the global route read back from its guides, ``repair_antennas -diode_only -ratio_margin`` at 50, 70, 85 and 95 found the same four violations each time, so the global route's own antenna check does not see these nets.

Diodes on long nets
-------------------

``flow/utx_top/antennas_grt.tcl``, sourced after the flow's global route (``POST_GLOBAL_ROUTE_TCL``), now puts a diode beside each input of a standard cell or memory that lies more than 150 um from its driver, on each net whose pins span more than 300 um, then legalizes and routes the touched nets again (``LONG_NET_DIODE_SPAN``, ``LONG_NET_DIODE_REACH``). Nets held against change, such as the clock trunk, are left out: the first try of the script stopped on one (``ODB-0373``). The flow's global route ran again from 08:39.

- Global routing: no overflow; Metal2 25.6% used, Metal3 31.1%, Metal5 20.5%, TopMetal1 1.1%. The script put 2,691 diodes on 1,346 nets; detailed placement then moved cells by 0.4 um on average and 27.2 um at most. The global route's antenna check afterwards read 6 nets over the rule.
- Detailed routing (from 08:47): 9086, 1651, 1523, 133, 27, 21, 21, 1, 1 and 0 violations. Antenna round 0 found 6 nets, cleared 249 decap cells, inserted 6 diodes, and its route went 88, 9, 2 and 0 violations; round 1 found none. The route stage ended at 09:24.
- Fill, report and GDS ended at 09:29: 114,167 instances with 89,138 fill and decap cells, 3,424 antenna diodes (676 at the partitions' edges, 51 from the flow's repair, 2,691 on long nets, 6 from the antenna round) and 106 clock gates.
- The stream input path, in a session of its own on the base layout's ``6_final.odb`` with the first ECO round's extracted parasitics at slow (``before_slow.spef``), mode ``func``: ``s_axis_tvalid`` to ``u_ingress.slot_data[18]``'s D pin, +0.14 ns (top_route_14's base: +0.315 ns). A 1x repeater on the path, ``place9504``, drives 0.09 pF with a 0.56 ns slew. The five worst endpoints from the ``s_axis`` inputs are all skid-buffer registers, from +0.14 to +0.26 ns.
