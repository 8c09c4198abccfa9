Top on chan_route_11's views (top_route_14)
===========================================

The top's flow on the pre-equalizer of e63f1db and chan_route_11's views. It did not reach a final layout.

The failure at e63f1db
----------------------

``make signoff`` at commit e63f1db from a clean checkout builds the partition (as chan_route_11), lays the top out on its views with the flow settings of top_route_13, and fails the top's sign-off on these items, which ``signoff/pending`` does not hold:

.. code-block:: text

   utx_top:slack:setup/func/slow_1p08V_125C: -0.14319 ns (at least 0), s_axis_tvalid to _17737_/GATE; 2 of 8100 endpoints miss, by 0.2494 ns in all
   utx_top:slack:setup/bist/slow_1p08V_125C: -0.14319 ns (at least 0), s_axis_tvalid to _17737_/GATE; 2 of 8100 endpoints miss, by 0.2494 ns in all
   utx_top:record:excepted_endpoints: 2444, recorded as 2446 (within 0.02)
   utx_top:record:power_mw: 197.09, recorded as 182.38 (within 3.65)
   utx_top:record:setup_slack_ns: -0.14319, recorded as 0.2179 (within 0.15)

The three ``record`` items compare with top_route_13's figures in ``runs/signoff.csv``, which only a recording run on a new top layout replaces. The worst endpoint is the ``GATE`` pin of a clock gate whose enable comes from ``s_axis_tvalid``. In the top's synthesis only the gates of the skid buffer's two slots in ``utx_ingress`` (39 registers each, enabled by ``s_axis_tvalid && s_axis_tready`` and the slot's write pointer) have such an enable, so the two endpoints are taken to be those two gates; the database of that run is not here to confirm it. The stream inputs' budget, 3.75 ns, counts from the registers' mean clock arrival, and a gate's clock pin leads its registers by the gate and the tree below it. The database of that run is not here, so the lead was not measured.

Commit a3466c2 keeps a register enable on those 78 registers (``CLOCK_GATE_FREE_INPUTS = s_axis_*`` in ``flow/utx_top/config.mk``, used by ``flow/synth_utx.tcl``), and the partition's synthesis is unchanged.

Flow at a3466c2
---------------

``make -o views -o chan top THREADS=12`` started at 05:46 UTC on 31 December at commit a3466c2, in a top build folder that started empty, on chan_route_11's views, beside the partition's sign-off runs.

- Synthesis: "Registers with an enable from inputs s_axis_*, kept without a clock gate: 78", 106 clock gates in all; 12,789 cells at the top (5.57 mm2 with the macros and partitions; top_route_13: 12,651).
- Clock tree: two gates lifted (``u_clocks.u_axil_gate`` with 364 registers, 0.552 ns late, and ``_18093_`` with 64, 0.160 ns late), 721 pad buffers, top registers from 3.602 to 4.203 ns at slow on placement parasitics, one pad on each partition tap, partitions' registers at 4.083 ns. The tree step's repair ended at setup 0.00 ns and hold +0.10 ns.
- Global routing: no overflow; Metal2 25.6% used, Metal3 31.1%, TopMetal1 1.1%. Its repair found 74 setup and 114 hold endpoints and inserted one hold buffer.
- On the global route's database, a session of its own in mode ``func`` at slow read the worst path from ``s_axis_tvalid`` at +0.112 ns, to ``u_ingress.slot_data[29]``'s D pin through the enable's buffers (data arrives 2.71 ns after the input delay; the register's clock arrives at 3.660 ns, the reference register's at 4.016 ns). The ECO rounds' setup repair had not run yet. The session:

  .. code-block:: tcl

     read_liberty (slow standard cells, queue SRAM, build/utx_chan/views/utx_chan_slow.lib)
     read_db 5_1_grt.odb
     set ::clock_tree_built 1
     source constraints/utx_top.sdc            ;# SIGNOFF_MODE=func
     set_propagated_clock [all_clocks]
     source $platform/setRC.tcl
     estimate_parasitics -global_routing
     report_checks -from [get_ports s_axis_tvalid] -path_delay max

- Detailed routing: 8953, 1715, 1466, 87, 46, 46, 6, 6, 3, 3, 3 and 0 violations in 1,710 s. The first antenna round (antenna clearance 6 um) found 20 nets and 23 pins over the rule, cleared 467 decap cells, inserted 53 diodes and refilled the gaps with 454 decap and filler cells. Its detailed route went 777, 141 and 91 violations, and then one worker of the third iteration stayed in its set-up (``FlexGCWorker`` init, at one core, with constant memory) from 06:45 to 07:37, when the run was stopped.

