Hand-off views
--------------

The modulator is handed off as the top ``utx_top`` with its four copies of the partition ``utx_chan``. ``make handoff`` writes the views of both levels into ``build/handoff/`` from the final databases: the partition's routed database and its views for the top, and the top after its last ECO round and fix stage. It builds no layout, so you must run ``make views`` and ``make top`` first. Nothing that it writes is committed.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default
     - Read from it
   * - ``HANDOFF_CHAN_RESULTS``
     - ``build/utx_chan/results/ihp-sg13g2/utx_chan/base``
     - ``6_final.odb``, ``6_final.gds``
   * - ``HANDOFF_CHAN_VIEWS``
     - ``build/utx_chan/views``
     - ``utx_chan.lef``, ``utx_chan_slow.lib``, ``utx_chan_typ.lib``, ``utx_chan_fast.lib``
   * - ``HANDOFF_TOP_RESULTS``
     - ``build/utx_top/results/ihp-sg13g2/utx_top/eco7``
     - ``6_final.odb``, ``6_final.gds``
   * - ``HANDOFF_OUT``
     - ``build/handoff``
     - the output folder, which is emptied first

To hand off an earlier run, point the variables at its folders, for example ``make handoff HANDOFF_TOP_RESULTS=path/to/eco HANDOFF_OUT=build/handoff_old``. The target stops with ``handoff: FAIL`` when an input is missing, when an OpenROAD session fails or writes nothing, when the top GDS does not hold the partition's GDS, when a top timing model lacks an AXI4-Lite arc, and when the partition's abstract differs from the one in its views. Every OpenROAD session runs with two threads and keeps its log in ``logs/``.

Views
~~~~~

``LEVEL`` is ``utx_chan`` or ``utx_top``, ``CORNER`` is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V, -40 C), and ``MODE`` is ``func``, ``shift`` or ``bist``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read by
     - How it is made
   * - Top layout
     - ``gds/utx_top.gds``
     - Sign-off of the top reads the file that this is copied from.
     - Copy of the top's ``6_final.gds``, which the flow fills and merges with the partition and SRAM layouts. ``scripts/handoff/check_gds.py`` then confirms with KLayout that ``utx_chan`` is placed four times and that every cell below it has the same polygons, labels and placements as in ``gds/utx_chan.gds``.
   * - Partition layout
     - ``gds/utx_chan.gds``
     - Sign-off of the partition, and sign-off of the top as the layout of macro ``utx_chan``, read the file that this is copied from.
     - Copy of the partition's ``6_final.gds``.
   * - Partition abstract
     - ``lef/utx_chan.lef``
     - Sign-off of the top reads the copy in the partition's views, which must equal this file byte for byte.
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb`` after the TopMetal2 fill is removed, as ``flow/utx_chan/views.tcl`` does, so the top's supply lanes stay open.
   * - Top abstract
     - ``lef/utx_top.lef``
     - No check.
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's ``6_final.odb``. Each metal layer is one obstruction over the die, and ``VDD`` and ``VSS`` are the TopMetal2 bars.
   * - Partition timing models
     - ``lib/utx_chan_CORNER.lib``
     - No check. Sign-off of the top reads the models in the partition's views instead.
     - ``write_timing_model`` in an OpenROAD session for each corner, from ``6_final.odb``, that corner's SPEF below and the ``views`` mode of ``constraints/utx_chan.sdc``.
   * - Top timing models
     - ``lib/utx_top_CORNER.lib``
     - ``scripts/handoff/check_arcs.py`` checks the AXI4-Lite arcs (section AXI4-Lite arcs).
     - ``write_timing_model`` in an OpenROAD session for each corner, from the top's ``6_final.odb``, that corner's standard-cell and queue SRAM Liberty, the partition's model from its views, that corner's SPEF below and the ``views`` mode of ``constraints/utx_top.sdc`` as an earlier session wrote it for that corner (``logs/utx_top_model_CORNER.sdc``).
   * - Netlists
     - ``netlist/LEVEL.v``
     - No check reads these copies. The flat timing and clock tree checks in ``scripts/checks/`` read the flow's ``6_final.v``, which is identical.
     - ``write_verilog`` on ``6_final.odb``, leaving out filler, decap, tap and antenna cells.
   * - Netlists with supplies
     - ``netlist/LEVEL_pg.v``
     - No check.
     - ``write_verilog -include_pwr_gnd`` on ``6_final.odb``, with every cell.
   * - Parasitics
     - ``spef/LEVEL_CORNER.spef``
     - No check reads these files. Sign-off extracts each level the same way.
     - ``flow/utx_top/eco_extract.tcl`` on ``6_final.odb``: OpenRCX with the kit's rules and via resistances, nominal at ``typ``, capacitance scaled by 1.12 at ``slow`` and 0.88 at ``fast``.
   * - Mode constraints
     - ``sdc/LEVEL_MODE_CORNER.sdc``
     - No check. Sign-off reads ``constraints/LEVEL.sdc`` itself.
     - ``write_sdc`` in an OpenROAD session for each mode and corner, after reading the SDC files of the mode's ``[[mode]]`` entry in ``signoff/LEVEL.toml`` with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set as sign-off sets them, on the corner's Liberty and SPEF, with every clock propagated.
   * - Manifest
     - ``MANIFEST.txt``
     - No check.
     - Size, SHA-256 and source of every other file, and the commit (``git rev-parse HEAD``, with ``-dirty`` when the work tree has changes).

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own. With several corners loaded, the fast model would get the slow clock-to-output and hide hold misses. The clock ports have no driving cell in these sessions, because ``write_timing_model`` adds the driving cell's delay to every arc and the parent drives the clock from its own tree.

