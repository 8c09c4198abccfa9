Giulianova-UTX plan
===================

Giulianova-UTX is the upstream burst modulator of a DOCSIS 3.0 cable modem SoC. It modulates four channels, sums them and drives a 12-bit DAC at 102.4 Msps. It is built in IHP SG13G2 at 133.12 MHz as two levels: the channel partition ``utx_chan``, hardened once and placed four times (``u_chan0`` to ``u_chan3``), and the top ``utx_top``. The ports and registers are in :doc:`interface`.

The RTL is frozen at commit ed7722a. Later changes need a reason from a report, a review finding or a failing test.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Memory
   * - ``utx_top``
     - ingress
     - AXI4-Stream slave behind a two-entry skid buffer, per-queue framing by the length field, ``s_axis_space``
     -
   * - ``utx_top``
     - burst queues
     - one per channel, port A writes, port B reads
     - 4 x RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``utx_top``
     - scheduler
     - timestamp, tick and sample strobes, per-channel lead, TDMA release and late drop, S-CDMA frame grid
     -
   * - ``utx_top``
     - register block
     - AXI4-Lite slave on ``axil_clk``, configuration bus master on the core clock
     -
   * - ``utx_top``
     - sample path
     - three register stages from each channel, add of four, saturation
     -
   * - ``utx_top``
     - DAC FIFO
     - 16 x 12 flip-flops, Gray pointers, read side on ``dac_clk``
     -
   * - ``utx_top``
     - memory BIST
     - March C- over all 16 SRAMs
     -
   * - ``utx_chan``
     - mapper
     - QPSK to 64-QAM with preamble, eight profiles
     -
   * - ``utx_chan``
     - frame buffers and spreader
     - ping-pong S-CDMA frames, 128 codes with hopping, TDMA bypass
     - 2 x RM_IHPSG13_1P_256x64_c2_bm_bist
   * - ``utx_chan``
     - pre-equalizer
     - 24 complex taps on one complex multiply-accumulate, active and shadow sets
     - RM_IHPSG13_1P_64x64_c2_bm_bist
   * - ``utx_chan``
     - shaping interpolator
     - root-raised-cosine, roll-off 0.25, ``RRC_SPAN`` = 6 symbols, fractional timing phase
     -
   * - ``utx_chan``
     - fixed interpolator
     - three-stage CIC, x5 to 102.4 Msps
     -
   * - ``utx_chan``
     - NCO
     - 32-bit phase, quarter-wave table, real part, gain
     -

Timebase
--------

Every unit runs from the core clock, 133.12 MHz (7.512 ns). A tick of the 10.24 MHz timestamp is 13 cycles, and an output sample falls on 10 of them, so 102.4 Msps is exactly 10 samples a tick. The top rate, 5.12 Msym/s, is one symbol or chip every 2 ticks (26 cycles). The six DOCSIS 3.0 rates, 0.16 to 5.12 Msym/s, are 2^k times slower (k = 0 to 5) and use the same strobes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - port ``clk``, south edge near the southwest corner
     - 7.512 ns
     - everything but the two below
   * - ``axil_clk``
     - ``core_clk`` through the divide-by-two clock gate
     - 15.024 ns, synchronous
     - AXI4-Lite slave
   * - ``dac_clk``
     - port ``dac_clk``, beside ``clk``
     - 9.765625 ns, asynchronous
     - FIFO read side and ``dac_data``

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - as above
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 0
   * - ``shift``
     - every clock at 40 ns (25 MHz)
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``bist``
     - as ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_mode`` = 1

``test_mode`` opens every clock gate, the divide-by-two gate included, and bypasses the reset synchronizers. The reset rules are in :doc:`interface`.