``flow/utx_top/config.mk`` now sets ``ANTENNA_CLEARANCE = 20``, the clearance of the ECO rounds' antenna repair. ``make -o views -o chan top THREADS=12`` then ran again from 07:38 and redid the detailed route from the global route's database; the earlier stages do not read that setting.

With 20 um, the first detailed route went as before (1,652 s, to 0 violations). Antenna round 0 found the same 20 nets, cleared 1,314 decap cells, inserted 53 diodes, and its route went 796, 127, 90, 3, 3, 1, 1 and 0 violations. Round 1 found 2 nets, inserted 4 diodes, and its route was at 193 violations in its second iteration at 10:08 UTC, when that session's runs ended with it.

Base flow from the global route, 31 December from 11:42 UTC
-----------------------------------------------------------

``make -o views -o chan top THREADS=12`` ran again from 11:42 UTC in the same build folder, whose stages up to the global route had been saved by the run above. The checkout was new, so its files' dates were set back to before those stages; their inputs' content is that of a3466c2, and the antenna clearance (20 um) is read only after the detailed route.

- Detailed routing and antenna rounds (``5_2_route``, 3 h 14 min): the route went 8953, 1715, 1466, 87, 46, 46, 6, 6, 3, 3, 3 and 0 violations, as in both runs above. Round 0: 20 nets, 1,314 decap cells cleared, 53 diodes, route 796, 127, 90, 3, 3, 1, 1, 0. Round 1: 2 nets, 167 cleared, 4 diodes, route 193, 84, 87, 0. Round 2: 2 nets, 158 cleared, 5 diodes, route 192, 19, 15, 0. Round 3: no violations. Every violation count matches the run before, so the route repeats exactly at 12 threads.
- Where the time went: in round 0's third iteration one worker ran alone at one core from 12:23 UTC until after 13:30 UTC, first in its set-up (``FlexGCWorker`` init, ``initNet_pins_polygonCorners_helper``) and then in its maze search (``FlexGridGraph::search``), read from its stack three times; the other eleven threads waited. Round 1's third iteration did the same from 14:03 until after 14:36. The run with 6 um was stopped 52 minutes into such a worker, so that it hung was never shown. Which region that worker routes was not found.
- Fill, report and GDS ended at 15:00: 112,652 instances with 90,258 fill and decap cells, 789 antenna diodes, 106 clock gates.
- The first ECO round's extraction read, at slow before any repair, setup -0.447 ns (the scan enable's ``path delay`` group, ``SCE`` pins of clock gates), -0.22 ns in ``core_clk`` (``u_scheduler.g_channel[1].reads_left[9]``) and hold -0.049 ns. Its setup repair brought setup to +0.162 ns, and its hold repair hold to +0.120 ns with setup +1.964 ns in ``func`` (``eco.rpt``); it then routed 923 nets again.
- The stream input path, in a session of its own on the base layout's ``6_final.odb`` with the first round's extracted parasitics at slow (``before_slow.spef``), mode ``func``: ``s_axis_tvalid`` to ``u_ingress.slot_data[47]``'s D pin, +0.315 ns. The input delay (3.75 ns) starts at 4.203 ns of clock network delay, and the register's clock arrives at 3.766 ns. The five worst endpoints from the ``s_axis`` inputs are all ``slot_data`` registers, from +0.315 to +0.40 ns; no clock gate's ``GATE`` pin is among them.

``runs/top_route_14_base.png`` is the base layout's merged GDS (``scripts/layout_picture.py``, fill and the metals above Metal4 hidden).

First ECO round, 31 December from 15:01 UTC
-------------------------------------------

The first ECO round's route (``flow/utx_top/eco_route.tcl``) of the 923 nets went 3117, 848, 801, 3 and 0 violations. Its antenna round 0 found 19 nets, cleared 853 decap cells and inserted 61 diodes, and its route went 699, 37, 24 and 0. Round 1: 2 nets, 64 cleared, 6 diodes, route 422, 70, 65 and 0. Round 2: 2 nets, 66 cleared, 4 diodes; its route was running at 16:36 UTC, when the session had to land. The round's report, GDS and fix stage, rounds 2 and 3, the recording and release runs and the own checks on the top did not run, and no ECO round's result is saved. The build folder with the base layout did not outlast the machine it was on, and top_route_15 (``runs/top_route_15.rst``) builds the top again from synthesis.
