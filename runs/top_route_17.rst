Top with a fourth ECO round for the chip's clock tree and scan-shift hold (top_route_17)
=======================================================================================

The top's flow with a fourth ECO round (``make top-eco7 top-eco7-fix``, variant ``eco7``, through ``flow/keyed_stage.sh`` as ``make top`` runs it), on the third round's fixed layout of top_route_16 in the same build folder: the RTL, top synthesis, base flow and rounds 1 to 3 are top_route_16's (``runs/top_route_16.rst``), on chan_route_11's views. The changes to the ECO scripts leave rounds 1 to 3 as they were: each new step runs only where a setting of the fourth round asks for it. Times are UTC, on 2 January.

Pictures of the fourth round's final layout: ``top_route_17_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``top_route_17_routed.png`` and ``top_route_17_clock.png`` (``flow/utx_top/pictures.tcl``).

.. image:: top_route_17_layout.png

What top_route_16 missed, and why
---------------------------------

The project's own checks on top_route_16 (``runs/top_route_16_checks.txt``) failed the chip's clock skew (0.871 ns at slow against 0.7 ns), clock slew (15 clock-tree pins over 150 ps at typical, worst 217 ps) and flat hold (-0.031 ns at fast in shift, ``scan_in[9]`` to ``u_scheduler.select_ticks[2]``'s ``SCD`` pin). Read on round 3's layout with round 3's own extraction, in sessions of their own at the slow corner:

- The register tree's level-5 buffers stand together at x = 1,270 to 1,560 um, and their loads up to 1,400 um east of them. Round 3's clock-slew step put a 16x repeater halfway along each such net, which left about 700 um on either side: ``clock_slew_1013961`` at (2212, 454) um drove 12 loads centred at (2892, 447) um, whose inputs read 241 to 245 ps at slow, and ``clknet_5_26_0_clock_top_net_regs`` still ran 690 um to three of the round's repeaters (249 ps).
- The latest sinks, ``u_scheduler.g_channel[1]``'s registers at 4.405 ns, sit behind ``clock_slew_2913980``, a repeater of round 3 in front of ``clkbuf_leaf_8_clock_top_net``: the step takes a pad out only where a load of the repeater is the first pad of a chain, so this branch gained a whole stage.
- The earliest sink, ``u_queue1.u_sram.read_data[25]`` at 3.535 ns, hangs on ``clkbuf_5_18_0_clock_top_net_regs``, a level-5 buffer of the register tree, with one pad above it where its neighbours have several; two spare flip-flops (``spare_9_1_flop_0`` and ``_1``, 3.620 ns) hang high in the tree as well.
- ``dac_clk`` ran 392 um from its port to ``antenna_long_866``, a diode that the base flow's long-net step (``flow/utx_top/antennas_grt.tcl``) had put beside a buffer input, past the two buffers that round 3 had moved beside the port; those buffers read 251 ps at slow and 158 ps at typical.
- No step of the flow repaired hold in mode ``shift``, where alone ``scan_in`` has a hold check; the ``scan_in`` input delays count from the mean clock arrival, which flat timing takes over the partitions' registers too, 0.053 ns tighter than sign-off of the top alone.

The fourth round
----------------

``flow/utx_top/eco.sh`` with the settings ``ECO7_SETTINGS`` of the ``Makefile`` (round 3's, and):

- ``ECO_CLOCK_DIODE_REACH = 50``: a diode on a clock net more than 50 um from every other pin of its net comes out (``eco_clock_stranded_diodes``, ``flow/utx_top/eco_clock.tcl``);
- ``ECO_CLOCK_SLEW = 0.175`` with ``ECO_CLOCK_REPEATED = trunk``, ``ECO_CLOCK_TRUNK_REACH = 200``, ``ECO_CLOCK_TRUNK_FRACTION = 0.6`` and ``ECO_CLOCK_TRUNK_SLEW = 0.16``: the clock-slew step of round 3 at 0.175 ns at slow, where a net's late loads are all repeaters of an earlier round getting one repeater 0.6 of the way to each group of them, with a pad taken out behind each;
- ``ECO_CLOCK_SKEW = 0.62``: every top sink into a window 0.62 ns wide centred on the partitions' registers, whose span the partitions' clock-pin latencies and the slow view's tree paths give (``flow/utx_top/eco_skew.tcl``). Late branches lose their highest pad, as in the base flow's rebalance, and early sinks get pads in front of their clock pins. The ECO's extraction reads about 5% under sign-off's parasitics at slow, which scale capacitance by 1.12, so 0.62 ns stands for about 0.65 ns of the 0.7 ns limit;
- ``ECO_SCAN_HOLD_MARGIN = 0.1`` with ``ECO_SCAN_HOLD_CELL = sg13g2_dlygate4sd1_1``: in a session of its own between the slow and the hold sessions, with the SDC read in mode ``shift`` at fast, each endpoint of a path from a scan input with less than 0.1 ns of slack gets a delay cell in front of its pin (``flow/utx_top/eco_scan_hold.tcl``). The first try ran this pass inside the hold session and stopped: OpenSTA cannot replace the AXI4-Lite ports' input delays of ``func``, which count from an ``axil_clk`` register, with those of ``shift``, which count from a ``core_clk`` register.

From ``reports/eco7/eco.rpt`` (flow mode unless a mode is named):

.. code-block:: text

   round 4 (11:53 to 12:17)
   routed, extracted: setup -0.273 ns, hold 0.250 ns, 0 slew and 0 capacitance misses
     diode antenna_long_866 on clock net dac_clk beyond reach of its other pins, taken out
   clock slew: 5 repeaters, 7 pads taken out behind them, 0 drivers sized up, 3 buffers moved, 0 nets on wide wires
   clock skew: partitions' registers from 3.525 to 4.024 ns (view's tree paths 1.255 to 1.703 ns), top sinks from 3.290 to 4.196 ns, window 3.465 to 4.085 ns
   clock skew: 2 pads out of late branches, 7 pads in front of 4 early chains; top sinks from 3.493 to 4.078 ns, window 3.465 to 4.085 ns
   after setup repair: setup 0.176 ns, hold 0.163 ns, 0 slew and 0 capacitance misses
   shift mode: setup 4.132 ns, hold 0.005 ns, 0 slew and 0 capacitance misses
   scan input hold: 3 delay cells, 0 endpoints still under 0.100 ns
   after func hold repair: setup 2.298 ns, hold 0.052 ns, 0 slew and 0 capacitance misses
   nets to route again: 57
   route 487, 262, 256, 2, 2, 0; antenna round 0: no violations
   after the ECO, extracted, slow corner, func mode: setup 0.241 ns, hold 0.164 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner, func mode: setup 2.293 ns, hold 0.053 ns, 0 slew and 0 capacitance misses

The eight early sinks on one leaf net at 3.302 ns (``port_sync_index[44]`` and seven more) came early from the clock-slew step of this round, whose pads behind new repeaters take about 0.1 ns out of those branches. The two scan-input endpoints were ``u_scheduler.select_ticks[2]``'s ``SCD`` pin (two delay cells) and ``u_dac_fifo.read_ptr[2]``'s (one). The fix stage found no filler over decap and no net without a wire or in pieces.

Before sign-off, ``signoff run signoff/utx_top.toml --only parasitics --out build/signoff/utx_top.eco7`` extracted the layout (83 s), and ``scripts/checks/clock_tree.py`` and ``flat_timing.py`` ran on that extraction with chan_route_11's sign-off extraction: skew 0.595 ns over 17,811 clock pins, insertion 4.287 ns, no clock-tree pin over 150 ps at typical (worst 143 ps at ``clkbuf_leaf_98_clock_top_net_regs/A``), flat setup +0.241 ns and flat hold +0.053 ns.

The scripts were then made to share their procedures with the base flow's rebalance (``trim_late``, ``tree_children`` and ``pad_delay`` moved into ``flow/utx_top/clock_procs.tcl``, and the view's tree paths read by one procedure). The slow session of the round, run again with the shared procedures on the same input, wrote a report equal to the round's own line for line. The commit is 54261d9.

