Top on the refit partition (top_route_8)
========================================

The top was rebuilt on chan_route_7's views at 3820.32 x 1910.16 um (7,297,422 um2, goal at most 7,320,000), with 8 threads, and its ECO round ran on chan_route_8's views, which differ from chan_route_7's in timing only (the abstracts' pins are the same). Pictures: ``top_route_8_layout.png`` (the merged GDS, made by ``scripts/layout_picture.py``), ``top_route_8_routed.png`` and ``top_route_8_clock.png`` (``flow/utx_top/pictures.tcl``).

Global routing, three tries
---------------------------

The first try overflowed at the ends of ``u_queue1``, around the strip above the queues, and never converged (over 190 extra iterations). The second, with the strip at 100 um, soft blockages between the queues and Metal3 at 65% of its tracks, ended with 18 overflows:

.. code-block:: text

   Metal3          383119        117532           30.68%             1 /  0 /  8
   Metal5          514455        109899           21.36%             1 /  0 /  7
   Total          1507118        297905           19.77%             2 /  2 / 18
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed routing cell lay at x = 1080 to 1101 um or 1764 to 1785 um, where the south band's TopMetal1 straps (75.6 um pitch from 29.6 um) crossed the queue's ends: their via stacks down to Metal1 left the buses that turn there no horizontal room (capacity 0 over the queue). The straps now stand at a twelfth of the partition pitch (79.36 um) with a pair on every channel, at least 28 um from every queue end. The third try routed its first pass with no overflow; one round of the clock balance then left 2 overflows on one net over ``u_queue1`` and stopped the stage, so the balance's own routes may now pass with overflow. The flow's final global route was clean, and detailed routing ended with no violation in 54 minutes.

Clock tree
----------

After the tree, the top registers lay from 3.53 to 3.87 ns at slow and the partitions' registers at 3.73 ns. Ten rounds of the balance at global routing took 32 pad buffers out and put 188 in, which left the top registers from 3.297 to 3.665 ns against the partitions' 3.566 ns. The leaf split put in 120 buffers before the balance and 120 after it. That the second split found as many long leaves as the first was not explained.

ECO round
---------

.. code-block:: text

   routed, extracted: setup -1.365 ns, hold 0.030 ns, 8 slew and 21 capacitance misses
   after repair_design: setup -1.565 ns, hold 0.030 ns, 0 slew and 8 capacitance misses
   drivers sized up on extracted wires: 3, buffers added: 11
   after setup repair: setup 0.149 ns, hold 0.030 ns, 0 slew and 3 capacitance misses
   after func hold repair: setup 0.173 ns, hold 0.120 ns, 0 slew and 3 capacitance misses
   nets to route again: 544
   after the ECO, extracted: setup -1.654 ns, hold 0.110 ns, 0 slew and 3 capacitance misses

The setup figure after the ECO is on the flow mode's ``set_max_delay`` paths into scan enables (``u_queue3.count[2]/SCE``), which the sign-off modes hold by case analysis; ``core_clk`` itself read +0.01 ns. The first ECO route stopped with DPL-0036, because three antenna diodes found no room with decap cleared 6 um either side of their gates; at 20 um the round passed, with 192 hold buffers and no routing violation.

Sign-off
--------

``signoff run signoff/utx_top.toml --record`` was started on the ECO's result. At the time of this record it had passed lock, size, design, structure, antenna, placement, crossings, LVS, parasitics, corners, grid, equivalence, SDC, bench, power, coverage, gate-level simulation and RTL. IR passed, at 0.26% on VDD and 0.25% on VSS against 1% (top_route_7: 1.59%), and failed only on its pending row, which has gone. Macros failed:

.. code-block:: text

   FAIL  macros  fail lef/utx_chan: 6 differences from the LEF that the layout was made with: the obstructions
                 on Metal1, ... Metal5 and 1 more

The top was laid out with chan_route_7's abstract, and the partition was routed again (chan_route_8) while the top was in detailed routing. The two abstracts have the same pins, and their bloated obstructions differ by 1.44 um at the east edge. The top must be laid out again on chan_route_8's views.

The project's own checks on this layout, with chan_route_8:

