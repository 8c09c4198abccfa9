Giulianova-UTX interface
========================

Giulianova-UTX takes upstream bursts from the MAC on AXI4-Stream, holds them in four burst queues, releases each one on its granted minislot, modulates it on one of four channels and hands the saturated sum of the channels to the DAC at 102.4 Msps. This page gives everything that is seen at the ports and in the registers. You can verify the block from it together with the arithmetic in :doc:`plan`.

All times are in core clock cycles (7.512 ns) unless a unit is given. A tick is 13 cycles (10.24 MHz). The timestamp counts ticks.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 133.12 MHz
   * - ``rst_n``
     - in
     - async
     - Core and AXI4-Lite reset, active low
   * - ``dac_clk``
     - in
     -
     - DAC clock, 102.4 MHz, asynchronous to ``clk``
   * - ``dac_rst_n``
     - in
     - async
     - DAC-domain reset, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - core
     - Burst words
   * - ``s_axis_tkeep[3:0]``
     - in
     - core
     - Byte enables. A byte whose bit is 0 is stored as zero.
   * - ``s_axis_tdest[1:0]``
     - in
     - core
     - Channel queue of the beat
   * - ``s_axis_tlast``
     - in
     - core
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - core
     - Beat offered
   * - ``s_axis_tready``
     - out
     - core
     - Register. Beat taken when ``tvalid`` and ``tready`` are both high.
   * - ``s_axis_space[3:0]``
     - out
     - core
     - Register. Bit d is high while queue d can take 16 more words.
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in/in/out
     - axil
     - Write address channel
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in/in/in/out
     - axil
     - Write data channel. Only writes with all four strobes set change a register. Others are answered with OKAY and change nothing.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out/out/in
     - axil
     - Write response, always OKAY
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in/in/out
     - axil
     - Read address channel
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out/out/out/in
     - axil
     - Read data channel, always OKAY. Unmapped addresses read as zero.
   * - ``axil_phase``
     - out
     - core
     - Register. High in the core cycle that ends with a rising edge of ``axil_clk``.
   * - ``dac_data[11:0]``
     - out
     - dac
     - Register. Two's complement sample.
   * - ``irq``
     - out
     - core
     - Register. High while any ``IRQ_STATUS`` bit whose ``IRQ_ENABLE`` bit is set is high.
   * - ``test_mode``
     - in
     - static
     - Opens every clock gate, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - core
     - Scan shift enable
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in/out
     - core, dac
     - Scan chains. Chains 0 to 7 run through the channels (two each, channel c on 2c and 2c+1), 8 and 9 through the top on ``clk``, 10 through the top on ``dac_clk``. The RTL ties ``scan_out`` low.
   * - ``bist_mode``
     - in
     - static
     - Memory BIST. The controller starts on its rising edge.
   * - ``bist_done``, ``bist_fail``
     - out
     - core
     - Registers. Held until ``bist_mode`` falls.

AXI4-Lite has no ``awprot`` or ``arprot`` port, because the block does not distinguish access types.

The AXI4-Lite clock
~~~~~~~~~~~~~~~~~~~

``axil_clk`` is ``clk`` gated on every other cycle inside the block, so it is synchronous and 15.024 ns long. You must clock the AXI4-Lite master from ``clk`` gated by ``axil_phase``. Because ``axil_phase`` comes from the same register that enables the internal gate, the master and the slave use the same edges after every reset.

Burst input
-----------

Each burst is one AXI4-Stream packet on one ``tdest``. Packets for different queues may interleave beat by beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 31:0
     - ``start``: timestamp of the first symbol (TDMA) or of the first tick of the air frame (S-CDMA)
   * - 1
     - 10:0
     - ``length``: payload words that follow (0 to 2047)
   * - 1
     - 14:12
     - ``profile``: burst profile index
   * - 1
     - 26:16
     - ``first_symbol``: S-CDMA position of the first symbol in the frame (interval x 128 + code). Zero for TDMA.
   * - 1
     - 31:27, 15, 11
     - reserved, must be zero
   * - 2 ..
     - 31:0
     - payload, used from bit 31 down to bit 0