Timing budgets
--------------

Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast corners. The uncertainty is 225 ps for setup and 50 ps for hold in every mode.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - AXI4-Stream in and out, ``axil_phase``
     - 3.75 ns on ``core_clk`` from the mean clock arrival. ``tready`` and ``s_axis_space`` come straight from registers.
   * - AXI4-Lite in and out
     - 6.0 ns on ``axil_clk`` from the mean arrival
   * - ``dac_data``
     - 3.4 ns on ``dac_clk``, from the clock pin
   * - Scan in and out
     - 8.0 ns on the 40 ns clock
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` of 6.0 ns at most
   * - Partition ports
     - registered on both sides, 3.6 ns outside the partition
   * - Core clock insertion delay
     - 5.1 ns flat: trunk and top tree 3.0 ns, partition tree 1.8 ns
   * - Core clock skew
     - 0.7 ns over every register of the chip, flat
   * - Partition output register to FIFO write
     - 5 cycles on every channel: 3 transport stages, the summer, the write

The SRAMs set the tightest paths. Clock to ``DOUT`` is 5.2 to 5.6 ns at the slow corner with OCV, so every read word goes straight into a register beside the macro pins. Data-input hold is 1.04 ns at the slow corner at real slews, so each data input needs two delay cells, and a soft blockage beside the pins keeps room for them.

Floorplan
---------

The partition holds three SRAMs that block Metal1 to Metal4 and 784.48 um wide macros, and Metal5 runs east to west. Only the coefficient RAM (784.48 x 64.36 um) lies across the partition, along the north edge with its pins facing south, and the pre-equalizer sits below it. The frame buffers (784.48 x 118.78 um) are rotated into columns along the west and east edges with their pins facing the centre, with their read registers and control beside the pins and the spreader between them. The rest of the chain and the mapper, registers and BIST interface fill the south part toward the ports, which are all on the south edge with ``clk`` in the middle.

The first placed run held 31,241 cells (465,085 um2, 14.9 um2 a cell), against the estimate of 18,000 cells at 22 um2. The DSP chain alone synthesizes to about 19,700 cells against 12,700 planned, because each of its multipliers maps to 900 to 1,600 cells. The partition was therefore refit from its routed cell area. Partition run 6 routed 520,952 um2 of cells, the tree, repair, spares, decap and tap cells included, and 52% of that gives about 1.0 mm2 of free area. Added to the three SRAMs (236,850 um2) and their 2 um hard halos (about 10,700 um2), that is a core of about 1.25 mm2, and with the 4.8 um and 7.56 um core margins and a 1.5:1 outline the partition comes to 922.56 x 1383.48 um (1,276,343 um2), on the 0.48 um site and 3.78 um row grid. The core is 912.96 x 1368.36 um, and its free area is 1,000,185 um2.

The east frame buffer stands 3.98 um in from the core's east edge, so that its pin edge lies 3 um inside a 7.2 um global routing cell. Flush with the edge, its pins fell 0.22 um past a cell line, inside the macro, and each of their 41 nets overflowed at global routing. Row pieces under 14 um, such as the strip beside it, are removed, since they can hold no tap.

The top is a 2:1 rectangle. The four partitions stand in a row along the north edge, 30 um apart, with ``u_chan0`` in the west, all in the same orientation so that every copy sees the same clock arrival. The row is 4 x 922.56 + 3 x 30 = 3780.24 um wide, and with the 20 um margins the die is 3820.32 x 1910.16 um (7,297,422 um2, on the site and track grid). The partitions stand at y = 506.52 um, 20.16 um below the north edge. Below each partition its burst queue (702.83 x 136.97 um) is mirrored so that its pins face the partition's ports, with a 140 um strip between them for the queue control and the partition's port registers. The strip was 80 um until top run 7. On the narrower die of run 8 the buses from the port registers, which turn south past the queues' ends, overflowed horizontally there at global routing, so the strip was widened to 100 um and global placement is kept out of the gaps between the queues by soft blockages. In top run 10, register-block cells that did not fit in that strip stood in the south band right under ``u_queue1``, and 146 nets crossed that SRAM at placement (153 at global routing) between them and the strip, counted by ``scripts/queue_crossings.tcl``. Over an SRAM TopMetal1 is the only north-to-south layer, and its 1.64 um width and spacing on a 2.28 um pitch leave at most every other track, so about 154 wires fit over the queue before its supply straps, and detailed routing stalled there. With the 140 um strip, 94 nets cross ``u_queue1`` at placement and 95 at global routing (top_route_11), and global routing keeps half of TopMetal1's tracks, so that it can give the layer no more wires than it carries. The south band holds the ingress, scheduler, register block, BIST controller and the sample path, which runs west to the summer and the DAC FIFO near the southwest corner. AXI4-Stream, AXI4-Lite and test pins are on the west edge, and ``dac_data``, ``clk`` and ``dac_clk`` on the south edge near the southwest corner.

Power grid
----------

Metal1 and Metal5 run east to west, TopMetal1 north to south and TopMetal2 east to west. In the partition, Metal1 rails feed TopMetal1 straps, which are the partition's supply pins. Metal5 straps cross the coefficient RAM's upright Metal4 supply pins. The rotated frame buffers have their Metal4 supply pins running east to west, so TopMetal1 pairs cross them instead, over each buffer's array band and its periphery, joined down through Metal5.

At the top, TopMetal2 straps run east to west over the whole die and drop onto every same-net TopMetal1 strap that they cross, the partitions' pins included. TopMetal2 bars along the north and south edges take the six taps a rail (three north, three south, at a sixth, a half and five sixths of the die width), and TopMetal1 straps in the south band and the channels carry current between them. The static drop limit of 2% at 1.25 times peak power is 1.6% at peak power (the workload run), shared as 0.6% inside a partition and 1.0% at the top, because the drops of the two levels add.

Over the partition row, the only conductors that run north to south are TopMetal1: the partitions' own straps, which are their supply pins, and the channel straps. Top run 7 had 2.2 um partition straps and read 1.59% at the top, with the worst point in the middle of each partition and up to 3.9 mA in one 100 um piece of a partition strap (0.95 ohm at 0.021 ohm a square). The partition's straps were therefore widened to 8 um, a VDD and VSS pair about every 96 um, and run to the partition's die edges. Eleven straps a net at 8 um give 88 um of TopMetal1 a net across each partition, 0.32 ohm from end to end. With only that change, the analysis on run 7's layout read 0.83%. Their stacked vias down to Metal1 keep four columns (1.52 um), so the wider straps take no more Metal2 and Metal4 tracks than before.

The top's TopMetal2 straps are 12 um pairs, 6 um apart, in the partitions' fill lanes, 100 um apart. The bars are 10 um pairs, 6 um apart, centred on the taps: the kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um, and sign-off's drc check measures it with the project's deck ``signoff/rules/topmetal2.drc``. The north pair of bars lies along the core's north edge, 24.8 um and 40.8 um from the die edge (the south pair 21.3 um and 37.3 um), where it crosses the ends of the partitions' straps in the 40 um lane that the partitions keep free of TopMetal2 fill along their north edge. The channel straps are 8 um a net. On the floorplan of run 8 with the partitions' power, the top's drop read 0.26% on VDD and 0.23% on VSS. The partition's own drop was 0.15% in partition run 6, so the two levels together stay well under 1.6%.

Clock tree
----------

The clock enters at the southwest corner, and most registers lie north and east of it. A trunk runs east along the south strip to the middle of the partition row and splits there as an H-tree to the four partition clock pins, which sit at the same place on every copy. The top's own registers hang off a separate tree whose root stands beside the H-tree's first branch point, so that the top's tree and the H-tree share the trunk and part from the same point. SRAM clock pins join the register tree. Leaf clusters have 8 sinks or fewer, because the library's fanout limit of 8 binds the tree too.

The top's registers are balanced to the partitions' registers, whose arrival is the partition's clock pin arrival plus the latency in the partition's timing view. The view gives 1.115 to 1.457 ns at the slow corner (chan_route_8), but in top_route_8's sign-off the partitions' registers arrived 1.35 to 1.66 ns after their clock pins, so the balance takes the view's maximum, 1.457 ns, rather than its midpoint (top_route_8 aimed at the midpoint and left the top's registers 0.12 ns under the partitions' flat mean). The budget for the top's own tree is a window from 0.1 ns before to 0.15 ns after that arrival at global routing. The partitions' own registers spread over 0.39 ns flat (3.72 to 4.11 ns in top_route_8), so with the top inside the window the flat skew is about 0.45 ns against 0.7 ns. The tree builder alone spreads the top's registers by about 0.6 ns across the 3.8 mm south band, so the window is met by pad buffers. After the tree, every branch gets pads until its registers reach the window. At global routing, where the east branches come out up to 0.6 ns later than on placement wires, pads come out of late branches and go into early ones in one round: in a trial of run 9, each whole global route moved the top's latest registers by up to 0.27 ns, so further rounds chased that noise without narrowing the spread.

A leaf net with a load more than 150 um from its driver puts every load behind a buffer of its group, the near loads too, so that all loads of the net keep one depth; a group holds the loads within 75 um of its first load, and its buffer stands at the group's centre. top_route_8 split only the far loads, after the last round, and left the loads that stayed on the leaf early: its spare flip-flops arrived at 3.171 ns, 0.38 ns before any other register, and made the flat skew 0.942 ns. Splits now run before the balance, so the balance sees their delay. A clock net with a register or SRAM clock pin over 150 ps of slew at the slow corner on global-route parasitics is split the same way once, before the balance; in the round, such nets' buffer drivers are only sized up. A clock gate that drives registers directly gets a buffer beside it, since the gate cell has one size. Splitting nets in front of buffers as well, in every round, made the same branches later each round in a trial of run 9 (the top's latest registers at 4.50, 4.66 and 4.81 ns over three rounds). The clock slew limit is 150 ps at the typical corner; a leaf buffer 490 um from its registers gave 297 ps in top run 7.

The flow holds only the registers' and SRAMs' clock pins to the limit, not the inputs of the tree's own buffers, and on top_route_9 the flat check found 25 such inputs over 150 ps at typical, at the far end of nets up to 1,080 um long from a 16x buffer. The ECO's clock step (``flow/utx_top/eco_clock.tcl``, from round 3 on) takes every clock net with a load over 0.18 ns at the slow corner, which keeps it under 0.141 ns at typical on that layout: a driver below 16x gets the next size; a 16x driver gets a 16x repeater halfway to each far group of loads (a halfway point inside a macro, or within 12 um of one, moves to the macro's edge on the side of the loads, so that the repeater's output does not cross the macro), and the first pad of each balancing chain behind a repeater comes out, so that the branch keeps its stage count; a gate or a port gets its buffer loads moved beside it; a net whose loads over the limit are already repeaters gets wide wires (three times the width, twice the spacing on Metal2 to Metal5). The hold and setup repair of the same round then read the new tree.

The third round's repeaters stand halfway along nets that run up to 1,400 um from the register tree's level-5 buffers, which the tree builder puts together near the die's centre line, so each half can still read over the limit; and a branch whose repeater has no pad behind it gains a stage. ``make top`` therefore runs a fourth round (variant ``eco7``, first on top_route_17) with the same clock step at 0.175 ns at slow, in which a net whose late loads are all earlier repeaters gets one repeater 0.6 of the way to each group of them (within 200 um of one another) with a pad taken out behind each; before it, a diode on a clock net more than 50 um from every other pin of its net comes out, since top_route_16's ``dac_clk`` ran 392 um to one that stayed behind when its buffers moved. After the clock step the round balances the tree against the chip's skew (``flow/utx_top/eco_skew.tcl``): the partitions' registers span their clock pins' latencies plus the slow view's minimum to maximum tree path, and every top register and SRAM clock pin must lie in a window 0.62 ns wide centred on that span, so that the chip's skew stays under 0.7 ns with the ECO's extraction reading about 5% under sign-off's. Late branches lose their highest pad, as in the rebalance above, and early sinks get pads in front of their clock pins, one chain for the early sinks of one net. The same round repairs hold from the scan inputs in mode ``shift`` at fast to 0.1 ns of slack with delay cells in front of the endpoints (``flow/utx_top/eco_scan_hold.tcl``): the scan inputs' delays count from the mean clock arrival, which flat timing takes over the partitions' registers as well and reads 0.053 ns tighter than the top alone (top_route_16), and no other step sees those paths, since ``scan_in`` has a hold check in ``shift`` alone.

Test
----

Full scan: scan flops are swapped in after the floorplan and stitched by location after global placement, two chains a partition on ``core_clk`` and three at the top (two on ``core_clk``, one on ``dac_clk``), 11 chains at the top ports. Each chain stays on one clock, and no chain ends on a synchronizer's first stage. Clock gates are inferred in synthesis on ``sg13g2_slgcp_1``, whose test enable takes ``test_mode``, for each group of four or more registers that share an enable. The 78 registers of the AXI4-Stream skid buffer's two slots are the exception: their enable comes from ``s_axis_tvalid`` through logic alone, so they keep a multiplexer at D (``CLOCK_GATE_FREE_INPUTS`` in ``flow/utx_top/config.mk``). A gate's clock pin leads its registers by the gate and the tree below it, while the stream inputs' 3.75 ns budget counts from the registers' mean clock arrival, so a gate's enable would have less time than the registers' data. The memory BIST runs March C- over the 16 SRAMs when ``bist_mode`` rises.

The bench aligns each DAC window within three samples of its nominal latency, because the FIFO's read side starts at a phase of the two clocks that varies with the resets (offsets of -1 to 3 samples in the top's sign-off bench). A sample path that carries every sample one place late, its strobe on time, therefore reads as a shifted window, and no check caught a channel whose ``smp_data`` lagged its ``smp_valid`` by one cycle. The build with the latency checks bound in (``tb/run_latency_checks.sh``, in ``make bench-extra``) now also reads the summer's output register in the cycle in which it holds global sample n, 23 core cycles after phase n mod 10 of its tick, and compares every window sample with the sum recorded under its own number, with no slack. Fault ``sample_data_lags_valid`` (``utx_chan``) plants that lag, and eight of the twelve runs then fail.

Mutants
-------

``signoff`` draws 30 mutants over all modules and 20 more in control logic at each level, and the benches must catch 85% and 70% of them. The top's draw is over the whole chip's RTL, so a mutant there sits in one instance, for example ``u_chan2``. The partition's draw is over ``utx_chan`` alone.

The memory BIST runs of the design's bench use good SRAMs, so nothing in them tests a compare that fails. The ``[[extra_bench]]`` in ``signoff/utx_top.toml`` and ``signoff/utx_chan.toml`` therefore runs ``utx_tb`` with ``tb/utx_tb_stuck_srams.sv``, which replaces the kit's SRAM models for that bench alone. Each of its models wraps the kit's behavioural core and forces read bit 5 to 1 in the SRAMs that ``+stuck_srams`` sets, numbered as in ``BIST_STATUS``. In the test ``bist_stuck``, ``bist_fail`` must rise and ``BIST_STATUS`` must name those SRAMs and no others. It has two runs: ``stuck_srams=0442``, with one SRAM of each kind stuck (queue 1, ``u_chan0``'s coefficient RAM and ``u_chan2``'s frame buffer 0), and ``stuck_srams=ffff``, with all 16 stuck.

Two cases answer survivors of the partition's draw that had no case. Both use channel 0, where the partition's bench puts its mutants.

- ``underrun`` sends a TDMA burst of 24 words (16-QAM, 196 symbols) with only its first four payload words, and the rest 20 ticks after symbol 36, the first that needs word 4, was due. The burst underruns there. A commit comes 60 symbol periods after the burst's last symbol would have been due and must swap the sets at once (``EQ_CTRL`` reads 2), and a second burst released 100 symbol periods after that last symbol must clear the NCO. It answers mutant 90.
- ``overflow`` queues an S-CDMA burst of 104 symbols from position 64 of a K = 1 frame, which ends at position 128 after 64 symbols, and behind it a burst of 40 symbols from position 0 of the same frame. ``STATUS`` is read half way through the fill frame and must show ``frame``. It answers mutant 107.

Sign-off allows the design's bench twelve runs, and all twelve are in use. The bench therefore runs ``+test=late+underrun`` as the cases ``late`` and ``underrun`` in order, each from its own power-up, and ``+test=unfinished+overflow`` likewise. Mutant 6 of the top's draw has no case, because no input reaches the codes that it changes (see the survivors below).

Mutant 12 of the top's draw takes a write with strobes 1110 as complete. The run ``ports`` now follows its twelve writes with random partial strobes with a write of each pattern that has exactly one strobe low (1110, 1101, 1011 and 0111). For each n from 0 to 3, the bench writes 0xA5C33C5A with all strobes to ``TIMING_OFFSET`` and ``CARRIER`` of channel n, then its complement with only strobe n low, and the register must still read 0xA5C33C5A. These writes draw no random numbers, so the rest of the run draws the same values as before.

Release 1.1's scores came from ``signoff run signoff/utx_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/strobe_mutants`` and the same for ``signoff/utx_chan.toml`` with ``--out build/signoff/strobe_mutants_chan``. Both draws are sign-off's own, with no ``--seed``. Both hold the same 50 mutants as in the runs mutants_top and mutants_chan, and the partition's verdicts did not change. Between those runs and these, the ``TIMING_OFFSET`` write window in ``utx_scheduler`` became a register, which moved that file's mutants in the top's draw down by three lines and added none.

The top's coverage and mutants are judged on ``signoff/utx_top.toml`` (``make bench``, part of CI). The rows below are those of the last release runs, by the design's bench alone: at the top top_route_17's (``runs/top_route_17.rst``) and in the partition chan_route_11's (``runs/chan_route_11.rst``), both on this RTL; the extra bench was not run on these draws. At the top the survivors are 6, 7, 19 and 30 over all modules and 101 in control logic, and in the partition 16, 20 and 25 over all modules and 98 and 106 in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - All benches
     - Design's bench alone
     - Bar
   * - Top (top_route_17)
     - 30 over all modules
     - not run (27 of 30 on release 1.1's RTL)
     - 26 of 30 (86.7%)
     - 85%
   * - Top (top_route_17)
     - 20 in control logic
     - not run (20 of 20 on release 1.1's RTL)
     - 19 of 20 (95%)
     - 70%
   * - Partition (chan_route_11)
     - 30 over all modules
     - not run
     - 27 of 30 (90%)
     - 85%
   * - Partition (chan_route_11)
     - 20 in control logic
     - not run
     - 18 of 20 (90%)
     - 70%

At the top, only the bench with stuck SRAMs catches two mutants, both in its run ``utx_tb.test=bist_stuck,stuck_srams=0442``:

- 19, ``utx_chan_bist.sv:95``: ``mb_enable`` stuck at 0 in ``u_chan0``'s clear of ``mb_fail``, so that channel never keeps a failure. ``BIST_STATUS`` then lacks ``u_chan0``'s bits: 0x04020003 instead of 0x04420003. ``bist_fail`` still rises, because the other stuck SRAMs fail, so the ``BIST_STATUS`` compare is what catches it.
- 101, ``utx_chan_bist.sv:51``: ``mb_write || mb_read`` inverted in ``bist_access`` of ``u_chan2``'s frame buffer 0, so that buffer gets no BIST access and none of its reads is compared. ``BIST_STATUS`` then lacks bit 26: 0x00420003 instead of 0x04420003.

An extra bench does not count at a release. The design's bench alone catches 26 of 30 of the top's draw over all modules, which is just enough for the release bar of 85%, because ``test=ports,seed=2`` now catches mutant 12. In release 1.1's draw of the partition, mutant 90 was caught by ``test=late+underrun`` and mutant 107 by ``test=unfinished+overflow``, and the extra bench caught nothing that the design's bench missed.

Survivors at the top:

- 6, ``utx_cic5.sv:138``, ``u_chan3``: bit 9 of the constant in ``value < -20'sd8192`` inverted, which moves the lower clipping bound of ``v_i`` to -7680. No input reaches it. The pre-equalizer output is clipped to 12 bits, and the largest sum of ``|h|`` over the taps of one phase of the shaping table is 14048, so the shaping interpolator's output stays within +-3512. Each output phase of the fixed interpolator weights two or three inputs with non-negative coefficients that sum to 25 and then divides by 32, so ``v`` stays within +-2744. Both the bound at -8192 and the mutated one at -7680 lie far outside that range. A copy of the RTL with the mutant passes the twelve runs and both new cases.
- 7, ``utx_spreader.sv:129``, ``u_chan0``: ``held_last_chip`` stuck at 0. A chip is held only when its ``chip_go`` comes one tick after the one before, while that chip still reads. The timing unit gives ``chip_go`` once a chip period, at least two ticks apart, except at an anchor, which restarts the period and sets ``chip_index`` to 0. A held chip is therefore always chip 0 of a frame, and ``held_last_chip`` is 0 with or without the mutant.
- 9, ``utx_spreader.sv:101``, ``u_chan3`` (earlier draws): ``chip_latched[6]`` is cleared in cycles without ``chip_go``, where it should hold. Reading the RTL shows that this changes no output. ``chip_latched`` is read only by ``fold_second``, which runs every cycle. Its result reaches the chips only as ``code_start``, taken when ``lane_first[2]`` is high, four cycles after ``chip_go``. That value was computed from ``chip_latched`` in the cycle right after ``chip_go``, before the held value matters. The prover did not decide it in its minute.
- 30, ``utx_preeq.sv:288`` (``utx_preeq.sv:258`` on release 1.1's RTL), ``u_chan0``: ``ram_en`` is 1 in every cycle out of reset, so the coefficient RAM reads ``ram_addr`` again in idle cycles. ``ram_wr`` stays 0 there, so these are reads of the last address. Nothing uses ``read_word`` in those cycles: each MAC step and each host read takes the word of its own read, at a fixed delay. ``signoff`` sets such reads aside ("reads that no output uses") when its analysis finishes, and here it did not.

Survivors in the partition (chan_route_11's draw):

- 16, ``utx_preeq.sv:345``: ``ram_en`` stuck at 1, the same as 30 at the top.
- 20, ``utx_preeq.sv:298``: ``swap_armed && tb_tick`` stuck at 1 in ``swap_count``, so the count falls by one every cycle instead of every tick. ``swap_now`` still needs ``swap_armed``, ``tb_tick`` and a count of 1. The interface gives ``tb_tick`` every 13 cycles and ``burst_start`` only on a tick (``tb_tick`` and ``sync_tick`` arrive together). The count, armed at 2, is therefore 2 at the first tick and 1 at the second, as without the mutant. The proof does not know that port timing.
- 25, ``chip_settings`` of ``utx_preeq``: bit 0 of a constant inverted in the memory's reset writes, so that one of the two entries of the settings queue is not cleared at reset. Reading the RTL shows that this changes no output; no proof was run. An entry is read only as ``head_*`` in a cycle with ``start``. ``start`` needs ``due`` or ``start_waiting``, and both come only from a due count that an ``x_valid`` loaded; the counts and ``start_waiting`` are cleared at reset, and each ``x_valid`` gives one ``start``, 22 cycles later or after the MAC before it ends. ``chip_write`` and ``settings_read`` are cleared at reset and step once for each ``x_valid`` and each ``start``, so at every ``start`` ``settings_read`` names the entry that the chip's own ``x_valid`` wrote. The value that reset writes is therefore never read.
- 98, ``utx_preeq.sv:322``: ``host_quick_read`` is set on a shadow write that is refused because a commit is pending, so that write's answer carries zero data instead of the last read word. The top takes ``cfg_rdata`` into ``config_read_data`` on every answer. It returns that value on AXI4-Lite only at the end of a read that it forwarded to the channel, so the value is always that read's own answer. No output of the chip shows the difference, and the interface defines no data for a write's answer.
- 106, ``utx_rrc_interp.sv:82``: the inverted condition loads ``rate`` in every cycle except the anchor's tick, so the shaping interpolator follows the configured rate code, delayed by the anchor pipeline, instead of taking it at the anchor. This differs only between a change of ``CH_CFG``'s rate code and the next anchor. ``CH_CFG`` may change only while the channel is idle, so only the tail of the previous burst that is still in the filter could step at the new rate. Since the mutant survives, no case changes the rate code while such a tail remains.

Signal processing
-----------------

This section defines every value of the channel chain exactly. The reference model in ``model/`` computes the same values, and the testbench compares ``dac_data`` with it sample by sample.

Numbers are two's complement. ``>>`` is an arithmetic shift right (rounding toward minus infinity). ``sat_n(x)`` clips x to the range of an n-bit signed number. ``round`` in a table definition rounds half away from zero.

Mapper
~~~~~~

Payload bits are taken from bit 31 down to bit 0 of each word, word after word. The first ``preamble length`` bits of the burst are mapped as QPSK preamble symbols, and the rest with the profile's modulation. The last symbol is completed with zero bits. Each symbol takes its I bits first, then its Q bits, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Modulation
     - I bits
     - Q bits
   * - QPSK, preamble
     - 1
     - 1
   * - 8-QAM
     - 2
     - 1
   * - 16-QAM
     - 2
     - 2
   * - 32-QAM
     - 3
     - 2
   * - 64-QAM
     - 3
     - 3

Each axis is Gray coded. The level for the axis bits, most significant first:

.. list-table::
   :header-rows: 1

   * - Axis bits
     - Levels
   * - 1 (data, QPSK0)
     - 0: +5, 1: -5
   * - 1 (QPSK1 preamble)
     - 0: +7, 1: -7
   * - 2
     - 00: -6, 01: -2, 11: +2, 10: +6
   * - 3
     - 000: -7, 001: -5, 011: -3, 010: -1, 110: +1, 111: +3, 101: +5, 100: +7

A symbol is stored as two 4-bit levels, I in the upper nibble.

Spreader
~~~~~~~~

A frame has K spreading intervals of 128 chips. Symbol position p = 128 x interval + code. The frame buffer word w holds positions 8w to 8w + 7, position 8w + i in bits 8i + 7 to 8i (I in the upper nibble of the byte).

Code 0 is 128 chips of +1. The base sequence b[0..126] comes from the LFSR ``s[n+7] = s[n+6] xor s[n]`` started with ``s[0..6]`` = 1, 0, 0, 0, 0, 0, 0, with chip value +1 for bit 0 and -1 for bit 1. Code c (1 to 127) at chip j is ``b[(j + c - 1) mod 127]`` for j = 0 to 126 and +1 for j = 127.

Codes hop every interval. In the interval whose number is n (``sync_index`` plus its place in the frame, modulo 2^16), the symbol at code position c is spread with code 0 when c is 0, and otherwise with code ``1 + ((c - 1 + n) mod 127)``.

The chip value is the sum over the 128 codes of symbol times code chip, separately for I and Q, an 11-bit number.

Chips of a frame are emitted one per chip period from the ``sync_tick`` that starts the frame, chip 0 of interval 0 first. A chip whose period starts before the next frame's ``sync_tick`` is emitted even when a moved boundary leaves its period one tick long. Its sixteen reads then run into that ``sync_tick``, from the buffer that was on air when they began, and the buffer's clearing waits for them. Chip 0 of the new frame is read right after them, 3 cycles later than usual, and still reaches the pre-equalizer 39 cycles after its ``sync_tick``.

In TDMA the spreader is bypassed. The chip value is the symbol level times 64.

Pre-equalizer
~~~~~~~~~~~~~

Input x[n] is the complex 11-bit chip value, one per chip period. With the 24 coefficients c[t] of the active set (16-bit, 0x4000 unity),

   ``y[n] = sat_12((sum over t = 0..23 of c[t] x[n - t] + 2^13) >> 14)``

computed separately for the real and imaginary part of the complex product. When the pre-equalizer is off, c[mt] is 0x4000 and the other taps are zero, so the delay through the equalizer does not change.

The multiply-accumulate of chip n starts 23 cycles after x[n], or as soon as the one before it leaves it room, and y[n] leaves 68 cycles after x[n] in every case. A multiply-accumulate reads its 24 taps in 24 cycles and leaves the cycle after them free, so starts are at least 25 cycles apart, and a host access that waits takes that free cycle. Two chips one tick (13 cycles) apart, at a moved S-CDMA frame boundary, put the second one's start 12 cycles late. The ones after it catch up by one cycle a chip at the top rate of one chip every 26 cycles. Chips wait with their settings in a two-entry queue, and each enters the 24-entry rotating chip line just before its multiply-accumulate, which reads the line from its oldest chip.

Shaping interpolator
~~~~~~~~~~~~~~~~~~~~

The table h has ``128 x RRC_SPAN`` entries:

   ``h[i] = round(8192 x g((i - 64 x RRC_SPAN) / 128))``

where g is the unit-energy root-raised-cosine with roll-off 0.25 and t in symbols, and at t = 0 and t = +-1 the limit of its formula is used. ``scripts/rrc_table.py`` writes the table into ``rtl/utx_rrc_pkg.sv``.

The interpolator emits 2 samples a tick, indexed by e, counted from the anchor: the ``sync_tick`` of the burst (TDMA) or of the frame (S-CDMA) that last started, with e = 0 on the first sample of that tick. For rate code k and the anchor's fraction ``Of``,

   ``P = (e << (5 - k)) - 128 + (Of << 1 >> k)``

The newest symbol in use is ``j = P >> 7`` (symbol j of the burst entered at e = 4 x 2^k x j), and the phase is ``p = P mod 128``. With ``y_b[j]`` the pre-equalizer output for symbol j of the anchor's burst, and the symbols before the anchor taken from the previous burst's stream as they were, in TDMA only those due at the mapper no later than the anchor,

   ``u[e] = sat_14((sum over m = 0..RRC_SPAN-1 of y_b[j - m] h[p + 128 m] + 2^12) >> 13)``

When no burst is active the symbol stream is zero. The anchor's fraction is that of its burst. An S-CDMA frame is placed on the grid and takes the fraction of one offset, that of the last burst released into it, and a frame that holds no burst keeps the offset of the frame before it, so the chips still in the filter at its anchor go on at their own burst's phase.

Fixed interpolator
~~~~~~~~~~~~~~~~~~

Three comb stages at the input rate, ``d1[e] = u[e] - u[e-1]`` and so on to d3, then three integrators at 102.4 Msps with wrap-around arithmetic on 20 bits. Output sample s = 5e + r (r = 0 to 4) adds d3[e] to the first integrator for r = 0 and zero otherwise.

   ``v[s] = sat_14(I3[s] >> 5)``

Numerically controlled oscillator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst starts on its ``sync_tick`` in TDMA, and in S-CDMA on the ``sync_tick`` at which its frame goes to the spreader. When a burst start finds the channel idle (see :doc:`interface`, requests that meet), the phase accumulator is cleared and the increment ``CARRIER + FREQ_OFFSET`` is latched, both taking effect at the anchor's sample e = 0. The phase then advances by the increment on every output sample. The phase of sample s is ``theta[s]``, and the table index is ``a = theta[31:22]``.

   ``T[i] = round(16383 x sin(2 pi (i + 0.5) / 1024))`` for i = 0 to 255

``sin(a)`` is T[a mod 256] in the first quadrant, ``T[255 - (a mod 256)]`` in the second, and their negatives in the third and fourth. ``cos(a) = sin(a + 256)``.

   ``r = (v_I cos - v_Q sin + 2^13) >> 14``

   ``smp = sat_14((r x GAIN + 2^10) >> 11)``

Summer
~~~~~~

   ``dac = sat_12((smp_0 + smp_1 + smp_2 + smp_3) >> 2)``

Latency
~~~~~~~

Global sample ``10 x T + q`` is the sample of phase q of tick T. Phase q of tick T is the cycle in which ``tb_tick`` of tick T plus q reaches the partition ports, 10 cycles after the top's own phase counter passes it. A channel presents global sample ``10 x T + q`` on ``smp_data`` 9 cycles after phase q of tick T, with ``smp_valid``, so ``smp_valid`` is ``tb_sample`` delayed by 9 cycles at the ports. The top writes it into the DAC FIFO 5 cycles later.

For a burst anchored at tick R, interpolator sample e belongs to global sample ``10 x (R + L0) + 5e + r``, L0 = 10. With zero fraction and main tap, the peak of the first symbol comes ``(RRC_SPAN/2 + 1 + mt)`` symbol periods plus the fixed interpolator's group delay of 6 samples after global sample ``10 x (R + L0)``. The release lead accounts for all of it except those 6 samples. The FIFO to ``dac_data`` adds 6.9 to 12.1 ``dac_clk`` cycles, depending on the phase of the two clocks when the read side starts and on the sample's phase in the tick.

Inside the channel, chip or symbol j of the anchor reaches the pre-equalizer input ``39 + 26 x 2^k x j`` cycles after the partition's input register takes ``sync_tick``.
