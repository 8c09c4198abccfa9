ECO rounds 2 to 6 on top_route_9 (top_route_9_eco6)
===================================================

top_route_9's first ECO round and its fix stage (``runs/top_route_9.rst``) left three nets over the antenna rule and one setup miss of 0.074 ns at slow. Flat checks on that layout (``scripts/checks/flat_timing.py`` and ``clock_tree.py`` on the fix stage's sign-off parasitics) also found the clock tree's own buffer inputs at the end of long nets over the clock slew limit. Five more ECO rounds on the routed database, each a scripted stage of ``make top`` with its fix stage, take the layout from there. All ran with 12 threads. Round 6's layout (variant ``eco6``) is the top's final layout. Pictures: ``top_route_9_eco6_layout.png`` (the merged GDS, ``scripts/layout_picture.py``), ``top_route_9_eco6_routed.png`` and ``top_route_9_eco6_clock.png`` (``flow/utx_top/pictures.tcl``).

Readings that led to the changes
--------------------------------

- The setup miss: three 1x buffers (``place8522`` to ``place8524``) drove 0.22 to 0.24 pF each once the fix stage had routed their nets, with slews of 1.5 ns at slow. The first round's repair had seen these nets without wires.
- The antenna faults: the fix stage routed 24 nets and ran no antenna round. ``eco_fix.tcl`` now runs the antenna rounds of the ECO's route, and routes only when a net lacks a wire.
- Flat timing against sign-off: on the same path (``u_scheduler.g_channel[1].skid_valid`` to ``u_scheduler.bi_data[57]``) the flat check read setup -0.091 ns where sign-off read +0.115 ns, every cell 1 to 4% slower. The flat checks had read the kit's stdcell Liberty (revision 0.1.4), while the flow and sign-off read the flow platform's copy (revision 0.1.3). The checks now read the platform's copies, as sign-off does; with them the flat figures on that layout equalled sign-off's (setup -0.074 ns on the one known endpoint, hold +0.007 ns flat against +0.021 ns).
- Decap: the check credited the top's decap against the base layout's ``5_2_route.odb``, which the ECO refills at other places (205 of 8154 gaps counted empty). It now reads ``5_3_eco_route.odb``, which the last ECO stage writes after its last detailed route; every decap cell in it was placed before a detailed route. On round 2's layout it reads 0 of 8152 gaps without decap.
- Clock slew: 25 tree pins over 150 ps at the typical corner (worst 275 ps at ``clock_pad_63111238/A``), 74 over 150 ps at slow (worst 347 ps). All but five are inputs of the tree's own buffers at the far end of nets from a 16x buffer, up to 1,080 um long (``clknet_2_2_0_clock_top_net``: 10 loads over 1079 x 336 um). The flow holds only the registers' and SRAMs' clock pins to the limit. The other five are the ``dac_clk`` port's two loads, 250 um from the port, and the ``axil_clk`` gate's output and loads (a 1x gate driving 127 um). The flat insertion delay was 4.507 ns and the skew 0.579 ns at slow, both within their limits.

Round 2 (variant ``eco2``, ``make top-eco2``)
----------------------------------------------

``eco.sh`` on round 1's fixed layout, hold margin 0.05 ns (round 1: 0.12 ns). From ``reports/eco2/eco.rpt``:

.. code-block:: text

   routed, extracted: setup -0.074 ns, hold 0.299 ns, 0 slew and 0 capacitance misses      (slow session)
   after setup repair: setup 0.183 ns, hold 0.299 ns
   after the slow session: setup 2.393 ns, hold 0.081 ns                                    (fast session)
   nets to route again: 7
   after the ECO, extracted, slow corner: setup 0.118 ns, hold 0.300 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner: setup 2.393 ns, hold 0.082 ns, 0 slew and 0 capacitance misses

Its route took two antenna rounds (6 nets, then 1) and ended with none; its fix stage found nothing to mend. The round stopped once after its routed database was written: ``eco_route.tcl`` copied the SDC from ``6_final.sdc`` beside its input, which an ECO variant does not have. The script now takes ``6_1_fill.sdc`` there, and the round's last steps (extraction, figures, report and GDS) were run again by hand with the same settings.