The ingress counts beats against ``length``:

.. list-table::
   :header-rows: 1

   * - Packet
     - Outcome
   * - ``tlast`` on beat 0
     - Discarded. Nothing reaches the queue. ``runt`` count and ``IRQ_STATUS.framing[d]``.
   * - ``tlast`` before beat 2 + ``length`` - 1
     - Payload padded with zero words up to ``length``. ``short`` count and ``framing[d]``.
   * - no ``tlast`` on beat 2 + ``length`` - 1
     - Beats after it are discarded up to and including ``tlast``. ``long`` count and ``framing[d]``.

A queue holds 256 words, header words included. ``s_axis_space[d]`` is high when queue d has at least 16 free words and no padding is in progress for it. It is low from the cycle after a ``tlast`` for queue d is taken until any padding for that packet has ended. The MAC offers a beat for queue d only while it sees ``s_axis_space[d]`` high, and offers none for queue d in the two cycles after a ``tlast`` beat for queue d was taken. A MAC that breaks this rule can stall the stream (``tready`` low) until queue d has room. It never loses data.

``s_axis_tready`` falls only when the two-entry skid buffer is full. It is low while ``rst_n`` or its synchronized release is active.

Timebase and release
--------------------

The top counts a 13-cycle phase. ``tb_tick`` is high on phase 0 and ``tb_sample`` on phases 0 to 9. The 32-bit timestamp ``TS`` increments on each tick and wraps. After reset ``TS`` is 0, and the phase counter starts at 0 in the first cycle after the core reset is released internally, so that cycle is the first tick. A write to ``TIMESTAMP`` loads the value at the next tick. At the channel ports, ``tb_tick``, ``sync_tick`` and ``sync_index`` arrive together, so the tick that carries ``sync_tick`` is the release tick R or the frame's first tick.

Each channel c has a configuration ``CH_CFG`` (mode, symbol rate code k, frame size code, main tap ``mt``, pre-equalizer enable) and a ranging timing offset ``TIMING_OFFSET`` in 1/32 tick, whose integer part is ``Oi`` ticks and fraction ``Of`` (5 bits).

The symbol (or chip) period is 2^(k+1) ticks, k = 0 to 5 for 5.12 to 0.16 Msym/s. The lead of channel c is

   ``lead = L0 + (RRC_SPAN/2 + 1 + mt) x 2^(k+1)`` ticks, with ``L0`` = 10.

The head burst of queue c is judged in every tick that begins with its two header words read. A dropped burst's words are read out first, at up to one a cycle, so the burst behind it is judged from the second tick after the drop at the earliest.

.. list-table::
   :header-rows: 1

   * - Mode
     - Release time R
     - Released when
     - Dropped when
   * - TDMA
     - ``start - lead - Oi``
     - ``TS == R``
     - ``TS - R`` (mod 2^32) lies in 1 to 2^31 - 1
   * - S-CDMA
     - ``start - FL - lead - Oi``
     - ``TS - R`` (mod 2^32) lies in 0 to FL - 1, with R from the register's ``Oi`` and with R from the frame grid's, and ``start`` is a multiple of FL
     - ``TS - R`` lies in FL to 2^31 - 1, or ``start`` is not a multiple of FL

FL is the S-CDMA frame length, ``K x 128 x 2^(k+1)`` ticks with K = 2^(frame size code), K = 1 to 16. The frame grid's ``Oi`` differs from the register's only after a write that moved it (see below). A burst that the register's ``Oi`` releases outside its fill frame on the grid then waits, and is dropped when the register's ``Oi`` makes it late. A dropped burst's words are read out of the queue and thrown away. The late count of the channel increments and ``IRQ_STATUS.late[c]`` is set.