The partition's models use its ``views`` mode, in which ``test_mode`` and ``scan_en`` are free and have the whole period, so one model covers capture and shift. The top's models use the ``views`` mode of ``constraints/utx_top.sdc``, which is ``func`` without the driving cells on ``clk`` and ``dac_clk`` and without ``axil_clk``. ``test_mode``, ``scan_en`` and ``bist_mode`` are held by case analysis there and have no arcs. You must time the ``shift`` and ``bist`` modes from the SDC files with the netlist and SPEF.

The top's ``views`` mode is written to ``logs/utx_top_model_CORNER.sdc`` in a session of its own, and the model session reads that file. If the model session read ``constraints/utx_top.sdc`` itself, ``at_mean_arrival`` would update the timing with the OCV derates and port loads in place, and ``write_timing_model`` would keep those arrivals in its clock-to-output arcs. On release 1.0 that made the top's clock-to-output arcs 0.013 to 0.110 ns larger at ``slow`` (``runs/handoff_axil_arcs.rst``). The partition's models are still made in one session, in ``flow/utx_chan/views.tcl`` and here, and their clock-to-output arcs at ``slow`` are 0.023 to 0.092 ns larger than a separate session gives.

The partition's models here, and ``flow/utx_chan/views.tcl`` since chan_route_8, are made with each corner's scaled parasitics (1.12 at slow, 0.88 at fast). Up to chan_route_6, ``views.tcl`` read the flow's nominal SPEF at every corner; for chan_route_6, the ``slow`` models differ by up to 0.19 ns and the ``fast`` ones by up to 0.07 ns, both on ``test_mode`` and ``scan_en``, which have the largest fanout. On the functional ports the largest difference is 0.08 ns at ``slow`` and 0.04 ns at ``fast`` (``mb_addr[4]``). The top's models include the partitions through the views, as sign-off of the top does.

AXI4-Lite arcs
~~~~~~~~~~~~~~

``write_timing_model`` relates each arc to the pins of the clock that times the register and leaves the arc out when that clock has no pin on a port of the block. In ``func`` the AXI4-Lite registers run on ``axil_clk``, whose source is the output of the divide-by-two gate inside the block. The ``views`` mode therefore leaves ``axil_clk`` out, and ``core_clk`` reaches the same registers through the gate with the same latency. Every arc of the top's models is listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
     - Related pin
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tdest``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axil_*`` inputs
     - setup and hold (``setup_rising``, ``hold_rising``)
     - ``clk``
   * - ``s_axis_tready``, ``s_axis_space``, ``s_axil_*`` outputs, ``axil_phase``, ``irq``, ``bist_done``, ``bist_fail``
     - clock to output (``rising_edge``)
     - ``clk``
   * - ``dac_data``
     - clock to output
     - ``dac_clk``
   * - ``rst_n``, ``dac_rst_n``
     - setup, from their 6.0 ns bound
     - ``clk`` and ``dac_clk``
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - setup and clock to output, from their 6.0 ns bound
     - ``clk``
   * - ``scan_in[10]``, ``scan_out[10]``
     - setup and clock to output, from their 6.0 ns bound
     - ``dac_clk``
   * - ``clk``, ``dac_clk``
     - insertion delay to the registers (``min_clock_tree_path``, ``max_clock_tree_path``)
     -
   * - ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]`` (not connected), ``s_axil_bresp``, ``s_axil_rresp`` (tied low, OKAY), ``test_mode``, ``scan_en``, ``bist_mode``
     - none
     -

Each arc counts from the rising edge of ``clk`` (or ``dac_clk``) at the block's pin and includes the clock tree inside the block, so you must time the block with a propagated clock at that pin. With an ideal clock, OpenSTA subtracts the clock tree path delays, as if the registers inside were clocked at the ideal latency. The arcs carry no OCV derate and no port load, so your STA must apply its own derate. Without one, the AXI4-Lite slacks from the model at ``slow`` are up to 0.22 ns larger than the block's own ``func`` timing with 5% OCV (``runs/handoff_axil_arcs.rst``).

The model cannot tell the edges of ``clk`` on which the divide-by-two gate is open from the others, so your STA would give every AXI4-Lite path one core period. The slave and your master move only on every other edge (:doc:`interface`, section The AXI4-Lite clock), so these paths must get two core periods for setup and keep their hold check on the launch edge. Define your master's clock as a clock of ``clk`` divided by two with edges 1, 2 and 5 at the output of your gate, as ``constraints/utx_top.sdc`` defines ``axil_clk``, and add a multicycle path of 2 for setup and 1 for hold through the block's AXI4-Lite pins, counted in periods of ``clk``:

