TIMING_OFFSET case on release 1.0 and on the fix
=================================================

Release 1.0 read the integer part of ``TIMING_OFFSET`` for judgement c in phase c of the tick and the fraction in phase 8, so a write between the two split the offset. Commit 59e12ad holds such a write in the register block until the end of phase 8 to 11 (design review row Q1). The case ``offset`` and the assertion in ``utx_timestamp_checks`` test the fix. Both were run on release 1.0's RTL and on the fixed RTL.

The case
--------

``python3 model/make_cases.py`` writes ``tests/cases/offset.cmd.hex`` and ``offset.dac.hex``: 1641 ticks, 401 commands, 52 TDMA bursts on air and none dropped, a DAC window of 12846 samples from global sample 3130. Channels 3 and 0 each get 26 bursts of 18 symbols, 48 ticks apart, with channel 0 24 ticks behind channel 3. In step s the bench waits for the tick before the release, then 12 + s core cycles, and writes the next offset, so the writes of the 26 steps fall one cycle apart from the last phase of that tick on. Each write moves ``Oi`` by one tick, alternately up and down, and changes ``Of``. With the fix every burst goes out on the offset written in the step before it.

The model takes such a write at the end of phase 8 of the earliest window and at the end of phase 11 of the latest one that the write could meet, with a margin of 3 cycles each way, and holds every later action of the case until then. All eight earlier cases regenerate byte for byte equal under this rule.

Release 1.0
-----------

The RTL was a copy of ``rtl/`` under ``build/rtl_1_0`` with ``utx_regs.sv``, ``utx_scheduler.sv`` and ``utx_top.sv`` taken from ea9a85b. The bench was built with Verilator and the options of sign-off's bench build, once without and once with ``tb/utx_interface_checks.sv``, and run as ``bench +verilator+seed+1 +test=offset +period_ns=7.512``.

Without the checks the run fails on the DAC window:

.. code-block:: text

   offset: 401 commands done in 20846 cycles, TS 1603; waiting for the DAC window
   ERROR offset: DAC mismatch at global sample 3171 (window sample 41): got -1, expected 0
   ERROR offset: DAC mismatch at global sample 3172 (window sample 42): got 1, expected 0
   offset: 12846 samples from global sample 3130 at offset -3 from the nominal DAC latency, 12661 mismatches
   BENCH FAIL

The window's samples from 3170 on belong to step 0's burst on channel 3, released in tick 305. Its write moved the offset from 0x505 (40 ticks and 5/32) to 0x533 (41 ticks and 19/32), and the run with the checks below shows the new value reaching the register in phase 5 of tick 305. The burst was therefore released on 40 ticks with 19/32, 14/32 of a tick early. The bench aligned the window at offset -3, where the same run on the fixed RTL aligns it at offset 1, so most of the later samples differ as well. Run as sign-off runs it (``+test=ranging,offset``), ``ranging`` passes and ``offset`` fails because its first non-zero sample comes 4 samples early, outside the 3 samples that the alignment allows.

With the checks bound in, the run stops at the first assertion, on the configuration write of channel 3 before any burst:

.. code-block:: text

   [492000] %Error: utx_interface_checks.sv:181: Assertion failed in utx_tb.dut.u_scheduler.u_interface_checks.unnamedblk1:
   checks: utx_tb.dut.u_scheduler.u_interface_checks: TIMING_OFFSET[3] is 0x00000505 in phase 8, 0x00000000 when
   judgement 3 began to read it

With ``+verilator+error+limit+1000`` it went on and fired 32 times: on both configuration writes, and for steps 0, 1 and 2 of each channel in the release tick, where the new value was first seen in phase 5, 7 and 7, between the integer read and the fraction read. The RTL releases these six bursts on the old ``Oi`` with the new ``Of``. The other 24 assertions came from writes that 1.0 took in phases 0 to 8 of the first or second tick after a release, when no burst of the channel was due. The run ``+test=ranging,offset`` stops at the first configuration write of ``ranging`` in the same way (``TIMING_OFFSET[3]`` 0x00010008 in phase 8).

Fixed RTL
---------

``signoff run signoff/utx_top.toml --only lock,design,bench -j 2 --out build/signoff/offset_bench`` and the same with ``signoff/utx_chan.toml`` (``--out build/signoff/offset_bench_chan``) ran the twelve runs. The case ``offset`` shares the run ``ranging,offset``, because sign-off's design check allows twelve runs at most (``bench/runs: 12 runs (at most 12)``). From the top's run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 650 s
   offset: 12846 samples from global sample 3130 at offset 0 from the nominal DAC latency, 0 mismatches

The partition's run gave ``PASS  bench  15 of 15 items passed, 689 s``.

The twelve runs of the interface-checks bench in ``signoff/utx_top.toml``, built directly with the checks bound in, all gave BENCH PASS with no error. The check printed 33 changes of ``TIMING_OFFSET`` (at most 20 a run), each first seen in phase 9, 10, 11 or 12, that is taken at the end of phase 8 to 11. Sign-off's build of the top's bench, run by hand with ``+test=offset`` alone, aligns the window at offset 1 with no mismatch. ``bash tb/run_latency_checks.sh build/latency_checks`` gave LATENCY CHECKS PASS on the twelve runs, and in ``ranging,offset`` it compared all 12846 samples of ``offset`` at their exact global sample numbers in the summer, with none wrong.