Channel timing offset and configuration are latched for each burst at its release. The fraction ``Of`` travels with the burst (descriptor bits 31:27), so the integer and the fraction of one offset act on the same burst. An S-CDMA channel places each frame, its grid and its fraction together, with the whole offset of its last S-CDMA release. A frame whose bursts were released with different offsets therefore takes the last one's, and a frame that holds no burst keeps the offset of the frame before it, so the last chips of a grant leave the interpolator at their own burst's offset. Until the channel's first S-CDMA release after reset or after a switch to S-CDMA, the grid follows ``Oi`` in the register. A release whose ``Oi`` differs from the grid's moves the next frame boundary by the difference, so the frame then filling is that much shorter or longer. A chip whose period starts before the new boundary is sent whole, even where the move leaves its period one tick long. When the next frame holds a burst with another fraction, the chips of the frame before it that are still in the interpolator go on at the new fraction, and the same holds for back-to-back TDMA bursts.

A ``TIMING_OFFSET`` write acts whole, in whatever cycle of the tick it arrives. The register block takes it only at the end of phase 9 or 10 of a tick, after every judgement of that tick has read its offset, so the new value is first read, integer and fraction together, by the channel's judgement in the next tick. A write whose address and data are both held by the end of phase 8 is taken in that tick if no other transfer is then in service, up to its response handshake. Otherwise it waits for the first window after that. Its response, and any transfer behind it, can therefore come up to 12 core cycles later than for another top register. Writes to the other registers are not held.

Partition ports
---------------

All partition ports are on ``clk`` and registered on both sides, except ``clk`` itself.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock. Synchronous reset, active low.
   * - ``tb_tick``, ``tb_sample``
     - in
     - Timebase strobes
   * - ``sync_tick``
     - in
     - TDMA: high for one cycle on the release tick of a burst. S-CDMA: high on the first tick of every frame of the channel's frame grid.
   * - ``sync_index[15:0]``
     - in
     - With ``sync_tick`` in S-CDMA: the number of the frame's first spreading interval, ``floor((TS + Oi + lead) / (128 x 2^(k+1))) mod 2^16``, with the frame's ``Oi``. In TDMA: ``Of`` of the burst in bits 4:0, the rest zero, because the descriptor comes after the anchor.
   * - ``bi_data[31:0]``, ``bi_first``, ``bi_last``, ``bi_valid``, ``bi_ready``
     - in/in/in/in/out
     - Burst words, valid/ready. ``bi_first`` marks the descriptor, ``bi_last`` the last word of the burst.
   * - ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``, ``cfg_wr``, ``cfg_rd``
     - in
     - Register request, one cycle
   * - ``cfg_rdata[31:0]``, ``cfg_ack``
     - out
     - Answer, one cycle
   * - ``smp_data[13:0]``, ``smp_valid``
     - out
     - Output sample, on 10 cycles of every 13
   * - ``st_irq``
     - out
     - OR of the channel's ``STATUS`` bits
   * - ``mb_en``, ``mb_sel[1:0]``, ``mb_addr[7:0]``, ``mb_wr``, ``mb_rd``, ``mb_bg``
     - in
     - Memory BIST access. ``mb_sel``: 0 frame buffer 0, 1 frame buffer 1, 2 coefficient RAM.
   * - ``mb_fail[2:0]``
     - out
     - Sticky compare failure for each SRAM, cleared while ``mb_en`` is low
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/in/in/out
     - Test. ``scan_out`` is tied low in the RTL.

Burst words on ``bi_``
~~~~~~~~~~~~~~~~~~~~~~

A burst is the descriptor and then ``length`` payload words. The descriptor is header beat 1 with ``Of`` in bits 31:27. ``bi_last`` is on the last payload word, or on the descriptor when ``length`` is 0. For TDMA the first ``bi_`` word follows ``sync_tick`` within 4 cycles. For S-CDMA the scheduler sends a burst at any time during the frame that precedes its air frame.

The channel takes words ahead of need into a small buffer, so it can hold ``bi_ready`` low.

Configuration bus
~~~~~~~~~~~~~~~~~

