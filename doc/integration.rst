Giulianova-UTX integration
==========================

Giulianova-UTX is placed in the chip as one hard block, ``utx_top``. It holds four copies of the channel partition ``utx_chan`` in a row along its north edge, the four burst-queue SRAMs below them, and the ingress, scheduler, register block, memory BIST controller, sample path and DAC FIFO in the south band. Each partition holds three SRAMs of its own. The ports and registers are described in :doc:`interface`, and the files handed over in :doc:`handoff_views` (section Hand-off views).

Every figure names the run that made it. The released top is release 1.0 (commit ea9a85b, ``runs/release_1_0.rst``): top run 9's base layout after six ECO rounds on its routed database, as that commit's scripts make them. The partition's layout in the release equals the signed-off partition run ``chan_route_8``. Figures named ``top_route_9_eco6`` come from the earlier signed-off top, which the ECO scripts of commit 8130b95 made on the same base layout. It has the same outline, pins, taps and grid, and differs in the ECO's cells and routes; the release reads the same tap currents to 0.1 mA. Some of the top's figures come from earlier sign-off runs of top runs 8 and 9, as named.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Run
   * - ``utx_top``
     - 3820.32 x 1910.16
     - 9.60, 11.34 to 3810.72, 1897.56
     - top runs 8 and 9
   * - ``utx_chan``
     - 922.56 x 1383.48
     - 4.8, 7.56 to 917.76, 1375.92
     - partition runs 7 and 8

The four partitions stand in one row at y = 506.52 um, 30 um apart and 20 um from the west, east and north die edges, with ``u_chan0`` in the west. All four have the same orientation, so every copy sees the same clock arrival. The top was 3948.96 x 1974.42 um up to run 7, and the partition 954.72 x 1432.62 um up to its run 6.

Signal pins are on two edges. The exact positions come from each run's placement and are in the top abstract (``lef/utx_top.lef``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Layer
     - Ports
   * - South
     - x = 40 to 200 um from the west die edge
     - Metal2
     - ``clk``, ``dac_clk``, ``dac_data[11:0]``
   * - West
     - y = 30 um up to 10 um below the partition row (496.52 um in run 8)
     - Metal3
     - every other signal port
   * - North and south
     - TopMetal2 bars, see below
     - TopMetal2
     - ``VDD``, ``VSS``

The block routes signals on Metal2 to TopMetal1, and its TopMetal2 supply grid covers the whole die, so the chip must route nothing over the block.

Power
-----

The chip grid connects to the block at six taps a rail. Each tap is a 10 x 10 um square on a 10 um wide TopMetal2 bar that runs along the south or the north edge; the two bars of an edge stand 6 um apart, VSS outside. From the bars, TopMetal2 straps run east to west over the whole die at 100 um pitch and drop onto every TopMetal1 strap that they cross. These are the top's own TopMetal1 straps in the south band (4 um pairs at a twelfth of the partition pitch, 79.36 um, with a pair on every channel), the 8 um pairs in the channels between the partitions, and the partitions' own TopMetal1 straps, which are 8 um wide, run the full height of the partition and are its supply pins. Metal1 rails feed the standard cells, and Metal5 straps feed the queue SRAMs.

The taps (the same since run 8) are given below with the current that each carries at peak power. The currents come from sign-off's static IR analysis of the final top layout (top_route_17, the release run of its fourth ECO round) at the peak power of the ``workload`` testbench run (``func`` mode, typical corner, 1.20 V), summed by ``scripts/tap_currents.py --square 10`` over the grid segments that leave each 10 um tap square.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap
     - Centre x, y (um)
     - Current (mA)
   * - ``VDD``
     - south west
     - 636.72, 37.34
     - 10.4
   * - ``VDD``
     - south middle
     - 1910.16, 37.34
     - 10.6
   * - ``VDD``
     - south east
     - 3183.60, 37.34
     - 7.3
   * - ``VDD``
     - north west
     - 636.72, 1869.34
     - 42.2
   * - ``VDD``
     - north middle
     - 1910.16, 1869.34
     - 53.5
   * - ``VDD``
     - north east
     - 3183.60, 1869.34
     - 41.8
   * - ``VSS``
     - south west
     - 636.72, 21.34
     - 10.4
   * - ``VSS``
     - south middle
     - 1910.16, 21.34
     - 10.3
   * - ``VSS``
     - south east
     - 3183.60, 21.34
     - 8.3
   * - ``VSS``
     - north west
     - 636.72, 1885.34
     - 42.7
   * - ``VSS``
     - north middle
     - 1910.16, 1885.34
     - 54.4
   * - ``VSS``
     - north east
     - 3183.60, 1885.34
     - 39.8