Sign-off
--------

``make -j2 release-top release-top-record THREADS=12`` started at 12:24 at commit 54261d9, with ``signoff/pending`` emptied in the working tree. The partition's release and recording runs of top_route_16's build (commit 7dcf4e4, chan_route_11) stand: the partition, its views and its RTL did not change. From 12:24 a ``make signoff`` from a clean checkout shared the machine (below).

- The recording run (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``) passed its eight checks and wrote the top's figures into ``runs/signoff.csv``: setup +0.241 ns at slow (func and bist), hold +0.053 ns at fast (+0.053 ns in each of func, shift and bist), 199.15 mW with the partitions, cell area 468,464 um2, wire length 2,117,364 um, 2,582 excepted endpoints.
- The release run (``signoff run signoff/utx_top.toml --release -j 8``) ended at 13:42 with SIGNOFF PASS and 32 checks, ``frozen`` and ``rebuilt`` not applicable: among them bench 16 of 16, coverage (99.72% of lines, 98.98% of branches), mutants (26 of 30 and 19 of 20, survivors 6, 7, 19, 30 and 101, as in top_route_16), gatesim, equiv, rtl, crossings 9 of 9, antenna, slack 60 of 60, clocks (clock slew 141 ps at typical at ``port_sync_index[46]``, one of the registers behind this round's pads; clock skew 0.567 ns as the check reads it at the top), electrical, drc (4,298 s; the kit's deck and the own deck ``own/topmetal2`` with 0 markers), lvs, ir (0.305% on VDD, 0.296% on VSS), levels, goals, faults 13 of 13 and record 20 of 20 (``runs/top_route_17_signoff.txt``).

Own checks
----------

``bash scripts/checks/run_all.sh --signoff build/signoff/utx_chan build/signoff/utx_top.record`` ran from 12:53 beside the release run, and ``scripts/checks/ir_split.py`` again on the release run's report (``runs/top_route_17_checks.txt``): 9 of 11 pass.

- ``clock_tree``: insertion 4.287 ns and skew 0.595 ns at slow over 17,811 clock pins, latest at ``u_scheduler.g_channel[3].returns_left[3]``; no clock-tree pin over 150 ps at typical in any mode (worst 143 ps at ``clkbuf_leaf_98_clock_top_net_regs/A``). At slow, which is reported and not judged, the eight registers behind one of the round's ``sg13g2_buf_2`` pads read 229 ps.
- ``flat_timing``: setup +0.241 ns and hold +0.053 ns over func, shift and bist at slow and fast, with no failing endpoint.
- ``spares``: the same four incomplete top groups as in top_route_15 and top_route_16, 113 of 21,813 top cells out of reach; listed in ``signoff/pending``.
- ``utilization``: the partition's 52.2%, unchanged; listed in ``signoff/pending``.
- xprop, both memory BIST runs, scan shift (11 of 11 top chains), decap (0 of 9,067 top gaps without decap), the ``boundary`` case and the IR split (0.183% + 0.305% = 0.488%) pass.

The rows ``clock_tree`` and ``flat_timing`` left ``signoff/pending``.