.. code-block:: tcl

   create_generated_clock -name axil_master -source [get_ports clk] -edges {1 2 5} -combinational \
       [get_pins u_axil_gate/GCLK]
   set lite_inputs [get_pins u_utx/s_axil_* -filter "direction == input"]
   set lite_outputs [get_pins u_utx/s_axil_* -filter "direction == output"]
   set_multicycle_path -setup 2 -end -from [get_clocks axil_master] -through $lite_inputs
   set_multicycle_path -hold 1 -end -from [get_clocks axil_master] -through $lite_inputs
   set_multicycle_path -setup 2 -start -through $lite_outputs -to [get_clocks axil_master]
   set_multicycle_path -hold 1 -start -through $lite_outputs -to [get_clocks axil_master]

Here ``u_utx`` is the block, ``u_axil_gate`` is the clock gate of your master, and ``clk`` is the chip port of the clock that drives both. Without the multicycle paths, every AXI4-Lite setup check loses one core period (7.5 ns). The ``views`` mode of ``constraints/utx_top.sdc`` holds the same multicycle paths on ``core_clk``. The outside logic then has the budget given in :doc:`integration` (section Port budgets and loads).

Constraints
~~~~~~~~~~~

``at_mean_arrival`` picks the reference register from the corner's own clock latencies, so a mode's files differ between corners in that register only. In the partition, ``func`` and ``bist`` give the same file. The files carry capacitance in picofarads, the unit of the standard-cell Liberty.

Results
~~~~~~~

Release 1.0 (commit ea9a85b, ``runs/release_1_0.rst``): ``make release`` ran the target on the release's final layouts, the partition (equal to chan_route_8) and the top after ECO round 6 and its fix stage, beside the release bars of both levels. It passed in 214 s and wrote 72 files listed in ``MANIFEST.txt``, with the commit ea9a85b69f63aa4d9e7bf0cbc3524b79d1081a84; its check that the merged GDS holds the partition's own shapes in each of the four places passed. These are the views of release 1.0. They are built, not committed: ``make release`` in a clean clone of ea9a85b builds them again. Their top models have no AXI4-Lite arcs.

AXI4-Lite arcs (``runs/handoff_axil_arcs.rst``): the target ran at b9878b6 on release 1.0's layouts. It passed in 250 s and wrote 78 files. Every file except the top's three models equals release 1.0's (the SPEF files in all but their date line), and the models differ only on the ``s_axil_*`` pins and ``scan_in[9]``. Timed in OpenSTA with the multicycle paths above, the models' AXI4-Lite slacks are within 0.035 ns at ``slow``, 0.024 ns at ``typ`` and 0.017 ns at ``fast`` of the ``func`` timing of the top's netlist without OCV.

Before the release, the target ran on chan_route_8 and top_route_9_eco6 (top run 9 after its six ECO rounds, signed off), at commit 8130b95 with the run records of that layout not yet committed: it passed in 232 s and wrote 72 files listed in ``MANIFEST.txt`` (log ``build/runlogs/handoff_eco6.log``). It had also run on chan_route_8 with top_route_9's first ECO round before its fix stage (232 s, ``build/runlogs/handoff9.log``). These are the build's views, not a release's.

The target was run twice on the partition's chan_route_6 and the top's top_route_7 after its ECO, beside a layout flow. It passed in 261 s and 303 s with two threads and 0.45 GB peak memory, and wrote 304 MB, 38 views and 34 files in ``logs/``. The KLayout check took 9 to 11 s, each extraction 7 to 11 s, each abstract and netlist session 4 to 5 s and each of the 24 timing sessions 6 to 15 s.

.. list-table::
   :header-rows: 1

   * - Files
     - Size
   * - ``gds/utx_top.gds``, ``gds/utx_chan.gds``
     - 94.5 MB, 49.1 MB
   * - ``spef/utx_top_*.spef``, ``spef/utx_chan_*.spef``
     - 21.2 MB, 28.6 MB each
   * - ``netlist/utx_top.v``, ``netlist/utx_top_pg.v``
     - 2.6 MB, 8.5 MB
   * - ``netlist/utx_chan.v``, ``netlist/utx_chan_pg.v``
     - 3.6 MB, 8.0 MB
   * - ``lib/utx_top_*.lib``, ``lib/utx_chan_*.lib``
     - 75 kB (139 kB with the AXI4-Lite arcs), 124 kB each
   * - ``sdc/utx_top_*.sdc``, ``sdc/utx_chan_*.sdc``
     - 83 to 92 kB, 76 to 77 kB each
   * - ``lef/utx_top.lef``, ``lef/utx_chan.lef``
     - 33 kB, 27 kB

On the first run, each SDC file equalled the effective constraints that sign-off kept for its mode and corner, except that sign-off writes ``set_load`` in femtofarads. Each SPEF file equalled sign-off's extraction except for the date line, and both plain netlists equalled the flow's ``6_final.v``. These comparisons were made once by hand and are not part of the target. OpenROAD read back every Liberty file and both abstracts without a warning. No tool has read back the netlists with supplies.