A request is one cycle of ``cfg_wr`` or ``cfg_rd`` with ``cfg_addr`` and ``cfg_wdata``. The channel answers with one cycle of ``cfg_ack``, with ``cfg_rdata`` for a read, at least one and at most 64 cycles later. Only one request is outstanding per channel.

Memory BIST bus
~~~~~~~~~~~~~~~

While ``mb_en`` is high the three SRAMs are on their BIST ports. A write (``mb_wr``) stores all ``mb_bg`` at ``mb_addr`` of SRAM ``mb_sel``. A read (``mb_rd``) compares the word with all ``mb_bg`` and sets ``mb_fail[mb_sel]`` on a mismatch, five cycles after the request at the ports. The controller holds ``mb_wr`` and ``mb_rd`` low for two cycles before and after each change of ``mb_en``.

Channel behaviour
-----------------

A channel sends zero when it has no burst. In TDMA the symbol clock starts on ``sync_tick``: symbol j of the burst is due at the mapper's output ``26 + j x 26 x 2^k`` cycles after it. A new ``sync_tick`` ends the symbol clock of the previous burst, and only the symbols of that burst that are due no later than the new ``sync_tick`` are sent. A symbol that is not ready when it is due is sent as zero, together with every later symbol of that burst, the burst's remaining words are drained, and ``STATUS.underrun`` is set. A TDMA burst of length 0 sends nothing. Its ``sync_tick`` swaps a pending commit, and the NCO and the idle time stay as they were.

In S-CDMA the buffers swap on every ``sync_tick``. The mapper clears the first K x 16 words of the buffer that it fills, then writes each symbol of a burst at position ``first_symbol + j``. A burst that has not finished at the swap, or whose next position is K x 128 or more, ends there. Its remaining words are drained and ``STATUS.frame`` is set. Symbols that were not written are spread as zero.

The clear takes K x 16 cycles from the ``sync_tick``, or K x 16 + 11 where a chip whose period started in the tick before is still read. After it the mapper writes one symbol a core cycle, since a burst's words reach it faster than any modulation uses them. The reference model allows as little as one symbol a tick and counts the clear from the release, and on that bound a burst of n symbols whose words are in its queue is written whole when it is released at least n + 3 + ceil(16 K / 13) ticks before its fill frame ends. A later release can be cut at the swap.

Registers
---------