``signoff run signoff/utx_top.toml --only coverage -j 4 --out build/signoff/offset_coverage`` ran the design's bench and both extra benches, with 26 of 26 runs ending in BENCH PASS, among them ``ranging,offset`` with the interface checks:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 2130 s
   lines: 99.469 % (at least 90), 1685 of 1694 covered
   branches: 98.789 % (at least 90), 734 of 743 covered

``signoff run signoff/utx_top.toml --only mutants -j 4 --out build/signoff/offset_mutants`` passed with 26 of 30 and 20 of 20 caught. Release 1.0 caught 27 of 30. The survivors are 6, 9 and 30, as at the release, and a new 12:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2335 s
   note: survivor 12 (all): rtl/utx_regs.sv:162: u_regs.s_axil_wstrb[0] stuck at 1 in 's_axil_wstrb == 4'hf',
         in the logic of u_regs.w_complete (Yosys's $eq, pin A, bit 0 of 4)

Mutant 12 of the release's draw was ``aw_held`` inverted in ``start_write``, whose text 59e12ad changed, so the draw moved to this mutant. Its survival shows that no run writes with strobes 1110. The partial writes of ``ports`` draw their strobes at random from 0000 to 1110, and a fixed 1110 among them would catch it.

``signoff run signoff/utx_chan.toml --only coverage,mutants -j 2 --out build/signoff/offset_chan_function`` passed both, with 99.2% of lines and 98.8% of branches covered and 28 of 30 and 16 of 20 mutants caught, the partition's figures at the release.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Interface checks
     - Result
   * - ``+test=offset``
     - release 1.0
     - no
     - BENCH FAIL, first mismatch at global sample 3171 (got -1, expected 0), step 0 of channel 3
   * - ``+test=ranging,offset``
     - release 1.0
     - no
     - BENCH FAIL, ``ranging`` passes, the first non-zero sample of ``offset`` 4 samples early
   * - ``+test=offset`` and ``+test=ranging,offset``
     - release 1.0
     - yes
     - assertion at the first configuration write, and 32 in ``offset`` with the error limit raised, 6 of them on released bursts
   * - twelve runs, ``utx_top`` (``build/signoff/offset_bench``)
     - 59e12ad
     - no
     - SIGNOFF PARTIAL, lock, design and bench pass
   * - twelve runs, ``utx_chan`` (``build/signoff/offset_bench_chan``)
     - 59e12ad
     - no
     - SIGNOFF PARTIAL, lock, design and bench pass
   * - twelve runs of the interface-checks bench
     - 59e12ad
     - yes
     - 12 of 12 BENCH PASS, no assertion
   * - twelve runs with the latency checks (``build/latency_checks``)
     - 59e12ad
     - no
     - LATENCY CHECKS PASS
   * - coverage, ``utx_top`` (``build/signoff/offset_coverage``)
     - 59e12ad
     - yes, in the extra bench
     - SIGNOFF PARTIAL, coverage passes, 99.5% lines and 98.8% branches
   * - mutants, ``utx_top`` (``build/signoff/offset_mutants``)
     - 59e12ad
     - yes, in the extra bench
     - SIGNOFF PARTIAL, mutants pass, 26 of 30 and 20 of 20
   * - coverage and mutants, ``utx_chan`` (``build/signoff/offset_chan_function``)
     - 59e12ad
     - no
     - SIGNOFF PARTIAL, both pass, 99.2% lines, 98.8% branches, 28 of 30 and 16 of 20

Registered window
-----------------

Commit 6dfd12c replaced 59e12ad's window, decoded from the phase counter, with a register that opens phases 9 and 10, because the metal-only fix could not time the decoded window across 770 um (``runs/eco_offset.rst``). A write held by the end of phase 8 is now taken at the end of phase 9 or 10. The model takes it at the end of phase 9 in the early run and of phase 10 in the late one, with the same margin of 3 cycles. Under that rule every case, ``offset`` included, is generated byte for byte as above, and the model's unit tests pass 19 of 19. The case now shares the run ``ranging+offset``, in the syntax of the runs ``late+underrun`` and ``unfinished+overflow``.

On the registered window, ``signoff run signoff/utx_top.toml --only lock,design,bench -j 6 --out build/signoff/merge_bench_top`` gave ``PASS  bench  16 of 16 items passed, 411 s``, and the same on ``signoff/utx_chan.toml`` (``build/signoff/merge_bench_chan``) gave ``PASS  bench  15 of 15 items passed, 428 s``, with the cases ``underrun`` and ``overflow`` in their runs as well.

Not covered
-----------

The sweep does not reach a write that the window of the tick before the release could take, because the model cannot tell that window from the next one to the cycle. Release 1.0 therefore split only the first three steps of each channel, and no step made 1.0 read the new ``Oi`` in the judgement, so its move and drop of a burst were not shown. ``signoff/utx_chan.toml`` has no interface-checks bench. Faults and the netlist simulations ran with the new case only after the merge with the registered window, in ``build/signoff/top_function`` (faults 13 of 13, netlist simulations 24 of 24) and in the partition's sign-off with the release bars (faults 8 of 8), all in the run ``ranging+offset`` (``runs/eco_offset.rst``).
