Design review
=============

The plan was read against the requirements for faults in normal operation, at limits, in error cases and across mode changes, and its budgets were recomputed. Each row gives a failing case, its severity, the fix that the plan now carries or the reason why there is none, and the testbench run or flow run that covers it. Bench runs are named by their ``+test`` plusarg. Rows S1 to S5 come from a second reading of the plan after the first fixes. Rows P1 to P7 come from a review of the first full pass, top run 7 and partition run 6, before release 1.0. Rows Q1 to Q6 come from a review of release 1.0 and its RTL, rows Q7 to Q9 from a review of release 1.1's RTL, and row Q10 from the bench case written for Q9. P5, Q5 and Q6 are open, and their rows give the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The integer part of the ranging timing offset was applied nowhere. A channel ranged at 2048.25 ticks transmits on other modems' minislots.
     - blocking
     - Per-channel offset in 1/32 tick. The scheduler releases earlier by the integer part, and the shaping interpolator advances by the fraction from a built-in delay of one symbol.
     - ``ranging``: offsets 0, 1, 2048 and 2048.25 ticks. Faults ``integer_offset_ignored`` (``utx_top``) and ``fraction_not_applied`` (``utx_chan``) plant it.
   * - R2
     - The phase of the divided AXI4-Lite clock after ``rst_n`` depends on the release cycle, so an outside master on its own core/2 clock used the wrong edge after about half of resets.
     - blocking
     - Registered output ``axil_phase``. The master gates the core clock with it.
     - ``ports``: master driven from ``axil_phase``, reset released at random offsets. STA of ``axil_phase`` in ``func``. Fault ``axil_phase_late`` (``utx_top``) plants it.
   * - R3
     - ``tready`` from the addressed queue's full flag was a combinational path from ``tdest`` to ``tready``, 0.213 ns short before any gate.
     - blocking
     - Two-entry skid buffer. ``tready`` and ``s_axis_space`` are registers.
     - ``ports``: a beat for a full queue after a beat for another. STA finds no path from ``s_axis_tdest`` to ``s_axis_tready``. Fault ``tready_from_queue_full`` (``utx_top``) plants it.
   * - R4
     - A beat offered to a full queue froze the shared stream for milliseconds while the other channels ran dry.
     - serious
     - ``s_axis_space[3:0]`` tells the MAC which queues can take 16 words. Packets may interleave by ``tdest``. Underrun is judged against the symbol deadline.
     - ``workload`` and ``ports`` (interleaved packets, ``s_axis_space`` with 11 words free). Fault ``space_from_full_flag`` (``utx_top``) plants it.
   * - R5
     - A grant that reached the queue head after its release time was sent late or never, because the late test ran only on arrival.
     - serious
     - The late test runs on every tick while a burst waits at the head. S-CDMA bursts are released during the frame before their air frame.
     - ``late``, and ``ports`` for a burst whose release time passes while it waits. Faults ``late_burst_sent`` and ``late_test_once`` (``utx_top``) plant it.
   * - R6
     - One S-CDMA lead could not fit frames from 3,328 to 212,992 cycles.
     - serious
     - S-CDMA lead per channel, its frame length plus the channel's lead.
     - ``frames``: K = 16, 4 and 1. Fault ``one_scdma_lead`` (``utx_top``) plants it.
   * - R7
     - An S-CDMA frame unfinished at the swap spilled into the next frame, and unwritten symbols were stale.
     - serious
     - The mapper clears the frame's words first. At the swap an unfinished burst ends, its remaining words are drained, and ``STATUS.frame`` is set.
     - ``unfinished``, and ``frames`` for the cleared words. Faults ``burst_not_cut_at_swap`` and ``frame_not_cleared`` (``utx_chan``) plant it.
   * - R8
     - The queue kept no ``tlast``, so a packet of the wrong length shifted every later header.
     - serious
     - The ingress counts beats against the length. Short packets are padded, long ones cut, runts discarded, each counted.
     - ``framing``. Fault ``short_packet_not_padded`` (``utx_top``) plants it.
   * - R9
     - The top grid ran TopMetal2 north to south, against the kit's horizontal TopMetal2, and could not meet the partitions' TopMetal1 pins.
     - serious
     - TopMetal2 east to west over the die, dropping onto every TopMetal1 strap, with edge bars for the six taps a rail.
     - Top flow: ``check_power_grid``, sign-off ``grid`` and ``ir``
   * - R10
     - Two 784 um macros stacked across an 810 um partition left about 62 tracks for 120 north-to-south signals.
     - serious
     - Only the coefficient RAM spans the width, at the north edge. The frame buffers stand in columns on the west and east edges.
     - Partition flow: global route overflow and the congestion picture
   * - R11
     - SRAM data and mask hold at the slow corner is 1.04 ns, so one delay cell an input misses by 0.27 ns.
     - minor
     - Two delay cells a data input, mask pins tied high where whole words are written, a soft blockage beside the pins for the delay cells.
     - Partition and top flow: hold at slow in ``func`` and ``bist`` after the tree, delay cells counted a macro
   * - R12
     - Tuning ``RRC_SPAN`` to 18,000 cells at synthesis lands about 10% over once placement adds cells.
     - minor
     - Size against the placed count. Partition outline about 880 x 1320 um.
     - First placed partition run: cell count against 18,000
   * - R13
     - A shadow coefficient write during a pending commit could activate a mixed set.
     - minor
     - Superseded by S3: the write is refused, so the set cannot mix.
     - ``commit``. Fault ``shadow_write_during_commit`` (``utx_chan``) plants it.
   * - S1
     - One lead for all channels is wrong, because the filter delay grows with the symbol period. A 0.16 Msym/s burst left 310 ticks late.
     - serious
     - Lead per channel, ``L0 + (RRC_SPAN/2 + 1 + mt) x 2^(k+1)`` ticks, used for release and the late check.
     - ``rates``: k = 0, 2 and 5 on different channels. Fault ``one_lead_for_all_rates`` (``utx_top``) plants it.
   * - S2
     - The channel had no input that gave the S-CDMA frame boundary or the interval number, so an idle channel timed its frame from the first burst word and could not hop codes in step with other modems.
     - serious
     - Partition ports ``sync_tick`` and ``sync_index[15:0]`` from the scheduler, with the ranging offset and the lead applied. They drive the swap and the code hopping.
     - ``frames`` and ``late``: a burst reaching the head after its frame boundary. Fault ``codes_not_hopped`` (``utx_chan``) plants it.
   * - S3
     - A shadow write after a commit on an idle channel waited for a burst that might never come, and held the register bus.
     - serious
     - A shadow write during a pending commit is acknowledged at once, ignored and flagged (``STATUS.refused``). A commit on an idle channel swaps at once.
     - ``commit``
   * - S4
     - Padding a short packet held the shared skid buffer while the MAC offered the same queue's next packet, so all four channels stalled.
     - serious
     - ``s_axis_space[d]`` is low from ``tlast`` until the padding ends, and the MAC waits two cycles after ``tlast`` before it offers that queue another beat.
     - ``ports``: a packet 490 words short with the queue nearly full, and one 190 words short in an empty queue. Fault ``space_during_padding`` (``utx_top``) plants it.
   * - S5
     - The integer and fractional parts of a ranging update took effect on different bursts, an error of 0.8 tick for a change of 0.2.
     - serious
     - The scheduler latches the whole offset at release and sends the fraction in the burst descriptor.
     - ``ranging``: offsets with a fraction set before traffic, then channel 3 moved from 2048.25 to 1.5 ticks while a burst is on air. That burst keeps 2048.25, the next one is released 1 tick earlier than with no offset and carries a fraction of 0.5, and both match the model sample for sample. Fault ``tdma_fraction_from_descriptor`` (``utx_chan``) plants it.
   * - P1
     - The partition filled 47.7% of its core less SRAMs and hard halos against the specification's 52% (chan_route_6), so each of the four copies took about 9% more area than it needed.
     - serious
     - The partition was refit from chan_route_6's routed cell area, from 954.72 x 1432.62 um to 922.56 x 1383.48 um, and the top's outline followed. The die-area goals of both levels stand in the limits.
     - chan_route_8 reads 52.7% by ``scripts/check_floorplan.py --utilization``. Release 1.0's sign-off passed both die-area goals, with the partition at 1,276,343 um2 and the top at 7,297,422 um2.
   * - P2
     - Top run 7 read a static IR drop of 1.59% on ``VDD`` against the top's share of 1.0%, worst in the middle of ``u_chan0``. Over the partition row the only north-to-south conductors were the partitions' 2.2 um TopMetal1 straps.
     - serious
     - The partition's TopMetal1 straps were widened to 8 um, a pair about every 96 um, and run to the partition's die edges. With that change alone, run 7's layout read 0.83%.
     - Release 1.0's top sign-off ``ir`` read 0.265% on ``VDD`` and 0.247% on ``VSS``. ``scripts/checks/ir_split.py`` read 0.423% for both levels together against 1.6%.
   * - P3
     - Flat skew over every register was not measured on top run 7, and the top's own registers alone spread over 0.62 ns (3.50 to 4.12 ns at slow).
     - serious
     - The top's tree is balanced to the partitions' register arrival, their clock pin plus the partition view's maximum of 1.457 ns, within a window from 0.1 ns before to 0.15 ns after it. ``scripts/checks/clock_tree.py`` measures insertion and skew flat over both levels.
     - ``scripts/checks/clock_tree.py`` on release 1.0 read an insertion delay of 4.295 ns and a skew of 0.508 ns over 18,001 clock pins at slow.
   * - P4
     - After top run 7's ECO, 14 clock pins behind one clock gate read up to 297 ps of slew at typical against 150 ps.
     - serious
     - A clock gate that drives registers directly gets a buffer beside it, and a leaf net with a load more than 150 um from its driver puts its loads behind buffers at the centres of their groups. From ECO round 3 on, the clock step repairs every clock net with a load over 0.18 ns at slow.
     - Release 1.0's top sign-off passed ``clocks`` (30 of 30). ``scripts/checks/clock_tree.py`` found no tree pin over 150 ps at typical, with the worst at 138 ps.
   * - P5
     - Hold at fast was +0.013 ns in the partition (chan_route_6) and -0.005 ns at one endpoint of the top after top run 7's ECO reroute. Margins this thin can be lost to a reroute or to flat timing.
     - minor
     - Not fixed. The partition's hold margin was raised from 0.1 to 0.15 ns and the top's ECO repairs hold at the fast corner alone, yet release 1.0 still closed with thin margins. The partition's worst path is carried on as Q5.
     - Release 1.0's sign-off and ``scripts/checks/flat_timing.py`` read hold at fast of +0.008 ns in the partition, +0.013 ns flat and +0.021 ns at the top in ``shift``. Open.
   * - P6
     - Top run 7 had its north TopMetal2 bar and taps about 95 um inside the north edge of the die.
     - minor
     - From top run 8 on, the north pair of bars runs along the core's north edge, 24.8 um and 40.8 um from the die edge, against 21.3 um and 37.3 um for the south pair. The taps sit on the bars.
     - Release 1.0's top sign-off passed ``grid`` and ``ir`` on this grid. The bar positions are given in the plan (section Power grid) and the tap centres in the integration notes (section Power). No run record measures the taps' distance from the edge.
   * - P7
     - Two mutants in the BIST compare survived, because the design's bench runs the memory BIST only on good SRAMs.
     - minor
     - An extra bench runs ``utx_tb`` with SRAM models that force read bit 5 to 1 in the SRAMs that ``+stuck_srams`` names (test ``bist_stuck``). ``bist_fail`` must rise, and ``BIST_STATUS`` must name those SRAMs and no others.
     - In strobe_mutants only ``test=bist_stuck,stuck_srams=0442`` catches mutants 19 and 101 of the top's draw, both in ``utx_chan_bist`` (plan, section Mutants). ``scripts/checks/mbist_netlist.py`` on release 1.0's final netlists caught stuck bits in a queue, a frame buffer and a coefficient RAM.
   * - Q1
     - Judgement c reads the integer part of ``TIMING_OFFSET`` in phase c of the tick (the S-CDMA grid copy one cycle earlier), and the release takes the fraction in phase 8. A write that landed between them released the burst on the old integer part with the new fraction, or, where the new integer part released it in that tick, dropped it as late at the next judgement. Ranging software writes offsets while bursts flow and cannot see the tick phase.
     - serious
     - The register block takes a ``TIMING_OFFSET`` write only at the end of phase 9 or 10, after the tick's judgements, so every judgement reads one whole offset. The window is a register beside the register block, and the write's response can come up to 12 core cycles later. Release 1.1 made the fix in metal only, on spare cells (``runs/eco_offset.rst``). It is now part of ``rtl/``, which the next layout is built from (``runs/top_route_10.rst``).
     - ``offset`` in the run ``ranging+offset`` (26 writes on each of channels 3 and 0, one cycle later against the release tick in each step, each moving ``Oi`` by one tick and changing ``Of``) and the assertion in ``utx_timestamp_checks``. Both fail on release 1.0's RTL (``runs/offset_case.rst``).
   * - Q2
     - Surviving mutants named cases that the bench lacked: a TDMA underrun followed by another burst on the channel (mutant 90 of the partition's draw), an S-CDMA burst past position K x 128 with another burst of the frame behind it (mutant 107), a write with strobes 1110 (mutant 12 of the top's draw), and CIC saturation just above negative full scale (mutant 6). A design bug at those places would have survived as well.
     - serious
     - The cases ``underrun`` and ``overflow`` on channel 0 run after ``late`` and ``unfinished`` in the runs ``late+underrun`` and ``unfinished+overflow``. ``ports`` writes each pattern with one strobe low. The draw and the design are unchanged. Mutant 6 has no case, because no input reaches it. The fixed interpolator's output stays within +-2744, far inside both the bound at -8192 and the mutated one at -7680.
     - strobe_mutants caught 27 of 30 and 20 of 20 at the top, and 26 of 30 and 19 of 20 by the design's bench alone. strobe_mutants_chan caught 28 of 30 and 18 of 20 (``runs/mutant_cases.rst``, plan section Mutants).
   * - Q3
     - Release 1.0's top Liberty had no arc on any of the 106 ``s_axil_*`` ports, because ``axil_clk`` is generated inside the block and has no port. An integrator could not time the configuration port from the model.
     - minor
     - The top's models are written from a ``views`` mode without ``axil_clk``, so the AXI4-Lite arcs are related to ``clk``. The integrator adds multicycle paths of 2 for setup and 1 for hold, as ``doc/handoff_views.rst`` (section AXI4-Lite arcs) gives them.
     - ``make handoff`` at b9878b6 on release 1.0's layouts, with ``scripts/handoff/check_arcs.py`` on each model, found 98 ports with arcs on ``clk`` and the 8 unconnected or tied ones without. The model's AXI4-Lite slacks were within 0.035 ns at slow of the netlist's without OCV (``runs/handoff_axil_arcs.rst``).
   * - Q4
     - Release 1.0 was built in a kept build folder, and ``runs/signoff.csv`` holds top_route_9_eco6's figures. A stage whose output no longer follows from its inputs would pass unseen.
     - minor
     - ``make release`` runs a recording run (``--record``) beside each level's release run, so that ``runs/signoff.csv`` is renewed from the release's own build. Partly open: release 1.1's sign-off ran in a build folder that held release 1.0's partition and top, and the rebuild from an empty folder was compared with it stage by stage.
     - Release 1.1 (``runs/release_1_1.rst``): ``runs/signoff.csv`` written by the release build's recording runs. In a fresh clone the partition, the top's base and the ECO rounds rebuilt from empty were compared with release 1.0's files (``scripts/check_base.py``) as far as the session allowed.
   * - Q5
     - The partition's hold at fast is +0.008 ns, on frame buffer 0's byte-mask input ``A_BM[50]``, which the flow's hold repair did not reach in chan_route_8 for a cause not found. The flow's fast corner reads the SRAM view at -55 C, and which SRAM view sign-off reads at fast was not checked, so the two can disagree on that pin.
     - minor
     - Not fixed. Release 1.1 was a metal-only change, which left the partition as release 1.0 built it. The partition was rebuilt for the RTL fixes of rows Q7 and Q8 (chan_route_9) and of row Q10 (chan_route_10), with the flow settings unchanged. Its worst hold at fast is +0.065 ns in chan_route_10, now on frame buffer 1's data input ``A_DIN[2]``. The flow's fast SRAM view is still to be aligned with sign-off's.
     - Partition sign-off hold at fast, +0.008 ns in release 1.0, +0.055 ns in chan_route_9 and +0.065 ns in chan_route_10 (``runs/chan_route_10.rst``). Open.
   * - Q6
     - The top closes only after six scripted ECO rounds, each mending what the one before left, because the base flow's tree does not route round the queue SRAMs. A derivative outline would need new rounds by hand.
     - minor
     - Partly fixed. With the 140 um queue strip (top_route_11), sign-off's slack, electrical and clocks checks passed after the first round, but the project's clock-tree check failed on rounds 1 and 2 (50 pins of the tree's own buffers and pads over 150 ps at the typical corner) and passed after round 3's clock step. ``make top`` therefore ends after three rounds (top_route_12, and top_route_13 on the RTL with the fix of row Q10). On top_route_15 and top_route_16, on the current RTL, sign-off passed after round 3, but the clock-tree check failed (skew 0.824 and 0.871 ns, 15 pins over 150 ps at typical, the worst on repeaters of round 3's clock step, which added 34 where top_route_13's added 7) and so did flat hold from ``scan_in[9]`` in ``shift``. ``make top`` now runs a fourth round (variant ``eco7``) that repeats the clock step with a trunk repeater for earlier repeaters, balances the top's sinks into a window centred on the partitions' registers and repairs hold from the scan inputs in ``shift`` (``doc/plan.rst``, section Clock tree). Folding the clock step into the base flow is still to be done.
     - ``runs/top_route_11.rst``, ``runs/top_route_12.rst``, ``runs/top_route_15.rst`` and ``runs/top_route_17.rst``: sign-off's timing checks on each round, and ``scripts/checks/clock_tree.py`` and ``flat_timing.py``. A top flow that passes every check with at most one ECO round. Open.
   * - Q7
     - An S-CDMA anchor cleared the frame's timing fraction, so a frame with no burst reached its anchor with fraction 0. The last ``RRC_SPAN/2 + 1 + mt`` chips of the frame before it, still in the pre-equalizer and the shaping interpolator, then went out up to 31/32 tick from their ranged time, at the end of every grant whose fraction is not 0.
     - serious
     - The mapper keeps the fraction of the last burst released into a frame until the next one, and only reset clears it. A frame without a burst keeps the fraction of the frame before it, in the RTL, the reference model and the plan (section Shaping interpolator).
     - ``fraction``, in the run ``resets+fraction+grid+boundary``: one burst at ``Oi`` 5 and ``Of`` 24/32 with nothing after it on channel 0, and a frame with bursts at two fractions on channel 1. The RTL before the fix gave 644 mismatches from the empty frame's anchor on.
   * - Q8
     - ``dac_data`` was reset by ``dac_rst_n`` alone, while ``rst_n`` cleared the FIFO read pointer and flags that drive it asynchronously. A ``dac_clk`` edge inside that clear could send one sample of any value up to full scale, or a metastable one, to the DAC. In the same way ``dac_rst_n`` cleared the FIFO's overflow and underflow pulses asynchronously while ``IRQ_STATUS`` samples them under ``rst_n``.
     - serious
     - ``dac_data`` takes the FIFO read side's reset, so either reset clears it at once. ``dac_rst_n`` reaches the FIFO's write side through a two-flop synchronizer on ``clk`` without reset (``utx_sync2``), so that the pulses are cleared on a clock edge and their paths into ``IRQ_STATUS`` are timed.
     - Both ``resets`` runs: at every fall of ``rst_n``, ``dac_data`` must read zero before the next ``dac_clk`` edge (13 falls in a burst each). The RTL before the fix failed 13 times in each. No run shows the write side's change, which a zero-delay simulation cannot tell apart. Sign-off's ``crossings`` and ``timing`` judge its structure and paths.
   * - Q9
     - An S-CDMA frame took its grid from ``Oi`` and its fraction from ``Of`` of ``TIMING_OFFSET`` at different moments. The grid followed the register except from a release until that burst's frame started, while the fraction came from the last burst released into the frame. A write that moved ``Oi`` after the last release moved the grid under chips that kept their fraction, and two bursts of one frame released on either side of such a write were placed with the first one's ``Oi`` and the second one's ``Of``. Chips went out up to one tick from any offset that was written.
     - serious
     - Each S-CDMA release loads the grid with its own ``Oi``, so every frame is placed with the whole offset of the channel's last release, and a frame without a burst keeps the offset of the frame before it. The grid follows the register only until the first S-CDMA release after reset or after a switch to S-CDMA. A burst is released only inside its fill frame on the grid in use as well as on the register's offset, so that a release never skips or repeats a frame boundary. The interface (section Timebase and release), the plan (section Shaping interpolator) and the reference model give the same rule.
     - ``grid``, in the run ``resets+fraction+grid+boundary``: on channel 2 one burst at ``Oi`` 10 and ``Of`` 27/32, then a write of 11 x 32 + 2 while its frame is on air and no burst after it. On channel 3 two bursts of one frame released on either side of a write from 10 x 32 + 24 to 11 x 32 + 1. On channels 1 and 0 ``Oi`` moves up and down under bursts queued early and late (``doc/interface.rst``, requests that meet). The RTL before the fix gave 14,925 mismatches in this case, and the first form of the fix, without the grid window, 5,253, with frames merged on channel 1 and a frame sent twice on channel 0.
   * - Q10
     - A release that moved an S-CDMA frame boundary so that a chip period started in the tick before the new ``sync_tick`` lost that chip. The timing unit gave chip 0 of the new frame 13 cycles after it, the spreader restarted its sixteen reads on chip 0 at read 12 of the earlier chip, and the pre-equalizer's capture register and start count kept only the later of two chips. In a shortened frame the last data chip was lost, so the despreading of the frame's last interval failed at every code. A ranging update that moves ``Oi`` by one tick during a grant does this.
     - serious
     - The spreader holds a chip that starts while the earlier one still reads, and hands it on at its own time. The earlier chip keeps reading the buffer that was on air when it began, and the buffer's clearing waits for it. The pre-equalizer queues each chip with its settings two deep, puts it into its 24-entry chip line just before its multiply-accumulate, starts the multiply-accumulates 25 cycles apart until the late one has caught up, and hands every output on 68 cycles after its chip. The interface (section Timebase and release) and the plan (sections Spreader and Pre-equalizer) state the rule.
     - ``boundary``, in the run ``resets+fraction+grid+boundary``: at rate code 0 a frame lengthened by one tick on channel 0 and a full frame shortened by one tick on channel 1, whose pre-equalizer is on and whose 24 active coefficients are read while its multiply-accumulates catch up, and at rate code 1 a frame lengthened by one tick on channel 3 and a full frame shortened by three ticks on channel 2. The RTL before the fix gave 1,147 mismatches in this case: 203 on channel 0, 306 on channel 1, 310 on channel 2 and 328 on channel 3, each after its moved boundary.