``VDD`` carries 165.8 mA in all and ``VSS`` 165.9 mA. The north taps carry 83% of it because the partitions stand in the north row, and the north middle tap carries the most, 54.4 mA on ``VSS``. The block's drop budget below starts at the taps, so any drop in the chip grid up to a tap comes on top of it.

IR drop budget
~~~~~~~~~~~~~~

The static drop limit is 2% at 1.25 times peak power, so it is 1.6% at peak power. Because the drops of the two levels add, the limit is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit at peak
     - Measured
     - Run
   * - Inside a partition
     - 0.6%
     - 0.159% (worst of the two rails)
     - release 1.0 and ``chan_route_8`` (equal layout), sign-off
   * - Top, from the taps to the partition pins and the top's cells
     - 1.0%
     - 0.265% ``VDD``, 0.247% ``VSS``
     - release 1.0, sign-off (``top_route_9_eco6`` and top runs 8 and 9 read 0.26% and 0.25%)
   * - Both together
     - 1.6%
     - 0.423%, the sum of the two levels' worst drops (``scripts/checks/ir_split.py``)
     - release 1.0 (``chan_route_8`` and ``top_route_9_eco6`` read the same)

Both analyses are static and hold the supply ideal at the taps (the top) or at the partition's TopMetal1 pins (the partition). Package, bump and dynamic drop are not included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - ``core_clk``
     - ``clk``, south edge
     - 7.512 ns (133.12 MHz)
     - every register but the two below
   * - ``axil_clk``
     - none, made inside
     - 15.024 ns, synchronous to ``clk``
     - AXI4-Lite slave
   * - ``dac_clk``
     - ``dac_clk``, south edge beside ``clk``
     - 9.765625 ns (102.4 MHz), asynchronous
     - DAC FIFO read side and ``dac_data``

The core clock enters at ``clk`` near the southwest corner. A trunk takes it east along the south band and splits as an H-tree to the four partition clock pins, and the top's own registers hang off a tree balanced to the partitions' registers. The insertion delay budget is 5.1 ns flat. Sign-off of top run 7 reported a core clock arrival of 4.02 ns at the slow corner, 2.52 ns at typical and 1.69 ns at fast; the final layout's flat figures (insertion 4.318 ns, skew 0.527 ns at slow) are in ``runs/top_route_9_eco.rst``. Drive ``clk`` and ``dac_clk`` with at least the strength of ``sg13g2_buf_2``, which the constraints assume.

The AXI4-Lite slave runs on ``axil_clk``, which is ``clk`` with every other pulse removed by a clock gate inside the block. The register that enables that gate also drives ``axil_phase``, which is high in the core cycle that ends with a rising edge of ``axil_clk``. You must clock the AXI4-Lite master from ``clk`` through a latch-based clock gate whose enable is ``axil_phase``. The master then uses the same edges as the slave after every reset. A master on a divided clock of its own picks the wrong edge after about half of all resets. ``axil_phase`` comes from a register, and its output budget leaves 3.75 ns of the core period to the enable path of your gate.

``dac_clk`` comes from the DAC front end. The block launches ``dac_data`` on its rising edge, and the front end must capture it with the same clock. The constraints time ``dac_clk`` at 9.765 ns, 0.6 ps under the 102.4 MHz period.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Active
     - Minimum length
     - Clears
   * - ``rst_n``
     - low
     - 8 ``clk`` cycles and 8 ``dac_clk`` cycles
     - core and AXI4-Lite logic, the queue pointers, the channels, the FIFO write side, the FIFO read side and ``dac_data``
   * - ``dac_rst_n``
     - low
     - 8 ``dac_clk`` cycles and 8 ``clk`` cycles
     - FIFO read side and ``dac_data``, and two ``clk`` cycles later the FIFO write side

Both clocks must run during either reset. Each reset asserts asynchronously and is released through a two-stage synchronizer in each clock domain, and the partitions take it two cycles later still, as a synchronous reset. ``dac_data`` goes to zero as soon as either reset asserts. Only on the FIFO's write side does ``dac_rst_n`` pass through a two-flop synchronizer on ``clk`` without reset, so that the FIFO flags that ``IRQ_STATUS`` samples are cleared on a clock edge. No port takes a transfer while its logic is in reset or in the two cycles of its release. The timestamp is 0 after ``rst_n`` and counts from the first cycle after the internal release. With ``test_mode`` high the synchronizers are bypassed and both reset pins reach the flip-flops directly.