Round 3 (variant ``eco3``, ``make top-eco3``): clock slew
---------------------------------------------------------

``eco.sh`` on round 2's fixed layout with ``ECO_CLOCK_SLEW=0.18`` (ns at slow; on round 1's layout every pin under 0.18 ns at slow read at most 0.141 ns at typical). ``flow/utx_top/eco_clock.tcl`` runs in the slow session before the repair: a clock net with a load over the limit gets a larger driver when its driver is smaller than 16x, a 16x repeater halfway to each far group of loads when its driver is 16x (the first pad of each balancing chain behind a repeater comes out, so that the branch keeps its stage count), or its buffer loads moved beside a driver of one size (a clock gate, a port). From ``reports/eco3/eco.rpt``:

.. code-block:: text

   clock slew: 22 repeaters, 16 pads taken out behind them, 3 drivers sized up, 5 buffers moved
   after repair_design: setup -0.015 ns, hold 0.082 ns, 0 slew and 0 capacitance misses
   after setup repair: setup 0.206 ns, hold 0.082 ns
   after the slow session: setup 2.379 ns, hold -0.047 ns                                   (fast session)
   after func hold repair: setup 2.420 ns, hold 0.050 ns
   nets to route again: 190
   after the ECO, extracted, slow corner: setup 0.095 ns, hold 0.315 ns, 0 slew and 1 capacitance misses
   after the ECO, extracted, fast corner: setup 2.389 ns, hold 0.084 ns, 0 slew and 0 capacitance misses

The route took one antenna round (2 nets) and ended with none. The capacitance miss was ``u_regs.config_read_data[7]$_DFFE_PP_/Q`` at 0.30 pF against 0.30 pF; the fix stage now sizes such a driver on the round's extraction (``ECO_FIX_PARASITICS``), and sized the flip-flop to ``sg13g2_sdfrbpq_2``, placed it again and routed its 6 nets, with no antenna fault after. A trial of the round on round 1's layout had stopped in the hold session (ODB-0369: ``mark_for_routing`` reconnecting a held pad that the clock step had moved); the procedure now frees held cells while it moves their pins.

Wall time: round 2 about 20 minutes; round 3 about 25 minutes, its fix stage 6 minutes, each with the flow's report and GDS steps after (about 4 minutes).

Round 3's sign-off and flat checks
----------------------------------

``signoff run signoff/utx_top.toml --record -j 12`` on round 3's layout was stopped during DRC, once round 4 had its layout; its record was not written. Up to there it read: lock, size, design, placement, structure, equivalence, crossings, grid, parasitics, electrical, corners, LVS, macros, bench, clocks, constrained, exceptions and SDC passed; antenna failed only on its pending row (no net over the rule); slack failed on hold at one endpoint:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.018195 ns, u_regs.ts_load_value[16]$_DFFE_PP_/Q to
        u_scheduler.select_grid_ticks[15]$_DFF_P_/SCD; 1 of 7868 endpoints (also shift and bist)

