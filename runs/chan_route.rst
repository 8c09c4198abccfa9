Partition, runs to GDS (chan_route_1 to chan_route_3)
=====================================================

These runs carry ``utx_chan`` from the registered-reset RTL to a filled GDS at 7.512 ns with the slow and fast corners, on 8 threads, in ``build/utx_chan``. Each was judged by a whole ``signoff run signoff/utx_chan.toml``.

chan_route_1
------------

Tie cells shared, spare groups placed, the tree built with a buffer distance of 200 um and each SRAM clock hung on the nearest leaf. After placement the worst slack was -1.68 ns, from a tree of ``buf_1`` cells on the registered reset, which repair then fixed. Global route had no overflow, and detailed routing ended with no DRC or antenna violation after three repair rounds.

.. code-block:: text

   FAIL  equiv  fail macros: 2 of 842 macro inputs differ from the synthesised netlist:
                u_coef_ram.u_macro/A_BIST_CLK, u_coef_ram.u_macro/A_CLK
   FAIL  grid   fail pins: 1400 supply pins are on no net of their kind: spare_0_1_tielo_0/VDD ...
   FAIL  slack  hold/func/fast_1p32V_m40C: -0.01774 ns, u_frame_buffers.pin_data[0][4] to A_DIN[60]
   FAIL  electrical  slew 2.51 ns (at most 2.507); scan_in[0], scan_out[1] with no port buffer

The coefficient RAM's clock had been hung behind the pre-equalizer's clock gate, so the macro stopped between MAC reads and the gate-level run read wrong coefficients. ``global_connect`` skipped the spare cells because they were already ``dont_touch``. The DRC deck also found Metal2 to TopMetal2 below their density minimum.

chan_route_2
------------

Each SRAM clock goes on its own root's branch one stage above the leaf, spare supplies are connected before ``dont_touch``, the scan ports get buffers, ``SLEW_MARGIN`` is 10 and ``HOLD_SLACK_MARGIN`` 0.1, and a metal fill step adds density fill with lanes kept clear under the top's TopMetal2 straps. The sign-off run passed 27 checks, DRC, LVS, slack, IR drop and mutants among them. Two failed: ``gatesim`` (a testbench artifact at a random start, fixed in the testbench since) and ``record`` (no committed figures).

chan_route_3
------------

Gated branches of the tree were balanced after the tree (30 gates moved up, 19 buffers added), which brought the register clock arrival spread at the slow corner from 0.54 to 0.30 ns. Routing and DRC stayed clean and ``gatesim`` passed, but the sign-off run found two setup misses:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.16821 ns, request_address[1]$_DFF_P_/Q to
                u_regs.answer_data[21]$_DFFE_PP_/D; 2 of 7547 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_route_1
     - chan_route_2
     - chan_route_3
   * - Setup slack, slow (sign-off)
     - not reached
     - +0.157 ns
     - -0.168 ns
   * - Hold slack, fast (sign-off)
     - -0.018 ns
     - +0.017 ns
     - passed
   * - Clock latency, skew (partition)
     - 1.61 to 2.03 ns
     - 1.49 ns, 0.53 ns
     - 1.40 to 1.70 ns
   * - Placed cells
     - 31,329
     - 31,329
     - 31,367
   * - Utilization (sign-off, cells and macros over the core)
     -
     - 56.4%
     -
   * - Static IR drop
     -
     - 0.13% (limit 0.6%)
     -
   * - Power, workload
     -
     - 43.6 mW
     -
   * - DRC
     - density only
     - 0
     - 0

Pictures: ``chan_route_3.png`` (routed) and ``chan_route_3_congestion.png``.

chan_route_4 and chan_route_5
-----------------------------

The two misses of chan_route_3 came from an ``o21ai_1`` driving 800 um of wire at 2.4 ns of slew. Sign-off extracts about 12% more capacitance at the slow corner than the flow's own report, which had shown +0.29 ns. ``SLEW_MARGIN`` went to 50 and ``SETUP_SLACK_MARGIN`` to 0.2. Run 4 met timing, but its GDS had lost its vias, because a copied ``klayout.lyt`` pointed at a deleted technology LEF. The GDS was streamed again from a regenerated ``.lyt`` (run 5). Run 5 passed every check but record: setup +0.517 ns (slow) and +2.71 ns (fast), hold +0.061 ns (slow) and +0.013 ns (fast) in every mode, clock latency 1.55 ns and skew 0.26 ns, IR drop 0.15%, 43.6 mW, 31,515 placed cells, 47.7% of the core less macros and halos. The stages up to global placement came from a copy of an earlier variant built by the same files, and the GDS was streamed by hand, so a clean rebuild of run 5 has not been made.

chan_route_6
------------

The partition was built again from an empty build folder with the committed files (``make views THREADS=8``), in 47 minutes, 37 of them in detailed routing. Its abstract, netlist and three timing views came out byte for byte equal to those of run 5, each view written in a session of its own. ``signoff run signoff/utx_chan.toml --record`` ended in SIGNOFF PASS, with 28 checks passed. Frozen, rebuilt, levels, goals, faults and record had nothing to judge, and its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - chan_route_6
   * - Setup slack, slow, every mode
     - +0.517 ns
   * - Hold slack, fast, every mode
     - +0.013 ns
   * - Placed cells
     - 31,515 (synthesis 31,796)
   * - Utilization (sign-off, cells and macros over the core)
     - 56.6%
   * - Power, workload
     - 43.6 mW
   * - Line and branch coverage
     - 99.2% and 98.8%
   * - Mutants killed
     - 93.3% (control 80%)
   * - DRC, LVS, antenna
     - 0 markers, clean, clean
