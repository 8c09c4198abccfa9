S-CDMA chip at a moved frame boundary (boundary)
================================================

A release that moved an S-CDMA frame boundary so that a chip period started in the tick before the new ``sync_tick`` lost that chip (design review row Q10). The timing unit gives chip 0 of the new frame 13 cycles after it. The spreader restarted its sixteen reads on chip 0 at read 12 of the earlier chip, and the pre-equalizer's capture register and start count kept only the later chip. The earlier chip's reads also run past the swap of the frame buffers, which hands the buffer on air to the new frame.

Fix
---

- ``utx_spreader``: a ``chip_go`` that comes while a chip still reads is held until the earlier chip's last read and then starts 3 cycles late. Its wait is 3 cycles shorter, so its value still reaches the pre-equalizer 39 cycles after its chip period starts. The value is taken into ``x_i`` as soon as the sum is complete, because the held chip starts its sum before the earlier one is handed on.
- ``utx_frame_buffers``: each chip reads the buffer that was on air at its first read, and the clearing of the new fill buffer waits while the earlier chip still reads it.
- ``utx_preeq``: each chip is written into a 25-entry line as it arrives, its settings go into a two-entry queue, and its multiply-accumulate starts 23 cycles after it or as soon as the one before ends. A host access that waits at the end of a multiply-accumulate takes the next cycle first. Every output leaves 68 cycles after its chip, from a result register.
- ``utx_rrc_interp``: the push delay falls from 21 to 8 cycles, so every chip still enters the symbol line 76 cycles after it reaches the pre-equalizer.

Case
----

``boundary`` (``tests/cases/boundary.*``, ``model/make_cases.py``) now has four moved boundaries, placed apart at the DAC so that each leaves its own trace. The anchors below are those of the reference model.

.. list-table::
   :header-rows: 1

   * - Channel
     - Rate code
     - Move
     - Anchor without the move, with it
     - Pre-equalizer
   * - 0
     - 0
     - lengthened by 1 tick, idle chip lost
     - 920, 921
     - off
   * - 1
     - 0
     - shortened by 1 tick, chip 127 lost
     - 1244, 1245
     - on (random taps, main tap 2), 24 reads of ``ACTIVE`` while the multiply-accumulates catch up
   * - 3
     - 1
     - lengthened by 1 tick, idle chip lost
     - 1394, 1395
     - off
   * - 2
     - 1
     - shortened by 3 ticks, chip 127 lost
     - 1806, 1803
     - off

The case joined the sign-off run, now ``resets+fraction+grid+boundary +seed=5``.

Results
-------

``scripts/checks/bench_case.py --test boundary`` builds the top's bench as sign-off does and runs the case. The RTL of 9270ddf was run in a scratch worktree with the bench's print limit lifted, so that each mismatch could be placed in a channel's window, which runs from 10 x (anchor + 10) - 10 for 160 chip periods and, on channel 1, 24 chip periods more for the pre-equalizer's span.

.. list-table::
   :header-rows: 1

   * - RTL
     - DAC mismatches
     - Channel 0
     - Channel 1
     - Channel 2
     - Channel 3
   * - 9270ddf (before the fix)
     - 1,147 of 16,891
     - 203
     - 306
     - 310
     - 328
   * - with the fix
     - 0 of 16,891
     - 0
     - 0
     - 0
     - 0

With the fix the case also passed with ``+seed=1`` to ``+seed=8``. With the interface checks bound in, the longest coefficient access on channel 1 waited 23 cycles (limit 25). A scratch copy of ``utx_preeq`` with prints showed the host taking the cycle between two back-to-back multiply-accumulates ten times, and chip 0's multiply-accumulate starting 12 cycles late and the lateness falling to 0 over the next eleven chips.

Fault ``held_chip_restarted`` (``signoff/faults/held_chip_restarted.patch``) puts back the restart of the spreader's reads, and the partition's sign-off expects the run ``resets+fraction+grid+boundary`` to fail with it.

On the fixed RTL, ``signoff run signoff/utx_top.toml --only lock,design,bench,coverage,mutants -j 8`` passed bench 16 of 16 with the case in its run, coverage at 99.7% of lines and 99.0% of branches, and mutants with 26 of 30 and 19 of 20 by the design's bench alone. Its new survivor 7 is listed in ``doc/plan.rst`` (section Mutants). The reference model was not changed for this fix.