The ECO's own reading of its routed layout, before the fix stage, was +0.085 ns at fast in func mode. Sign-off read the layout after the fix stage, whose detailed route mended 154 violations around the resized flip-flop while it routed that cell's six nets; the flip-flop is on another clock leaf (``clknet_3_7_0__07579_``) than either register of the path. Whether the fix stage's route or a difference between the ECO's reading and sign-off's moved the path by 0.1 ns was not read at the time. Round 4's reading answers it: the launching flip-flop is clocked through a clock gate on ``axil_clk`` (``_15512_``, ``sg13g2_slgcp_1``, clock pin on ``clknet_1_1_0_axil_clk`` in round 3's ``6_final.v``) and the capturing one by ``core_clk``, so the path is one of the hold paths between the two clocks that the ECO's hold session took as false from the SDC's flow mode. The ECO's +0.085 ns did not include it. The flat checks on the same parasitics (``build/checks_eco3``) agreed: flat timing setup +0.158 ns, hold -0.018 ns at the same endpoint; flat clock tree insertion 4.316 ns, skew 0.587 ns, and 4 pins over 150 ps at the typical corner, the four far repeaters of ``clknet_2_2_0_clock_top_net`` (195, 189, 182 and 155 ps), whose driver's net still reached about 500 um west.

Round 4 (variant ``eco4``, ``make top-eco4``): wide wires and hold
------------------------------------------------------------------

``eco.sh`` on round 3's fixed layout with round 3's settings. ``eco_clock.tcl`` gives a net whose loads over the limit are all repeaters of an earlier round the rule ``ECO_CLOCK_WIDE`` (3 times the width and twice the spacing on Metal2 to Metal5) instead of another stage, and ``eco_hold.tcl`` routes every signal net that has no wire. From ``reports/eco4/eco.rpt``:

.. code-block:: text

   routed, extracted: setup 0.088 ns, hold 0.116 ns, 0 slew and 0 capacitance misses       (slow session)
   clock slew: 0 repeaters, 0 pads taken out behind them, 0 drivers sized up, 0 buffers moved, 1 nets on wide wires
   after setup repair: setup 0.157 ns, hold 0.116 ns
   after the slow session: setup 2.389 ns, hold 0.005 ns                                    (fast session)
   after hold repair: setup 2.389 ns, hold 0.084 ns
   nets to route again: 8
   after the ECO, extracted, slow corner: setup 0.163 ns, hold 0.316 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner: setup 2.389 ns, hold 0.084 ns, 0 slew and 0 capacitance misses

Its route needed no antenna round, and its fix stage found nothing to mend. Wall time 16 minutes with the report and GDS steps.

Round 4's flat checks (``build/checks_eco4``, on sign-off's parasitics of round 4, whose sign-off was stopped before DRC once round 5 had its layout) read the same hold miss, -0.018 ns at the same endpoint, and the four repeaters at 152 to 191 ps at typical. Two causes were found:

- The ECO's hold session sourced the SDC's flow mode, which takes hold between ``core_clk`` and ``axil_clk`` as false for the flow's two-corner sessions, and then the func mode on top of it, which does not take an exception away. The ECO never saw hold between the two clocks. ``one_corner_hold_checks`` (``eco_common.tcl``) now unsets both exceptions in ``eco_hold.tcl`` and ``eco_figures.tcl``; with it, an ECO-style session on round 4's layout read the -0.018 ns.
- ``mark_for_routing`` made the clock net anew without its non-default rule, so round 4 routed it at the default width (no ``NONDEFAULTRULE`` on the net in ``6_final.def``). The procedure now keeps the rule.

Round 5 (variant ``eco5``, ``make top-eco5``): hold between the core and AXI4-Lite clocks
-------------------------------------------------------------------------------------------

``eco.sh`` on round 4's fixed layout with round 3's settings. From ``reports/eco5/eco.rpt``:

.. code-block:: text

   routed, extracted: setup 0.163 ns, hold 0.316 ns, 0 slew and 0 capacitance misses       (slow session)
   clock slew: 0 repeaters, 0 pads taken out behind them, 0 drivers sized up, 0 buffers moved, 1 nets on wide wires
   after the slow session: setup 2.389 ns, hold -0.018 ns                                   (fast session)
   after hold repair: setup 2.389 ns, hold 0.050 ns
   nets to route again: 71
   after the ECO, extracted, slow corner: setup 0.152 ns, hold 0.115 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner: setup 2.389 ns, hold 0.033 ns, 0 slew and 0 capacitance misses

Its route needed no antenna round, and its fix stage found nothing to mend. ``clknet_2_2_0_clock_top_net`` carries ``ECO_CLOCK_WIDE`` in the final DEF. Wall time 18 minutes with the report and GDS steps.

Round 5's sign-off (``build/runlogs/signoff_top_eco5.log``, stopped during its faults check once round 6 had its layout, so no record was written) passed every check it finished, DRC and LVS among them, except that antenna, slack and DRC failed only on their pending rows, which no longer matched any fault. The flat checks on its parasitics (``build/checks_eco5``): flat timing passed (setup +0.152 ns, hold +0.013 ns); the flat clock tree read insertion 4.319 ns and skew 0.578 ns, but the four far repeaters at 198 to 215 ps at typical, worse than at the default width: the wide wires cost more in capacitance than they saved in resistance.

