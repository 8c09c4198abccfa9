Release 1.1 fix: the TIMING_OFFSET write window on spare cells (eco_offset)
===========================================================================

Release 1.0 took a ``TIMING_OFFSET`` write in any phase of the tick. Channel c's judgement reads the integer part in phase c and the release takes the fraction in phase 8, so a write between them released a burst on the old integer part with the new fraction, or dropped it as late (``doc/design_review.rst``, row Q1, and the bench case ``offset`` in ``runs/offset_case.rst``). The RTL now holds such a write until phases 9 and 10 of the tick (``rtl/utx_regs.sv``, ``rtl/utx_scheduler.sv``, commits 59e12ad and 6dfd12c), and ``doc/interface.rst`` states the rule.

The fix is made in metal only on release 1.0's final top, round 6 of the ECO rounds, as the stage ``make top-offset`` (``flow/utx_top/eco_offset.tcl``, variant ``eco_offset``), which ``make top`` runs after round 6. The stage rewires spare cells that the top was built with and routes again only the nets whose pins changed. Every cell keeps its place, the partition is not touched, and ``scripts/check_base.py`` compares the partition and round 6 with release 1.0's before a release signs the fix off. The trial below ran in the main build, whose partition and round 6 are copies of release 1.0's build (``check_base.py``: 13 of 13 files equal).

Spare cells
-----------