Every register resets to zero unless its row says otherwise, so a channel is silent (``GAIN`` = 0) until it is configured. Bits that a row does not list read as zero, and writes to them are ignored. In a W1C register an event in the same cycle as the clearing write wins.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x55545801
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 3:0 ``framing[d]``, 7:4 ``late[c]``, 11:8 ``channel[c]`` (RO, the channel's ``st_irq``), 12 ``fifo_underflow``, 13 ``fifo_overflow``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``
   * - 0x010
     - ``TIMESTAMP``
     - RW
     - Reads the timestamp. A write loads it at the next tick.
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - 0 done, 1 fail, 31:16 failing SRAM, all zero after reset (queues 0 to 3, then channel c's frame buffer 0, frame buffer 1, coefficient RAM at 4 + 3c)

Channel registers in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``0x100 + 0x20 x c`` for channel c:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CH_CFG``
     - RW
     - 0 mode (0 TDMA, 1 S-CDMA), 3:1 rate code k (0 to 5), 6:4 frame size code (0 to 4), 11:7 main tap ``mt`` (0 to 23), 12 pre-equalizer enable. A write is also forwarded to the channel's ``CH_CFG``. Change it only while the channel is idle.
   * - 0x04
     - ``TIMING_OFFSET``
     - RW
     - 31:5 ``Oi`` ticks, unsigned, 4:0 ``Of`` in 1/32 tick
   * - 0x08
     - ``QUEUE_LEVEL``
     - RO
     - 8:0 words written into queue c and not yet read by the scheduler
   * - 0x0C
     - ``LATE_COUNT``
     - RO
     - 15:0 dropped late bursts, saturating. Cleared by reset.
   * - 0x10
     - ``FRAMING_COUNT``
     - RO
     - 7:0 short, 15:8 long, 23:16 runt packets, each saturating

Registers in the channel
~~~~~~~~~~~~~~~~~~~~~~~~

At ``0x800 + 0x200 x c + 4 x a`` for channel c, reached over the configuration bus at ``cfg_addr`` = a. The AXI4-Lite response waits for ``cfg_ack``.

.. list-table::
   :header-rows: 1

   * - a
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CH_CFG``
     - RW
     - Copy of the top's ``CH_CFG``. Write it only through the top, since a direct write changes this copy alone.
   * - 0x02
     - ``CARRIER``
     - RW
     - 31:0 NCO phase increment, in 2^-32 of a cycle at 102.4 Msps
   * - 0x03
     - ``FREQ_OFFSET``
     - RW
     - 31:0 ranging frequency offset, added to ``CARRIER`` modulo 2^32
   * - 0x04
     - ``GAIN``
     - RW
     - 11:0 unsigned channel gain, 2048 is unity
   * - 0x05
     - ``EQ_CTRL``
     - RW
     - Write 1 to bit 0 to commit the shadow set. Read: 0 commit pending, 1 active bank (0 after reset, words 0 to 23 active).
   * - 0x06
     - ``STATUS``
     - W1C
     - 0 ``underrun`` (TDMA data late), 1 ``frame`` (S-CDMA burst cut at the swap), 2 ``refused`` (shadow write while a commit was pending)
   * - 0x08 to 0x0F
     - ``PROFILE[0..7]``
     - RW
     - 2:0 modulation (0 QPSK, 1 8-QAM, 2 16-QAM, 3 32-QAM, 4 64-QAM), 3 preamble type (0 QPSK0, 1 QPSK1), 15:4 preamble length in bits (even)
   * - 0x40 to 0x57
     - ``SHADOW[0..23]``
     - RW
     - Shadow coefficient t: 15:0 real, 31:16 imaginary, two's complement, 0x4000 is unity
   * - 0x60 to 0x77
     - ``ACTIVE[0..23]``
     - RO
     - Active coefficient t

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one register, memory word or resource. Bench runs are named by their ``+test`` plusarg, and a run such as ``late+underrun`` runs both cases in order, each from its own power-up. The checks are SystemVerilog assertions in ``tb/utx_interface_checks.sv``, bound into the RTL of the top. Sign-off does not accept a bind in the main testbench, because it reaches inside the design, so an extra bench in ``signoff/utx_top.toml`` repeats the twelve runs with the checks in place, and the coverage and mutant checks run it. Each check prints a line starting with ``checks:`` when the meeting it watches occurs, so a run's log shows whether it was reached. Each check was seen to fail once on a copy of the RTL with a fault planted for it.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Shown by
   * - AXI4-Lite write and read presented together
     - Transfers are served one at a time. When a complete write (address and data) and a read wait together, the write goes first, so a read of the same register returns the new value. A read whose address arrived before the write was complete goes first. A master that always has the next write waiting holds reads off.
     - ``ports`` (``IRQ_ENABLE`` and ``CARRIER`` written and read in one cycle). Check ``utx_regs_checks``, reached in ``ports`` and ``resets``.
   * - AXI4-Lite access to a channel while ``CH_CFG`` forwarding or another channel access is in progress
     - Served after it, in order of arrival. One configuration request is outstanding at a time, and the AXI4-Lite response of a channel access waits for its ``cfg_ack``.
     - ``ports`` (``CH_CFG`` and channel registers written and read back). Check ``utx_regs_checks`` (one request at a time), every run.
   * - ``CH_CFG`` write while the channel has a burst waiting or on air
     - Not defined. The scheduler uses the new value from the write, the channel from the forwarded write some cycles later. Change ``CH_CFG`` only while the channel is idle.
     -
   * - ``TIMESTAMP`` write and read together, or a write and the tick
     - The write goes first but only arms the load, which takes effect at the next tick. A read within the same tick returns the running count. Of two writes within one tick, the later value is loaded.
     - Check ``utx_timestamp_checks``, which follows the count in every cycle of every run. No run makes two writes within one tick.
   * - ``TIMING_OFFSET`` write in the tick in which a burst of the channel is judged
     - The write is taken at the end of phase 9 or 10, after the tick's judgements, so that tick's judgement uses the whole old offset and the next one the whole new offset. A burst that the old offset releases in that tick goes out on the old ``Oi`` and ``Of``. One that only the new ``Oi`` would have released in that tick is dropped as late at the next judgement.
     - ``offset``, in the run ``ranging+offset``: 26 TDMA releases on each of channels 3 and 0. In each step the next offset is written one core cycle later against the release tick than in the step before, from the last cycle of the tick before it on, so that the 26 writes meet every phase at both ``axil_clk`` parities. Each write moves ``Oi`` by one tick and changes ``Of``. Each burst must go out on the offset written in the step before and match the model sample for sample, and ``LATE_COUNT``, ``QUEUE_LEVEL``, ``STATUS`` and ``IRQ_STATUS`` must read 0. A write that the window of the tick before the release could take is not swept, because the model cannot place the window to the cycle. Check ``utx_timestamp_checks`` asserts in every tick that ``TIMING_OFFSET[c]`` keeps one value from phase c - 1, where the grid copy is read, to phase 8, and prints the phase of the first 20 changes in a run. Release 1.0's RTL fails both (``runs/offset_case.rst``).
   * - ``TIMING_OFFSET`` write that moves ``Oi`` while an S-CDMA channel has bursts in its frames
     - The frames keep the grid of the last release until the next release, which moves the grid to its own offset. A burst that the new ``Oi`` would release before its fill frame begins on the grid waits for that frame. One that reaches the head of its queue after the grid's boundary but before the new ``Oi`` makes it late waits and is then dropped as late.
     - ``grid``, in the run ``resets+fraction+grid+boundary``. On channel 1 ``Oi`` rises by one tick and the next frame's burst, queued early, must wait for the grid's boundary. On channel 0 ``Oi`` falls by one tick under a burst queued early, whose fill frame must last 257 ticks, and then by four ticks under a burst judged only after the grid's boundary, which must be dropped as late (``LATE_COUNT`` 1). The four-tick move leaves room for the bench's uncertainty over the cycle of the first judgement. On channels 2 and 3 a write moves ``Oi`` after a frame's last release and between two releases into one frame. Every sample must match the model.
   * - A release that moves an S-CDMA frame boundary so that a chip period starts in the tick before the new ``sync_tick``
     - The chip is sent whole, as in any other chip period, and chip 0 of the new frame follows it one tick later. In a frame that the move shortens it is the frame's last data chip, and in one that the move lengthens it is an idle chip of value zero.
     - ``boundary``, in the run ``resets+fraction+grid+boundary``: at rate code 0 a full frame shortened by one tick on channel 1, with its pre-equalizer on and its 24 active coefficients read while the multiply-accumulates catch up, and a frame lengthened by one tick on channel 0, and at rate code 1 a full frame shortened by three ticks on channel 2 and a frame lengthened by one tick on channel 3. Every sample must match the model.
   * - Event on an ``IRQ_STATUS`` bit in the core cycle of the write that clears it
     - The event wins, and the bit stays set. This holds for ``framing``, ``late`` and both FIFO flags. The ``channel`` bits are read-only and follow the channels' ``STATUS``.
     - ``late`` (a clear of ``late[0]`` swept over 26 cycles around 26 late drops). Check ``utx_regs_checks``, reached once in ``late``.
   * - Event on a ``STATUS`` bit in the cycle of the write that clears it
     - The event wins, and the bit stays set. ``refused`` cannot meet a clear, because both come from host requests, one at a time.
     - Check ``utx_status_checks``. No bench run reaches the meeting.
   * - Ingress writes and the scheduler reads one queue in the same cycle
     - Never the same word. The reader reads only words that the SRAM holds, and the writer stops at 255 words. The SRAM has no conflict handling of its own.
     - Check ``utx_queue_checks`` at the SRAM ports, reached in every run.
   * - Pre-equalizer coefficient read against a host access
     - The multiply-accumulate reads on 24 cycles of each 26-cycle slot. Two multiply-accumulates start at least 25 cycles apart, and a host access that waits takes the free cycle after one. A host access waits for a free cycle, at most 24 cycles at the top rate, and is served in the next.
     - Check ``utx_preeq_checks`` (at most 25 cycles from request to service). In the interface-check runs of the bench on the current RTL, the longest wait is 24 cycles in ``workload`` and ``resets+fraction+grid+boundary``, 23 in ``commit`` and under 20 in ``rates``, so none reaches 25.
   * - Shadow write, then a commit
     - A shadow write is acknowledged only once the RAM holds it, so a commit that follows it takes it along.
     - ``ports`` (24 shadow writes, a commit, then every ``ACTIVE`` word read back)
   * - Shadow write while a commit is pending
     - Acknowledged at once, data ignored, ``STATUS.refused`` set
     - ``commit``
   * - Commit while a commit is pending
     - Ignored. ``EQ_CTRL`` still reads pending, and the pending commit swaps the sets once.
     - ``commit`` (``EQ_CTRL`` reads 3 after the second commit and 0 after the swap). Check ``utx_preeq_checks``, reached in ``commit``.
   * - Commit while the channel is idle
     - The banks swap at once. The channel is idle when no burst is in the mapper and at least 40 symbol periods have passed since the last symbol of the previous burst was due, or since reset. In S-CDMA a symbol period is a chip period, and the last symbol of a burst is due with the last chip of its air frame. The channel counts as idle from reset. A commit whose ``EQ_CTRL`` write is held at the partition ports at least 3 cycles before the ``sync_tick`` of a burst reaches the channel finds the channel idle. One held 2 or fewer cycles before it, or later, stays pending.
     - ``ports``, ``commit``, ``rates``, ``workload``, ``underrun`` (a commit and a burst start 60 and 100 symbol periods after an underrun burst's last symbol was due)
   * - Commit while a burst is on air
     - The banks swap at the next burst start (TDMA ``sync_tick`` with a burst, S-CDMA the ``sync_tick`` at which a frame holding a burst goes to the spreader), from chip or symbol 0 of that burst on. A commit stays pending if the channel goes idle first. Coefficients never mix within one output.
     - ``commit``, ``unfinished``
   * - ``GAIN``, ``PROFILE``, ``CARRIER`` or ``FREQ_OFFSET`` written while a burst uses them
     - The channel holds a new value from the cycle of the write's ``cfg_ack`` at the partition ports. ``GAIN`` scales each sample as it passes, so the new value applies from the ``smp_data`` sample two cycles after ``cfg_ack`` on, and no sample mixes the two. The mapper reads ``PROFILE[p]`` in the cycle in which it takes a burst's descriptor, which comes after the burst's ``sync_tick`` (TDMA) or its release (S-CDMA). A write answered before then applies to the burst, and one answered after the descriptor reached the mapper applies from the next burst on. ``CARRIER`` + ``FREQ_OFFSET`` is latched at a burst start that finds the channel idle, in the cycle after the burst's ``sync_tick`` at the partition ports. A write whose ``cfg_ack`` comes in that cycle or earlier is taken by that burst, and a later one by the next burst that starts on an idle channel.
     - Read from the RTL. No bench run writes these registers while a burst uses them.
   * - S-CDMA buffer swap with a burst unfinished
     - The burst ends there, as described above
     - ``unfinished``
   * - S-CDMA burst that reaches position K x 128 with another burst of the frame queued behind it
     - The first burst ends at that position and sets ``STATUS.frame`` at once. Its remaining words are drained, and the next burst is written into the same frame.
     - ``overflow`` (``STATUS`` read half way through the fill frame)
   * - Memory BIST run and traffic
     - The controller keeps the functional ports of every SRAM off from the cycle before it switches the SRAM to its test port until the cycle after it switches back, so traffic cannot change the test result. What the traffic gets is not defined. After a passing run every SRAM holds zeros, so apply ``rst_n`` and write both coefficient sets again before traffic.
     - Check ``utx_test_port_checks`` on all 16 SRAMs. In ``bist`` only the frame buffers' own clearing requests meet the test, and no queue or coefficient traffic does. The zeros follow from the last March C- element, which reads zero from every word of every SRAM in ``bist``.
   * - ``rst_n`` during an AXI4-Lite transfer
     - The transfer ends with no response, and the master must drop it. The ready outputs are low in reset and in the two cycles of its release, and a request held from inside the reset is taken after them.
     - ``resets`` (a channel read cut by the reset, and a write and a read held through it)
   * - ``rst_n`` during an AXI4-Stream packet
     - The words of the packet already in the queue are lost. ``s_axis_tready`` is low in reset and in the two cycles of its release, and a beat held from inside the reset is taken after them as beat 0 of a new packet.
     - ``resets`` (an 80-beat packet cut, and the first beat of the next packet held through the reset)
   * - ``rst_n`` during a configuration request to a channel
     - The request is lost with the transfer that made it. The partitions are reset two cycles after the top.
     - ``resets``
   * - ``rst_n`` during a burst on air
     - The output ends. The next burst after the reset is sent as if from power-up.
     - ``resets`` (``rst_n`` in each of the 13 cycles of a tick, and with ``dac_rst_n``). At every fall of ``rst_n``, ``dac_data`` must read zero before the next ``dac_clk`` edge.
   * - ``rst_n`` with a commit pending or the second set active
     - ``EQ_CTRL`` returns to 0: no commit pending, words 0 to 23 active, whichever set they hold.
     - ``ports`` reads ``EQ_CTRL`` as 0 after ``rst_n``. No run resets with a commit pending or the second set active.
   * - ``rst_n`` during a memory BIST run
     - The run stops and ``bist_done``, ``bist_fail`` and ``BIST_STATUS`` return to 0. If ``bist_mode`` is still high after the release, a new run starts, because the pin's synchronizer starts again from 0.
     - Read from the RTL. No bench run resets during a memory test.
   * - ``dac_rst_n`` while samples flow
     - The read side restarts and waits for 8 words, and the write side drops samples while it sees the reset. The rest of the core does not notice.
     - ``resets`` (``dac_rst_n`` ten times during one burst, every stretch between them matching the reference)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles and 8 ``dac_clk`` cycles
     - Core and AXI4-Lite logic, the queues' pointers, the channels, the FIFO write pointer, and ``dac_data`` together with the FIFO read side. The read side holds its pointer at zero while it sees this reset, and then waits for 8 words again.
   * - ``dac_rst_n``
     - 8 ``dac_clk`` cycles and 8 ``clk`` cycles
     - FIFO read side and ``dac_data``. The write side sees this reset from the second ``clk`` edge after it asserts, and holds its pointer at zero and drops samples while it sees it.

Both resets assert asynchronously and release through a two-stage synchronizer in each domain. The one exception is ``dac_rst_n`` on the FIFO's write side, where it both asserts and releases through a two-flop synchronizer on ``clk`` that has no reset of its own. The FIFO's ``fifo_overflow`` and ``fifo_underflow`` pulses, which ``IRQ_STATUS`` samples under ``rst_n`` alone, are therefore cleared only on a clock edge. No port takes a transfer while the logic behind it is in reset or in the two cycles of its release.

DAC FIFO
--------

Sixteen words. The core side writes one sample on each ``tb_sample`` cycle (delayed by the sample path). The DAC side waits, after each reset, until it sees eight words, then reads one word on every ``dac_clk`` cycle. It sends zero and sets ``fifo_underflow`` when it finds the FIFO empty. A write to a full FIFO is dropped and sets ``fifo_overflow``.