Round 6 (variant ``eco6``, ``make top-eco6``): one repeater in front of the far repeaters
---------------------------------------------------------------------------------------

``eco.sh`` on round 5's fixed layout with round 3's settings and ``ECO_CLOCK_REPEATED=trunk``: a net whose loads over the limit are all repeaters gets one 16x repeater halfway to their centre, loses its wide-wire rule, and behind each of those repeaters the first pad of a balancing chain comes out (one of the three had a pad behind it). From ``reports/eco6/eco.rpt``:

.. code-block:: text

   clock slew: 1 repeaters, 1 pads taken out behind them, 0 drivers sized up, 0 buffers moved, 0 nets on wide wires
   after setup repair: setup 0.152 ns, hold 0.295 ns                                       (slow session)
   after the slow session: setup 2.360 ns, hold -0.013 ns                                   (fast session)
   after hold repair: setup 2.360 ns, hold 0.050 ns
   nets to route again: 63
   after the ECO, extracted, slow corner: setup 0.163 ns, hold 0.206 ns, 0 slew and 0 capacitance misses
   after the ECO, extracted, fast corner: setup 2.360 ns, hold 0.041 ns, 0 slew and 0 capacitance misses

Its route needed no antenna round, and its fix stage found nothing to mend. Wall time 17 minutes with the report and GDS steps.

Sign-off of the final layout
----------------------------

``signoff run signoff/utx_top.toml --record -j 12`` on round 6's layout, with ``signoff/pending`` empty, at commit 8130b95 (check lines in ``top_route_9_eco6_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS utx_top: 31 passed; not applicable: frozen, rebuilt, record
   figures: setup_slack_ns=0.16322 hold_slack_ns=0.041111 cell_area_um2=4.2622e+05 power_mw=199.27
            die_area_um2=7.2974e+06 wire_length_um=2.0586e+06 timed_endpoints=27106

DRC and LVS are clean, no net breaks an antenna rule, and static IR drop is 0.26% on ``VDD`` and 0.25% on ``VSS``. The 18 figures went to ``runs/signoff.csv``. The run took 63 minutes, 15 of them in the faults check (13 of 13 caught).

On sign-off's parasitics of the same layout (flat checks run on an ``--only parasitics`` run of round 6 with the same extraction, ``build/checks_eco6``, and again by ``scripts/checks/run_all.sh`` after this run):

.. code-block:: text

   flat_timing PASS: setup WNS 0.164 ns (func slow at _15549_/GATE), hold WNS 0.013 ns (func fast at
     u_chan2/u_frame_buffers.g_buffer[0].u_sram.u_macro/A_BM[50]), 0 setup and 0 hold endpoints failing over 6 sessions
   clock_tree PASS: insertion 4.318 ns (limit 5.1), skew 0.527 ns (limit 0.7) over 18001 clock pins, 0 unclocked,
     latest at u_scheduler.grid_index[49]$_DFFE_PP_/CLK; clock slew worst 176 ps at clock_pad_59711204/A (func slow),
     0 pin slews over 150 ps in 0 of 3 judged sessions
   decap PASS: utx_chan 0 of 10057 gaps without decap; utx_top 0 of 8161 gaps without decap

The flat hold margin, +0.013 ns, is inside a partition (an SRAM's bit-mask input); the partition's own sign-off gives a worst hold of +0.008 ns at fast (chan_route_8). The clock slew at the slow corner, up to 176 ps, is reported and not judged, since the SDC sets no clock-path slew limit.

Weaknesses that remain
~~~~~~~~~~~~~~~~~~~~~~

- The ECO's fix stage reroutes the nets of a cell that it resizes, and its detailed route mends violations around it (154 in round 3) on nets that it did not mean to touch. The round's own figures are read before the fix stage, so what that route changes is seen first by the next round or by sign-off. The hold miss that round 3's sign-off found was not such a change: it lay on a path between ``axil_clk`` and ``core_clk``, which the ECO's hold session did not time until round 5.
- The ECO's "func mode" figures source the func mode on top of the flow mode, so any other exception of the flow mode stays in them; sign-off's and the flat check's figures are the ones that count.
- Six rounds where one was planned: each round repairs what the one before left, and a clean rebuild runs all six.