AXI4-Stream flow control
------------------------

The MAC sends each burst as one packet on one ``tdest`` (queue d). ``s_axis_tready`` and ``s_axis_space[3:0]`` are registers. ``s_axis_space[d]`` is high while queue d has room for 16 more words and no padding of a short packet is in progress for it. It is low from the cycle after a ``tlast`` for queue d is taken until any padding of that packet has ended.

The MAC must follow two rules:

- Offer a beat for queue d only while ``s_axis_space[d]`` is high. A MAC that samples the port in a register and reacts one cycle later keeps this rule, since the margin of 16 words covers it.
- After a ``tlast`` beat for queue d is taken, offer no beat for queue d in the next two cycles.

A MAC that keeps both rules never sees ``s_axis_tready`` low. One that breaks them can stall the whole stream until queue d has room, and loses no data.

Port budgets and loads
----------------------

The views and the sign-off assume the following at the ports, from ``constraints/utx_top.sdc`` and the ``[[timing.port]]`` entries of ``signoff/utx_top.toml`` and its limits file. A budget is the time that the outside logic takes, counted from the mean clock arrival at the block's registers unless the row says otherwise, so the logic outside is taken to run on a clock balanced to the block's registers. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``func``, ``bist``
     - ``core_clk``
     - 3.75 ns
     - 3.75 ns
   * - ``s_axil_*``
     - ``func``, ``bist``
     - ``axil_clk``
     - 6.0 ns
     - 6.0 ns
   * - ``axil_phase``, ``irq``, ``bist_done``, ``bist_fail``
     - ``func``, ``bist``
     - ``core_clk``
     -
     - 3.75 ns
   * - ``dac_data[11:0]``
     - ``func``, ``bist``
     - ``dac_clk``, from the clock pin
     -
     - 3.4 ns
   * - every signal port but the resets
     - ``shift``
     - 40 ns clocks
     - 8.0 ns
     - 8.0 ns
   * - ``rst_n``, ``dac_rst_n``, and ``test_mode``, ``bist_mode``, ``scan_en``, ``scan_in`` where no mode holds them
     - all
     - none
     - at most 6.0 ns from the pin, no hold check
     -
   * - ``scan_out[10:0]`` outside ``shift``
     - ``func``, ``bist``
     - none
     -
     - at most 6.0 ns to the pin, no hold check

Every input is driven by ``sg13g2_buf_2`` and every output drives 20 fF. The uncertainty is 225 ps for setup and 50 ps for hold, with 5% on-chip variation on cells and wires, at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners. In ``func`` the case analysis holds ``test_mode``, ``scan_en`` and ``bist_mode`` at 0. ``bist`` holds ``bist_mode`` at 1, and ``shift`` holds ``test_mode`` and ``scan_en`` at 1.

Scan
----

The block has 11 scan chains. Scan flip-flops are swapped in after the floorplan and stitched by location after global placement, so the RTL ties ``scan_out`` low. Each chain stays on one clock, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Runs through
     - Clock
     - Flip-flops
   * - 0, 2, 4, 6
     - ``u_chan0`` to ``u_chan3``, first chain
     - ``clk``
     - 1,735 each
   * - 1, 3, 5, 7
     - ``u_chan0`` to ``u_chan3``, second chain
     - ``clk``
     - 1,734 each
   * - 8
     - top, west half
     - ``clk``
     - 1,712
   * - 9
     - top, east half
     - ``clk``
     - 1,713
   * - 10
     - top
     - ``dac_clk``
     - 37

The partition chains were counted in the final netlist of ``chan_route_6`` and the top chains in that of top run 7. Partition run 7 stitched 1,735 and 1,734 again.

To shift, hold ``test_mode`` and ``scan_en`` high and run ``clk`` and ``dac_clk`` at 40 ns (25 MHz). ``test_mode`` opens every clock gate, the AXI4-Lite gate included, so chains 0 to 9 shift on ``clk`` and chain 10 on ``dac_clk``. Capture at the shift clock is not a mode of its own. Its data paths are those that ``func`` times at 7.512 ns, and the paths that exist only with ``test_mode`` high, from the reset pins straight to the flip-flops, are bounded only by the 6.0 ns limit on those pins.

