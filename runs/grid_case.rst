S-CDMA frame offset cases (grid and boundary)
=============================================

An S-CDMA frame took its grid from ``Oi`` and its fraction from ``Of`` at different moments (design review row Q9). The fix in 3b93c26 loads the grid with the ``Oi`` of every S-CDMA release, and e14303b holds each S-CDMA release to its fill frame on the grid in use as well as on the register's offset. The case ``grid`` (``tests/cases/grid.*``, run ``resets+fraction+grid +seed=5``) was written against the reference model and run on the scheduler before each step, in scratch builds with sign-off's Verilator options.

.. list-table::
   :header-rows: 1

   * - Scheduler
     - ``+test=grid``
     - Register reads wrong
   * - fbe3b57 (before the fix)
     - 14,925 DAC mismatches, from the channel 2 and 3 parts on (ticks 1001 to 1528)
     - 4
   * - 3b93c26 (grid from the last release only)
     - 5,253 DAC mismatches: 5,003 in ticks 3561 to 4089 (channel 1, two frames merged) and 250 in ticks 4842 to 4869 (channel 0, a frame sent twice)
     - 3 (``STATUS[0]`` frame bit, ``LATE_COUNT[0]``, ``IRQ_STATUS``)
   * - e14303b
     - 0 mismatches, BENCH PASS, seeds 1 to 11 as well
     - 0

The two parts that the issue's cases describe fail alone on fbe3b57 as well: channel 2 (an ``Oi`` write while the last frame is on air) gave 148 mismatches from the empty frame's anchor on, and channel 3 (two bursts of one frame on either side of an ``Oi`` write) came 11 samples late with 153 of 2,802 samples wrong at the best fit. From a scratch copy of the model with the old rule, which is not exact where a frame is one tick short, the whole case reads rms 7.2 LSB and at most 26 LSB of error, so these two figures are estimates.

On e14303b, ``signoff --only lock,design,bench`` passed bench 16 of 16 at the top and 15 of 15 in the partition, the latency checks passed 12 of 12, and the renamed run passed with the interface checks bound in.

Boundary moved by an odd number of ticks
----------------------------------------

A first draft of ``grid`` ran full 128-chip frames at rate code 0 before boundaries that releases moved by one tick. It failed on e14303b with 320 mismatches, because the partition drops the chip that started half a chip before the new frame start (``signoff/pending``, key ``boundary``). The grid case was then laid out round that situation, and the case ``boundary`` (``tests/cases/boundary.*``) keeps it. ``scripts/checks/bench_case.py`` runs it on the RTL bench:

.. code-block:: text

   bench_case FAIL: boundary: 343 DAC mismatches in 7914 samples from global sample 4903, bench FAIL with 9 error lines (62 s)
   bench_case PASS: grid: 0 DAC mismatches in 41212 samples from global sample 7483, bench PASS with 0 error lines

201 of the mismatches fall in ticks 931 to 953 after channel 0's lengthened frame and 142 in ticks 999 to 1015 after channel 1's shortened one, counted in a scratch bench with the print limit lifted. The partition's RTL was not changed then, so this was a listed miss until the fix of design review row Q10 (``boundary_case.rst``), which also added channels 2 and 3 to the case.
