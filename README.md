# Giulianova-UTX

Giulianova-UTX is the four-channel upstream burst modulator of a DOCSIS 3.0 cable modem SoC. It takes bursts from the MAC on AXI4-Stream into four burst queues, releases each burst on its granted minislot from a 32-bit timestamp, modulates it on its channel (QAM mapper up to 64-QAM, synchronous-CDMA spreader, 24-tap complex pre-equalizer, root-raised-cosine shaping interpolator, fixed interpolator and NCO), sums the four channels, saturates the sum to 12 bits and hands it to the DAC at 102.4 Msps through a small FIFO. It is built in IHP SG13G2 at 133.12 MHz as two levels: the channel partition `utx_chan`, hardened once and placed four times, and the top `utx_top`.

![Merged GDS of the top with the four partitions along the north edge (release 1.0, fill and the metals above Metal4 hidden)](runs/release_1_0_layout.png)

Release 1.1 is commit 0193396. It is release 1.0 with one functional fix, made in metal only on release 1.0's masks: a `TIMING_OFFSET` write is taken only at the end of phase 9 or 10 of the tick, so that every judgement reads one whole offset (`doc/design_review.rst`, row Q1). `make release THREADS=12` ran at 0193396 in a fresh clone with an empty build folder and gave SIGNOFF PASS for the partition with 31 checks and for the top with 33, among them `frozen`, `equiv`, `rtl`, `levels` and `record` (`runs/release_1_1.rst`). The own checks passed 8 of 9, with the spares check a miss (below), so release 1.1 is not fully signed off. Release 1.0 is commit ea9a85b (`runs/release_1_0.rst`). To build either release again, check out its commit in a clean clone and run `make release THREADS=12`.

## Current state

This commit is not a release. `rtl/` is release 1.0's RTL with five changes:

- the `TIMING_OFFSET` write window of release 1.1 (row Q1), which release 1.1 made in metal only;
- an S-CDMA frame with no burst keeps the fraction of the frame before it, so the last chips of a grant leave the shaping interpolator at their own burst's phase (row Q7, bench case `fraction`);
- `dac_data` takes the FIFO read side's reset, so it goes to zero as soon as either reset asserts, and `dac_rst_n` reaches the FIFO's write side through a two-flop synchronizer on `clk` (`utx_sync2`), so that the FIFO flags that `IRQ_STATUS` samples are cleared on a clock edge (row Q8);
- every S-CDMA frame is placed, grid and fraction, with the whole `TIMING_OFFSET` value of the channel's last S-CDMA release, and an S-CDMA burst is released only inside its fill frame on the grid in use (row Q9, bench case `grid`);
- a chip whose period starts in the tick before a moved S-CDMA frame start is sent whole: the spreader holds it until the chip before it has read its buffer, and the pre-equalizer queues chips two deep, starts their multiply-accumulates at least 25 cycles apart until a late chip has caught up, and hands every output on 68 cycles after its chip (row Q10, bench case `boundary`).

The bench checks for Q7, Q8, Q9 and Q10 each failed on the RTL before its fix and pass after it (`runs/fraction_reset_case.rst`, `runs/grid_case.rst`, `runs/boundary_case.rst`).

The top's synthesis keeps a register enable, not a clock gate, on the 78 registers of the AXI4-Stream skid buffer, whose enable comes from `s_axis_tvalid` through logic alone (`CLOCK_GATE_FREE_INPUTS`, `doc/plan.rst`, section Test). Every other group of four or more registers that share an enable is clock-gated.

The partition's layout is chan_route_11 (`runs/chan_route_11.rst`), built by `make views THREADS=12` from this RTL in a build folder that started empty. `signoff run signoff/utx_chan.toml --release` gave SIGNOFF PASS with 31 checks at commit 7dcf4e4, among them bench 15 of 15 (the case `boundary` included), mutants, faults 9 of 9, drc (with the TopMetal2 deck below), lvs and record. Setup is +0.414 ns at slow, hold +0.053 ns at fast, and power 42.80 mW (`runs/signoff.csv`). After routing the partition holds 52.2% of its core less the SRAMs and their halos, over the 52% of the specification (below).