.. code-block:: text

   flat_timing FAIL: setup WNS -0.083 ns (func slow at u_sample_path.sum_data[7]$_SDFF_PN1_/D),
       hold WNS -0.069 ns (func fast at u_scheduler.timestamp[31]$_DFFE_PN0P_/SCD), 6 setup and 243 hold
       endpoints failing over 6 sessions
   clock_tree FAIL: insertion 4.112 ns (limit 5.1), skew 0.942 ns (limit 0.7) over 18001 clock pins;
       clock slew worst 389 ps at clkbuf_leaf_42_clock_top_net_regs/A (func slow), 93 pin slews over
       150 ps in 3 of 3 judged sessions
   mbist_netlist PASS: final netlists: 5782 cycles to bist_done (43.43 us at 133.12 MHz), ...
   scan_shift PASS: utx_chan 2/2 chains, 3469/3469 flops; utx_top 11/11 chains, 17338/17338 flops
   xprop PASS: 0 unknown samples of 3537 on the control outputs after reset
   spares PASS: utx_chan 0 of 30863 cells out of reach; utx_top 0 of 19102; flat 0 of 142554
   decap FAIL: utx_chan 0 of 10057 gaps without decap; utx_top 207 of 8025 gaps without decap

The flat skew runs from the top's spare flip-flops (3.171 ns) to ``u_chan3``'s registers (4.112 ns). The balance aimed the top at the middle of the partition view's latency range, 3.566 ns, which lies well under the partitions' flat arrivals, and the earliest clock pins of the chip are spare flip-flops of the top. The clock slew misses at typical (up to 336 ps) are on the inputs of the top tree's 16x leaf buffers and pad buffers, which the balance strings behind weak drivers. Flat hold fails on scan inputs at the fast corner, because the ECO repairs against the partitions' views and not flat.

Mutants, goals (both die-area goals) and levels passed later in the same run. DRC failed:

.. code-block:: text

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1910.16, 955.08) in utx_top
   fail rule/M4Fil.c: 65 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um' at (2844.69, 1142.24) ...
   fail rule/M3Fil.c: 2 ..., rule/M5Fil.c: 1 ... at (939.55, 967.05) and (939.55, 1359.96)

The filler faults lie along the partitions' east edges, where the top's metal fill followed chan_route_7's abstract while the merged GDS holds chan_route_8. The kit's density deck read Metal2 at 33.48% over the merged die; the partitions hold 35.77%, so the top's own area, about 30% of the die, held about 28%.

The same run's log (``build/runlogs/signoff_top_8.log``) also gave slack, clocks and electrical; the faults check had not ended when the session stopped, so the run wrote no report.json and no row of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical  22 of 28: capacitance 3 pins over at slow, worst wire12055/X 371.2 fF (at most 300)
   OPEN  slack       57 of 60: hold/func/fast_1p32V_m40C -0.033 ns, u_regs.s_axil_rdata[28]$_DFFE_PP_/Q to
                     u_scheduler.timestamp[31]$_DFFE_PN0P_/SCD; 4 of 7868 endpoints
   OPEN  clocks      27 of 30: slew/func/typ_1p20V_25C 239.78 ps (at most 150) at
                     u_scheduler.sync_index[5]$_DFFE_PN0P_/CLK; 8 of 3582 pins over

Read afterwards:

- Hold: a session with the fast corner alone read the same path at -0.03 ns, where the ECO, with slow and fast loaded together, had read hold at +0.110 ns. With both corners in one session, the divided clock ``axil_clk`` takes one latency up to its gate for both corners, so its registers launch later at the fast corner than sign-off reads them. The ECO now repairs one corner a session.
- Capacitance: ``wire12055`` and ``wire12056`` are 1x repeaters that the ECO's ``repair_design`` put in on the partitions' ``mb_addr`` nets and judged on placement estimates; routed, they drove 371 and 344 fF.
- Clock slew: the registers hang on 16x leaf buffers of the tree behind the scheduler's clock gate (``clkbuf_4_6__f__07607_`` drives four of them, ``sync_index[5]`` among them), not on the gate's output; where the leaf's wire runs was not read.

The hand-off views were not built from this layout.
