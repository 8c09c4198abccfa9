Top base flow on the fixed RTL (top_route_10)
=============================================

``make top THREADS=12`` ran from 16:21 UTC on 27 December in a build folder that started empty, on the RTL of e670fc9 and on chan_route_9's views. Synthesis, floorplan, placement, the clock tree and global routing ran as in release 1.0's base. Both global routes of the stage ended with no overflow, at 19.6% and 19.8% of the routing resources:

.. code-block:: text

   TopMetal1          77390          2701            3.49%             0 /  0 /  0
   Total            1513244        299278           19.78%             0 /  0 /  0

Detailed routing then stalled over ``u_queue1``'s SRAM. In release 1.0's base the same step ended with no violation. Here the count fell quickly at first and then by a few percent an iteration, and from the tenth iteration on each one took 13 to 16 minutes on one or two cores, because the violations lay in a few routing workers around the SRAM:

.. code-block:: text

   iteration   0     1     2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17
   violations  9534  2314  1818 503  409  387  366  350  339  294  231  213  207  204  171  132  120  122

The run was stopped at 19:29 in iteration 18, after about two and a half hours of detailed routing, so no ECO round ran and the top has no routed layout. ``runs/top_route_10_markers.png`` (``flow/utx_top/pictures.tcl``, picture ``markers``, on the run's ``5_1_grt.odb`` with the markers of iteration 10) shows ``u_queue1``'s SRAM from x = 1000 to 1900 um with the strip above it and the south band below.

.. image:: top_route_10_markers.png

Cause
-----

Of the 231 violations of iteration 10, 123 were on Metal4 (98 shorts, most of them to the SRAM's ``VSS`` and ``VDD`` pins), 54 on TopMetal1, 46 on Metal5 and 5 on Via4. All but six lay between x = 1200 and 1600 um and y = 250 and 420 um, and five of those six over the same SRAM. The nets in them run between cells of the south band just below the SRAM (y = 250 to 263 um) and the strip above it (y = 420 to 470 um), straight across the macro. Among them are ``_00140_`` from ``_11154_`` at (1470, 471) to ``u_regs.config_read_data[15]`` at (1471, 259), the configuration bus of channel 1 (``u_regs.config_data``), queue 1's BIST data (``net9143``) and a clock leaf (``clknet_3_4__leaf__07838_``).

Over the SRAM, Metal2 to Metal4 are taken by the macro, so TopMetal1 is the only vertical layer. TopMetal1 wires are 1.64 um wide with 1.64 um spacing on a 2.28 um track pitch, so two neighbouring tracks cannot both carry a wire. The global route counts every track less the layer adjustment of 0.15, and it put wires on neighbouring tracks there: the TopMetal1 spacing markers of iteration 10 pair wires at x = 1479.72, 1482.00 and 1486.56 um. The detailed route then pushed nets down onto Metal4 across the macro's supply pins. Release 1.0's base routed with the same settings. Its placement was not compared with this one's.

How many nets must cross each queue SRAM was counted on the run's ``5_1_grt.odb``, as nets with a pin within the macro's x range below it and another above it:

.. code-block:: text

   u_queue0   81 nets     u_queue1   186 nets     u_queue2   45 nets     u_queue3   1 net

Over the 702.83 um width of ``u_queue1``, TopMetal1 at every other track gives at most 154 wires, before its supply straps. The crossings over ``u_queue1`` therefore exceed what the layer can carry, whatever the global route's adjustment.

Trials
------

Both ran from the run's ``4_cts.odb`` in a variant of their own with 12 threads, beside the stalled route, and neither is in the committed flow.

- A region adjustment over each queue SRAM (``set_global_routing_region_adjustment`` with Metal4 1.0, Metal5 0.5 and TopMetal1 0.5) raised the global route's TopMetal1 resources from 112,147 to 333,008 instead of lowering them, so the trial was stopped.
- A TopMetal1 layer adjustment of 0.5, which leaves the global route every other track, cut TopMetal1 to 45,973 resources (59% less). The clock rebalance's global route then still had 68 congested routing cells after 25 of its 30 extra iterations, at both ends of ``u_queue1`` and in the strip above it (capacity 22 against a usage of 24, for instance), where the nets now turned round the macro. The trial was stopped there, without a detailed route.

An obstruction on Metal4 over the SRAMs left the global route's resources as they were, which shows that the global route already gave Metal4 no room there.

What is next
------------

The crossings come from placement: channel 1's register-bus and scheduler cells stand below the SRAM and their port registers above it. A fix must bring the crossings over ``u_queue1`` below what TopMetal1 can carry, for example by keeping the cells that talk to the strip out of the band below each queue SRAM so that their nets turn round the queue's ends, and it should be judged at global routing, with the TopMetal1 adjustment at 0.5, before the detailed route starts. Until the top routes, the top is not signed off on this RTL, and release 1.1 remains the released design.