The top's layout is top_route_17 (`runs/top_route_17.rst`): top_route_16's base layout and three ECO rounds (`runs/top_route_16.rst`), built by `make -o views -o chan top THREADS=12` from this RTL and chan_route_11's views in a build folder that started empty, and then the fourth round that `make top` now runs (`make top-eco7 top-eco7-fix`, variant `eco7`) in the same folder. The fourth round repairs the clock tree against the chip's skew and slew and hold from the scan inputs in shift mode (`doc/plan.rst`, section Clock tree). `signoff run signoff/utx_top.toml --release` gave SIGNOFF PASS with 32 checks on it at commit 54261d9, with `signoff/pending` emptied in the working tree, among them bench 16 of 16, mutants, faults 13 of 13, drc, lvs, antenna, clocks, levels and record; setup is +0.241 ns at slow, hold +0.053 ns at fast (func, shift and bist), and power 199.15 mW, as its recording run wrote them into `runs/signoff.csv`. Before the detailed route the top's flow puts a diode beside each gate more than 150 um from its driver on every net whose pins span more than 300 um (`flow/utx_top/antennas_grt.tcl`; 2,691 diodes on 1,346 nets), because the global route's antenna check does not see the nets on which the detailed route later breaks the rule; the base flow then needed one antenna round, on 6 nets.

The top's TopMetal2 bars along the south and north edges are pairs of 10 um bars 6 um apart, centred on the six taps a rail, for the kit's rule TM2.bR (5 um beside a line wider than 5 um over a parallel run of more than 50 um). The kit's KLayout deck, which sign-off's drc check runs, does not see that rule: it passes two 12 um bars 4 um apart (`tests/cases/checks/topmetal2_close.gds`), the pairs of top_route_15 and earlier layouts, on which sign-off's drc check passed. The project's deck `signoff/rules/topmetal2.drc` measures the rule, and sign-off's drc check runs it at both levels as an own deck (`own/topmetal2`: 0 markers on chan_route_11, top_route_16 and top_route_17). `scripts/checks/topmetal2.py` runs the deck on four cases in `tests/cases/checks` (`make own-checks-faults`), two that break the rule and two that do not.

The project's own checks ran on chan_route_11 and top_route_17 (`runs/top_route_17_checks.txt`): 9 of 11 passed, the IR split on the release run's report, `clock_tree` (skew 0.595 ns) and `flat_timing` (hold +0.053 ns) among them. `spares` and `utilization` fail, and `signoff/pending` lists each with its figure (below).

CI's command (`.ci/run`) passed in a fresh clone with an empty `HOME` at commit 9a1a4f1 in about 13 minutes (10:54 to 11:07 UTC on 2 January), while no other run used the machine.

Release 1.1's ECO is kept in `eco/offset/` and is used by neither the build nor CI: the RTL patch and `apply.sh`, the metal-only stage `eco_offset.tcl`, the ECO's design and sign-off configuration (`utx_top-offset.json`, `utx_top-offset.toml`) and `check_base.py`. They run at commit 4cdcd46, where they sit in `eco/`, `flow/utx_top/`, `designs/`, `signoff/` and `scripts/`. ECO rounds 4 to 6 (`make top-eco4` to `top-eco6-fix`) mended what the first three rounds left on top_route_9's layout. They are targets of their own, not part of `make top` or CI, and they run at commit ea9a85b (release 1.0), whose `make top` runs all six rounds. The fourth round of `make top` is a round of its own, `make top-eco7`, with its settings in the `Makefile` (`ECO7_SETTINGS`).

Still open:

