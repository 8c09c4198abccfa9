Fraction and reset cases on release 1.1's RTL and on the fixes
==============================================================

Release 1.1's RTL had two faults that the bench did not show (design review rows Q7 and Q8). An S-CDMA anchor cleared the frame's fraction, so an empty frame re-phased the last chips of the burst before it. ``dac_data`` was reset by ``dac_rst_n`` alone, so after ``rst_n`` fell it held its sample until the next ``dac_clk`` edge while the pointer and flags that feed it were cleared. Commit e670fc9 fixes both, and commit f19f135 adds a bench check for each.

The checks
----------

- Case ``fraction`` (``tests/cases/fraction.cmd.hex`` and ``fraction.dac.hex``, written by ``model/make_cases.py``), run after ``resets`` in the run ``resets+fraction +seed=5``. Channel 0 is set to S-CDMA with K = 1, ``mt`` = 21, ``GAIN`` = 1800 and 64-QAM, with ``TIMING_OFFSET`` = 5 x 32 + 24. It sends one burst of 128 symbols for air frame 1024 and nothing after it. Channel 1 sends one frame with two bursts released at fractions 7/32 and 29/32, with a write of the fraction alone between them. The DAC window must match the model sample for sample.
- At every fall of ``rst_n``, ``dac_data`` must read zero before the next ``dac_clk`` edge. A fall that meets a zero output is counted apart, and ``resets`` must meet a non-zero output in at least 10 of its 13 falls in mid-burst. Both ``resets`` runs make the check.

The model now gives a frame the fraction of the last burst released into it and keeps it over a frame without a burst. It also restarts its frame grid on a ``TIMING_OFFSET`` write to a busy S-CDMA channel only when ``Oi`` changes. ``make model-test`` passed 21 of 21, and ``make cases`` wrote every earlier case byte for byte as before.

Runs
----

The bench was built with the options of sign-off's bench build, once on the fixed RTL and once on each of two copies that put one fault back: release 1.1's ``utx_mapper.sv`` for Q7, and release 1.1's ``utx_dac_fifo.sv`` and ``utx_clocks.sv`` with the top's ``dac_rst_n`` connection for Q8.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - Q7 put back
     - ``+test=fraction``, ``+test=resets+fraction +seed=5``
     - BENCH FAIL, 644 DAC mismatches from channel 0's empty frame on
   * - Q8 put back
     - ``+test=resets +seed=1``, ``+test=resets+fraction +seed=5``
     - BENCH FAIL, 13 errors each
   * - fixed
     - the twelve runs of ``designs/utx_top.json`` and ``+test=fraction``
     - BENCH PASS

On each copy the other runs passed, so each fault was caught only by its own runs. The first failing lines:

.. code-block:: text

   ERROR fraction: DAC mismatch at global sample 10091 (window sample 2540): got -3, expected -2
   ERROR fraction: 644 DAC mismatches in all
   ERROR dac_data still 82 at the first dac_clk edge after rst_n fell at 24047.039 ns, expected zero at once

The 644 mismatches are what the model gives under the old clearing rule (rms 5.4 LSB, at most 16 LSB). They start at channel 0's empty frame's anchor in tick 1215 and last about 53 ticks. On the fixed RTL:

.. code-block:: text

   fraction: 5335 samples from global sample 7551 at offset 1 from the nominal DAC latency, 0 mismatches
   resets: 13 of 13 rst_n falls met a non-zero dac_data

Every fall in seeds 1 to 11 met a non-zero output. Sign-off's bench on the fixed RTL (``signoff run signoff/utx_top.toml --only lock,design,bench``, before the checks were added) passed 16 of 16 items, and ``make bench-extra`` after them passed the DAC FIFO bench and the latency checks on all twelve runs.

Not shown
---------

- No run shows that ``dac_rst_n`` now clears the FIFO's write side on a ``clk`` edge. A zero-delay simulation cannot tell the two forms apart, and both pass ``resets``.
- Outside sign-off, the bench with the interface checks bound in was only linted with the new runs, not run.
- A frame whose burst has another fraction than the frame before it re-phases that frame's last chips, and so do back-to-back TDMA bursts with different fractions (``doc/interface.rst``, Timebase and release). The model does the same, so no case fails on it.
- A zero-length S-CDMA burst released in the last tick before an anchor has no case.
- The bench aligns the DAC window within 3 samples of the nominal latency. Channel 0's frame is placed so that its window opens early in a tick, where it aligned at offset 0 or 1 for seeds 1 to 11.