Each spare group holds two NAND2, two NOR2, two inverters, a MUX2 and two flip-flops, all of size 1. The groups within 150 um of the cells that the fix reads or drives (``start_write``'s gate ``_08022_``, ``u_regs.aw_addr``, ``u_scheduler.phase``) were all free. The stage lists them from the database before it wires anything.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Free NAND2/NOR2/INV/MUX2/flop
     - Nearest changed logic (um)
   * - spare_2_0
     - 487, 96
     - 2/2/2/1/2
     - 118
   * - spare_2_1
     - 486, 258
     - 2/2/2/1/2
     - 45
   * - spare_3_0
     - 681, 96
     - 2/2/2/1/2
     - 105
   * - spare_3_1
     - 676, 258
     - 2/2/2/1/2
     - 33
   * - spare_4_0
     - 865, 97
     - 2/2/2/1/2
     - 130
   * - spare_4_1
     - 857, 258
     - 2/2/2/1/2
     - 42
   * - spare_8_0
     - 1627, 96
     - 2/2/2/1/2
     - 149
   * - spare_8_1
     - 1628, 255
     - 2/2/2/1/2
     - 4

The fix takes 19 cells.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - Address decode of ``TIMING_OFFSET`` (0x100 + 0x20 c + 0x04) from the held address
     - spare_3_1: nor2_0, nor2_1, nand2_0, nand2_1. spare_4_1: nor2_0, nor2_1, nand2_0
   * - Phases 8 and 9 from the phase counter
     - spare_8_1: inv_0, nor2_0, inv_1, nor2_1
   * - Repeaters on the 770 um way to the register block
     - spare_7_1, spare_6_1, spare_5_1: inv_0 each. spare_4_1: inv_1
   * - Window register, open in phases 9 and 10
     - spare_4_1: flop_0 (clock on the core clock tree, reset tied high)
   * - Gate on ``start_write``: the MUX2 passes it for other writes and ANDs it with the window for ``TIMING_OFFSET``
     - spare_4_1: nand2_1, inv_0, mux2_0

Two earlier designs did not hold. With the window decoded combinationally from the phase counter, the 770 um wire into ``start_write``'s cone read -0.640 ns of setup at slow, against ``axil_clk``'s clock gate of the ``TIMING_OFFSET`` registers, because the phase register's clock arrives 0.85 ns after that gate's. The RTL therefore registers the window beside the register block. Run whole into that flip-flop's input, the wire broke the antenna rule on Metal3 (ratio 759 against 200). ``repair_antennas -jumper_only`` after the incremental global route found no violation there and raised the router's violations more than fourfold, so the stage instead runs the wire through one inverter in each of the three groups between, each segment about 190 um.

Route and timing
----------------

The stage ran with 12 threads in 8.4 minutes. It routed 40 nets again: the 20 that it made, the 12 address and phase nets that gained loads, ``start_write`` and the groups' tie nets, which lost pins. The router ended with 0 violations, the antenna check passed, and ``flow/utx_top/route_opens.py`` found no net in pieces. The figures come from ``flow/utx_top/eco_figures.tcl`` on each layout's own extraction, one corner a session, in the flow mode of the SDC (all paths) and for the paths through the fix's nets in ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Round 6 (release 1.0)
     - eco_offset
   * - Setup, slow
     - +0.244
     - +0.244
   * - Hold, slow
     - +0.326
     - +0.326
   * - Setup, fast
     - +2.343
     - +2.342
   * - Hold, fast
     - +0.087
     - +0.087
   * - Setup through the fix, slow
     -
     - +1.015
   * - Hold through the fix, fast
     -
     - +0.279

Slew and capacitance misses were 0 in both. The picture ``eco_offset_fix.png`` (``flow/utx_top/pictures.tcl``, picture ``offset``) shows the south band from x = 600 to 1700 um, with the fix's cells in yellow and its nets in green.

.. image:: eco_offset_fix.png

Sign-off of the trial
---------------------

``signoff run signoff/utx_top.toml -j 8 --out build/signoff/utx_top.trial1`` judged the fixed layout against the current RTL's netlist (variant ``resynth``) in 75 minutes. 31 checks passed, among them ``frozen`` (4 of 4: base layers, pins, pin order and outline kept), ``equiv`` (6 of 6, against ``resynth``), ``rtl`` (6 of 6), ``drc``, ``lvs``, ``antenna``, ``ir``, ``electrical`` and the ``faults`` (13 of 13). Two failed, both for reasons outside the layout:

- ``levels``: the partition's report in that build was copied from release 1.0's, and its inputs include the top's RTL, which has changed. A release runs the partition's sign-off again first.
- ``record``: ``synth_cells`` is 11,744 in the current RTL's netlist against 11,415 recorded for release 1.0's, 2.9% more, beyond the 2% of the record. A release writes the record anew (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - Setup, worst (ns)
     - +0.2435
     - +0.2435
   * - Hold, worst (ns)
     - +0.0206 (shift, fast)
     - +0.0198 (shift, fast)
   * - Power (mW)
     - 199.34
     - 199.34
   * - IR drop
     - 0.265%
     - 0.265%
   * - Cells added, removed, moved, resized (``frozen``)
     -
     - 0, 0, 0, 0
   * - Nets with other wires (``frozen``)
     -
     - 79
   * - Mutants caught, all benches
     -
     - 26 of 30 and 20 of 20

``frozen`` counts 79 nets with other wires where the stage routed 40 again: the router also moved wires of neighbouring nets, as it does in every incremental route. The hold figure moved by 0.8 ps for the same reason.

The project's own checks on the trial (``scripts/checks/run_all.sh --signoff build/signoff/utx_chan build/signoff/utx_top.trial1``) passed 8 of 9: xprop, memory BIST on the synthesis and final netlists, scan (11 of 11 and 2 of 2 chains), flat timing (setup +0.244 ns, hold +0.012 ns), the clock tree (insertion 4.298 ns, skew 0.510 ns, no pin over 150 ps at typical), decap and the IR split (0.423%). ``ir_split`` first failed because it ran before the sign-off had written its report, and passed when run again on it.

The spares check fails. The fix takes cells from seven groups, and six of them no longer hold all of two NAND2, two NOR2, two inverters, a MUX2 and two flip-flops: spare_3_1, spare_4_1 and spare_8_1, and spare_5_1 to spare_7_1, which each gave one inverter as a repeater. 1,054 of the top's 19,905 cells, in the south band from x = 550 to 1,800 um, now have no complete group within 150 um, so the requirement of a spare group within 150 um of every cell is no longer met there. The groups that lost one inverter still hold gates, a MUX2 and two tied flip-flops. This is the price of a fix built from spares. A later fix in that part of the band has fewer cells to draw on.

Checks on the final RTL and bench
---------------------------------

The trial's sign-off ran before the bench cases ``offset``, ``underrun`` and ``overflow`` and the strobe writes of ``ports`` were merged. On the final RTL and bench, in the same build:

- ``signoff run signoff/utx_chan.toml --release -j 5 --out build/signoff/utx_chan`` gave SIGNOFF PASS for the partition (31 checks passed, frozen, rebuilt and levels not applicable), with the release bars. The mutants of its draw were caught 28 of 30 and 18 of 20.
- ``signoff run signoff/utx_top.toml --only lock,design,bench,coverage,mutants,gatesim,faults -j 6 --out build/signoff/top_function`` passed all seven. The bench passed 16 of 16 items, the faults 13 of 13, the netlist simulations 24 of 24, and the mutants 27 of 30 and 20 of 20, or 26 of 30 (86.7%) and 19 of 20 by the design's bench alone, which is what binds at a release.
- ``signoff run signoff/utx_top.toml --only levels --out build/signoff/top_levels`` passed on the partition's new report.

What was not run
----------------

The trial ran in the main build, with release 1.0's partition and round 6 copied in. ``make release`` from an empty build, which rebuilds the partition, the top and the six rounds before this stage, compares them with release 1.0's (``scripts/check_base.py``) and runs each level's sign-off once with the release bars and ``--record``, has not run with this stage. No full sign-off of the top ran on the final bench, and the top's ``record`` check stays failed until a run with ``--record``.

Release 1.1's runs (``runs/release_1_1.rst``) later signed the stage off on the final RTL and bench, with the release bars at both levels and the figures recorded, and a rebuild from an empty folder gave the same files.