- The ECO rounds' hold repair works at the fast corner alone. In top_route_15's first round it put a delay cell of 0.99 ns at slow on `s_axis_tvalid`, which left setup at -0.778 ns in func until the second round's setup repair resized it to a buffer. In top_route_16 the first round also left func setup at -0.775 ns at slow (the path was not read), and the second +0.124 ns.
- The fourth round's skew step places the partitions' registers by the slow view's tree paths and reads the ECO's own extraction, about 5% under sign-off's at slow, so its window of 0.62 ns stands for about 0.65 ns of the 0.7 ns limit; the chip's skew came out at 0.595 ns. It pads early sinks with `sg13g2_buf_2`: eight registers behind one such pad read 229 ps of clock slew at slow and 141 ps at typical, under the 150 ps limit that holds at typical.
- top_route_17's fourth round ran on top_route_16's third round in the same build folder; `make top` from an empty folder runs all four rounds in one go.
- `make signoff` from a clean checkout: in a fresh clone of 54261d9 with an empty build folder it started at 12:24 UTC on 2 January. Sign-off gave SIGNOFF PASS for the partition (30 checks) and, at 18:37, for the top (31 checks; `lock` is not applicable in the clone, which has no copy of the specification's limits beside it). `make top` in that run rebuilt the base and all four ECO rounds with the base's route metrics and every round's report (`reports/eco*/eco.rpt`) equal line for line to those of top_route_17's build. The own checks, the last part of the target, passed 9 of 11 with the figures of top_route_17, and failed `spares` and `utilization`, which `signoff/pending` lists, so the target ended with make's exit status 2 at 19:07.
- `make release` has not run in a fresh clone on these commits.
- The partition is over its utilization target: 52.2% after routing (45.5% as placed) against 52%, 2,328 um2 over (`signoff/pending`). Logic and flip-flops take 436,880 um2 (43.7%); the flow adds the clock tree (49,560 um2), hold delay cells (15,219 um2), spare cells (10,923 um2), tie cells (6,692 um2) and repair buffers (3,150 um2). The outline, 3,657 um2 under the die limit, cannot grow. The layout routed with no violation and passed sign-off.
- No run shows that `dac_rst_n` now clears the FIFO's write side on a clock edge (row Q8). A zero-delay simulation cannot tell the two forms apart.
- A frame whose burst has another fraction than the frame before it re-phases the last chips of that frame, and so do back-to-back TDMA bursts with different fractions (`doc/interface.rst`, section Timebase and release). The model does the same, so no case fails on it.
- The review's items P5 (thin hold margins), Q5 (partition hold at fast on a frame buffer's SRAM inputs) and Q6 (ECO rounds, partly fixed) stay open (`doc/design_review.rst`).
- The partition's timing views are written with the SDC read in the same session as the model, which makes their clock-to-output arcs at slow 0.023 to 0.092 ns larger than a separate session gives (`runs/handoff_axil_arcs.rst`).
- The partition's power in the workload was 43.28 mW in chan_route_9, 39.05 mW in chan_route_10 and is 42.80 mW in chan_route_11; the cause of the changes was not looked for.
- Spare cells: four of the top's 62 spare groups are incomplete in top_route_17 (as in top_route_15 and top_route_16), so 113 top cells have no complete group within 150 um (`scripts/checks/spares.py`, listed in `signoff/pending`). Which step took the spare cells was not looked for. top_route_12 had every top cell within reach.
- Mutant 6 of the top's draw (`utx_cic5.sv:138`) cannot be reached by any input, and the survivors listed in `doc/plan.rst` (section Mutants) survive for the reasons given there.