Memory BIST
-----------

The memory BIST runs March C- over all 16 SRAMs. To run it, hold ``rst_n`` high with both clocks running at their functional periods and raise ``bist_mode``. The controller synchronizes the pin and starts on its rising edge. It holds the functional ports of every SRAM off for the whole run and tests the four queues together with the first frame buffer of each channel, then the second frame buffers, then the coefficient RAMs.

The run takes 5,782 core cycles (43.4 us) from the rising edge of ``bist_mode`` to ``bist_done``. This is 5,760 test cycles (10 operations a word over 256 + 256 + 64 words) plus the synchronizer and the guard cycles around the switch of the SRAMs to their test ports, and it is what the project's memory BIST check (``scripts/checks/mbist_netlist.py``) measured on the synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - ``bist_done``
     - High when the run has ended, held until ``bist_mode`` falls
   * - ``bist_fail``
     - High with ``bist_done`` when any SRAM failed, held until ``bist_mode`` falls
   * - ``BIST_STATUS`` (0x014)
     - Bit 0 done, bit 1 fail, bits 31:16 the failing SRAMs (bits 16 to 19 the queues, then frame buffer 0, frame buffer 1 and coefficient RAM of channel c at 20 + 3c). Kept until the next run or ``rst_n``.

After a run every SRAM holds zeros, and the queue pointers are where traffic left them. Apply ``rst_n`` before traffic resumes and write both coefficient sets again. The outcomes of a run that meets traffic or a reset are in :doc:`interface`, section Requests that meet.

What the views model
--------------------

The views are listed in :doc:`handoff_views`. They model the block as follows, and leave out what is listed here:

- The partition's timing models describe its ports only. Paths inside a partition are not in them and are signed off on the partition alone (``chan_route_8``: setup +0.381 ns at slow, hold +0.008 ns at fast, every mode and corner).
- The top's timing models are made in ``func`` only and have no arcs for the test pins. Time those, and the ``shift`` and ``bist`` modes, from the SDC files with the netlist and the parasitics. The AXI4-Lite arcs are related to ``clk`` and need the multicycle paths given in :doc:`handoff_views` (section AXI4-Lite arcs).
- The kit's extraction rules are nominal. The slow and fast parasitics take the capacitance times 1.12 and 0.88.
- The SRAM timing models come from the kit at the three corners. Power, the SRAMs' included, is computed at the typical corner only, and the SRAM Liberty files give no leakage. The SRAMs' functional models have no conflict handling between ports, so a check of the testbench makes sure that the design never makes two accesses meet on one word.
- Power comes from a zero-delay simulation of the ``workload`` run, so glitch power is left out. In the top's figure each partition counts with the 43.6 mW of the partition's own ``workload`` run (``chan_route_8``), an estimate of its share in the top.
- The IR analysis is static, with ideal supplies at the taps.

Sign-off state and release
--------------------------

Release 1.0 is commit ea9a85b. ``make release THREADS=12`` in a clean clone gave SIGNOFF PASS at both levels (``utx_chan`` 31 checks, ``utx_top`` 32 checks), the project's own checks passed 9 of 9, ``signoff run --release`` gave SIGNOFF PASS at both levels, and ``make handoff`` wrote the views listed in :doc:`handoff_views`. ``signoff/pending`` is empty. The release's build folder was not empty: it kept the partition's flow stages and the top's base flow from an earlier rebuild that had made them from an empty folder, with no input of theirs changed since. Two rebuilds from empty folders made both equal byte for byte. ``runs/release_1_0.rst`` records the run, and ``runs/release_rebuild.rst`` the rebuilds before it.

Margins to know of:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Hold
     - +0.021 ns at the top at fast in the shift mode, +0.087 ns in func (release 1.0 sign-off); +0.013 ns flat across both levels (inside a partition, at an SRAM's bit-mask input); +0.008 ns inside the partition alone (release 1.0, equal to ``chan_route_8``)
   * - Setup
     - +0.244 ns at the top at slow (release 1.0 sign-off), +0.244 ns flat
   * - Clock slew
     - no clock-tree pin over 150 ps at the typical corner (worst 138 ps); up to 173 ps at slow, which the SDC does not limit (release 1.0)
   * - Flat clock tree
     - insertion 4.295 ns against 5.1 ns, skew 0.508 ns against 0.7 ns at slow (release 1.0)