The table gives the partition's figures from chan_route_11 and the top's from top_route_17, both built by this commit's flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 7.512 ns at slow, 1.08 V, 125 C, 5% OCV, 225 ps uncertainty | setup +0.414 ns (slow), hold +0.053 ns (fast), every mode and corner | chan_route_11 release sign-off |
| Core clock, top | as above | setup +0.241 ns (slow), hold +0.053 ns (fast, in func, shift and bist), every mode and corner | top_route_17 recording and release sign-off |
| Throughput | one chip every 26 cycles, 10 samples every 13 cycles | 26.0 and 13.0 (worst channel, sustained run) | testbench `+test=workload`, chan_route_11 and top_route_17 sign-off |
| Testbench | self-checking, bit-exact against the reference model | 16 of 16 bench items pass at the top and 15 of 15 in the partition, the case `boundary` among them; coverage 99.7% of lines and 99.0% of branches at the top, 99.7% of lines and 99.3% of branches in the partition; mutants by the design's bench alone 26 of 30 and 19 of 20 at the top, 27 of 30 and 18 of 20 in the partition | chan_route_11 and top_route_17 release sign-off; `doc/plan.rst`, section Mutants |
| Planted faults | every hazard of the design review caught | 13 of 13 at the top, 9 of 9 in the partition | chan_route_11 and top_route_17 release sign-off |
| Partition utilization | 52% | miss: 52.2% of the core less SRAMs and hard halos after routing, fill, decap and taps aside, 45.5% as placed (`scripts/checks/utilization.py`, `scripts/check_floorplan.py`) | chan_route_11 |
| Die | at most 1,280,000 um2 (partition) and 7,320,000 um2 (top), 1.5:1 and 2:1 | partition 922.56 x 1383.48 um (1,276,343 um2), top 3820.32 x 1910.16 um (7,297,422 um2); both goals pass in sign-off | chan_route_11 and top_route_17 release sign-off |
| Partition clock | tree within 1.8 ns | tree latency 1.576 ns at slow, clock slew 52 ps at typical, port skew 0.122 ns at slow | chan_route_11 release sign-off |
| Flat clock tree | insertion at most 5.1 ns, skew at most 0.7 ns, clock-tree pins at most 150 ps at typical | insertion 4.287 ns, skew 0.595 ns over 17,811 clock pins (slow); no clock-tree pin over 150 ps at typical (worst 143 ps; worst 229 ps at slow, reported) | `scripts/checks/clock_tree.py` on top_route_17 with chan_route_11 |
| Flat timing | setup and hold flat across both levels | setup +0.241 ns; hold +0.053 ns at fast in func, shift and bist | `scripts/checks/flat_timing.py` on top_route_17 with chan_route_11 |
| Static IR drop | 0.6% in the partition, 1.0% at the top, 1.6% in all | partition 0.183% (chan_route_11); top 0.305% (VDD) and 0.296% (VSS) (top_route_17); 0.488% together (`scripts/checks/ir_split.py`) | chan_route_11 and top_route_17 release sign-off |
| Spare cells | within 150 um of every cell | miss: 0 of 30,650 cells out of reach in the partition, 113 of 21,813 at the top and 113 of 144,413 flat, where four top groups lack cells | `scripts/checks/spares.py` on top_route_17 with chan_route_11 (listed in `signoff/pending`) |
| Decap | in every row gap that fits one | partition: 0 of 9,949 gaps without decap; top: 0 of 9,067 | `scripts/checks/decap.py` on top_route_17 with chan_route_11 |
| Memory BIST on the final netlists | all 16 SRAMs tested, a stuck bit caught in each kind | 5782 cycles (43.4 us), clean run passes; stuck bits in a queue, a frame buffer and a coefficient RAM caught | `scripts/checks/mbist_netlist.py` on top_route_17 with chan_route_11 |
| Scan | 11 chains shift on the final netlist | 11 of 11 top chains (17,148 flops), 2 of 2 partition chains (3,397 flops) | `scripts/checks/scan_shift.py` on top_route_17 with chan_route_11 |
| DRC, LVS, antennas | zero on the filled GDS, partitions and top | partition and top: DRC 0 (the kit's deck, and TM2.bR by `signoff/rules/topmetal2.drc`), LVS clean, antennas 0 | chan_route_11 and top_route_17 release sign-off |

## RTL freeze

The RTL is frozen at commit ed7722a. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is recorded in its commit message.

## Use

The project needs these tools on the path: `signoff` (the sign-off command installed on the build machine; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model unit tests, the top's testbench with coverage and mutants, the partition's testbench, partition flow through placement with `signoff --early`, top synthesis with `signoff --early`, and the floorplan check |
| `make cases` | Regenerates the testbench cases in `tests/cases/` from the reference model |
| `make tables` | Regenerates the RRC and sine tables in `rtl/` |
| `make chan`, `make views`, `make top` | Builds the partition to GDS, its views for the top, and the top to GDS from `rtl/` with four ECO rounds on the routed database, each followed by its fix stage (`make top-eco`, `top-eco-fix` to `top-eco3`, `top-eco3-fix`, then `top-eco7`, `top-eco7-fix`). The fourth round, whose variant is `eco7`, is the top's final layout; the rounds `make top-eco4` to `top-eco6-fix` are targets of their own |
| `make handoff` | Builds the hand-off views from the final databases into `build/handoff` (see `doc/handoff_views.rst`) |
| `make bench-extra` | Runs the DAC FIFO testbench and the bench with the latency checks bound in |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off of both levels and the project's own checks |
| `make release` | Builds every level from a clean checkout, runs `signoff run --release` for each level beside a recording run (`--record`, only the checks whose figures are recorded) that writes the level's figures to `runs/signoff.csv` (the partition's runs beside the top's flow), then the project's own checks and `make handoff` |

`build/` holds every result and is not committed. Layout runs repeat exactly only at one thread count, and `THREADS` defaults to the release's 12. Each ECO round of `make top` is skipped when it already ran on the same input database, scripts, settings and partition views (`flow/keyed_stage.sh`), and the partition's views are copied into `build/utx_chan/views` only where their content changed (`flow/copy_changed.sh`), so that an interrupted `make signoff` goes on from the first stage that had not finished.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/offset/` | Release 1.1's metal-only ECO, outside the build and CI (see above) |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Test inputs written by the project |
| `constraints/` | SDC for each level, modes `func`, `shift` and `bist` |
| `designs/` | The design files that sign-off and the flow read, one for each level |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts for each level |
| `scripts/` | Table generators and the project's own checks |
| `signoff/` | Sign-off configuration, the project's own deck (`signoff/rules/`) and the open items |
| `doc/` | Plan, interface, integration notes, hand-off views and design review |
| `runs/` | The run table, run records and layout pictures |
