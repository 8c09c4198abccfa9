# Giulianova-UTX

Giulianova-UTX is the four-channel upstream burst modulator of a DOCSIS 3.0 cable modem SoC. It takes bursts from the MAC on AXI4-Stream into four burst queues, releases each burst on its granted minislot from a 32-bit timestamp, modulates it on its channel (QAM mapper up to 64-QAM, synchronous-CDMA spreader, 24-tap complex pre-equalizer, root-raised-cosine shaping interpolator, fixed interpolator and NCO), sums the four channels, saturates the sum to 12 bits and hands it to the DAC at 102.4 Msps through a small FIFO. It is built in IHP SG13G2 at 133.12 MHz as two levels: the channel partition `utx_chan`, hardened once and placed four times, and the top `utx_top`.

![Merged GDS of the top with the four partitions along the north edge (release 1.0, fill and the metals above Metal4 hidden)](runs/release_1_0_layout.png)

Release 1.1 is commit 0193396. It is release 1.0 with one functional fix, made in metal only on release 1.0's masks. A `TIMING_OFFSET` write that landed between a channel's judgement and the release met that judgement with the old integer part and the new fraction (`doc/design_review.rst`, row Q1, bench case `offset`). The RTL now takes such a write only at the end of phase 9 or 10 of the tick (`doc/interface.rst`, section Timebase and release). `make top` builds the fix after ECO round 6 as the stage `top-offset` (variant `eco_offset`, `flow/utx_top/eco_offset.tcl`), which rewires 19 spare cells in seven spare groups and routes again only the 40 nets whose pins changed. Sign-off judges that layout against the patched RTL's netlist (`make top-resynth`) and checks with `frozen` that the base layers, pins, pin order and outline are release 1.0's. Both levels gave SIGNOFF PASS with the release bars: the partition with 31 checks and the top with 33, among them `frozen` (0 cells added, removed, moved or resized), `equiv`, `rtl`, `levels` and `record`. `runs/signoff.csv` holds this build's figures (`runs/release_1_1.rst`, closing lines in `runs/release_1_1_signoff.txt`).

`make release THREADS=12` ran at 0193396 in a fresh clone with an empty build folder on 27 December, from 01:38 to 07:05 for both levels' release runs (`runs/release_1_1.rst`, section Clean-folder release at 0193396). It rebuilt the partition, the top's base, its six ECO rounds and the fix stage; `scripts/check_base.py` found the partition and round 6 equal to release 1.0's. `signoff run --release` gave SIGNOFF PASS for the partition with 31 checks and SIGNOFF PASS with 33 checks for the top. The recording runs beside them wrote figures equal to the committed `runs/signoff.csv`. The own checks passed 8 of 9, with the spares check a miss (below), so `make release` exited 2 at its last step, and `make handoff` passed (78 files, its manifest on the clean commit). An earlier sign-off of the same layout at 51244e2, in a build folder that kept release 1.0's partition and top, gave the same verdicts and figures.

The fix is an ECO on the frozen design. `rtl/` holds release 1.0's RTL as it froze it, and `make top` builds release 1.0's layout from it. The fix's RTL change is `eco/offset/rtl.patch`, which `make eco-offset-rtl` applies with no fuzz to copies of the three files that it names, in `build/eco/offset`. `designs/utx_top-offset.json` is the ECO's design: those copies in place of the three files, and the bench with the `offset` case. `signoff/utx_top-offset.toml` is the ECO's sign-off configuration: the top's limits, the `[frozen]` table, and goals of its own (no cell added, removed, moved or resized, at most 100 nets routed again). `signoff/utx_top.toml` judges the frozen design, round 6's layout against release 1.0's netlist; its bench leaves out the `offset` case, which fails on release 1.0's RTL. This layout of the files came after the release 1.1 sign-off above, which ran with the fixed RTL in `rtl/` and release 1.0's three files in `rtl/release_1_0/` (`runs/eco_patch.rst`).

Changes from release 1.0: `eco/offset/rtl.patch` (the write window in `utx_regs`, `utx_scheduler` and `utx_top`) with `designs/utx_top-offset.json` and `signoff/utx_top-offset.toml`, the stages `eco-offset-rtl`, `top-offset` and `top-resynth`, the bench cases `offset`, `underrun` and `overflow` with strobe patterns in `ports` (`runs/mutant_cases.rst`), and AXI4-Lite arcs on `clk` in the top's Liberty (`doc/handoff_views.rst`). Release 1.0 is commit ea9a85b. Its `make release THREADS=12` gave SIGNOFF PASS for the partition (31 checks) and the top (32 checks), the own checks passed 9 of 9 and `make handoff` wrote the 72 hand-off views, in a build folder that kept the partition's and the top's base flow from an earlier rebuild (`runs/release_1_0.rst`). To build release 1.0 again, run `git checkout ea9a85b` and `make release THREADS=12` in a clean clone. The table below gives release 1.1's figures unless a row names another run.

Still open in release 1.1:

- The spares check fails on the fixed layout (`signoff/pending`, key `spares`). 1,054 of the top's 19,905 cells have no complete spare group within 150 um, because the fix used cells of six groups (`runs/eco_offset.rst`). Since the project's own checks must pass as well, release 1.1 is not fully signed off until this is settled.
- The ECO's layout of the files (`eco/offset`, `signoff/utx_top-offset.toml`) came after the release 1.1 sign-off. On the same build folder, `signoff run signoff/utx_top-offset.toml --release` gave SIGNOFF PASS with 33 checks, among them `frozen`, `equiv`, `rtl`, `faults` (13 of 13), `goals` (10 of 10, with the ECO's five) and `record` (`runs/eco_patch.rst`). The clean-folder release ran at 0193396, before this change, and its final layout files equal the ones that this run judged (odb, DEF and netlist byte for byte, GDS with time stamps cleared). No `make release` has run with the ECO's layout of the files yet. Its `levels` check read the partition's release 1.1 report, and the frozen design's configuration ran only its bench (16 of 16).
- The review's items P5 (thin hold margins), Q5 (partition hold at fast on a frame buffer's byte-mask input) and Q6 (six ECO rounds) stay open, because a metal-only fix leaves the partition and the top's base as they are (`doc/design_review.rst`).
- The partition's timing views are written with the SDC read in the same session as the model, which makes their clock-to-output arcs at slow 0.023 to 0.092 ns larger than a separate session gives (`runs/handoff_axil_arcs.rst`). They stay as release 1.0 built them.
- Mutant 6 of the top's draw (`utx_cic5.sv:138`) cannot be reached by any input, and mutants 9, 30 and those listed in `doc/plan.rst` (section Mutants) survive for the reasons given there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 7.512 ns at slow, 1.08 V, 125 C, 5% OCV, 225 ps uncertainty | setup +0.381 ns (slow), hold +0.008 ns (fast), every mode and corner | release 1.1 sign-off (layout equal to release 1.0's) |
| Core clock, top | as above | setup +0.244 ns (slow), hold +0.020 ns (fast, shift mode), every mode and corner | release 1.1 sign-off |
| Throughput | one chip every 26 cycles, 10 samples every 13 cycles | 26.0 and 13.0 (worst channel, sustained run) | testbench `+test=workload` |
| Testbench | self-checking, bit-exact against the reference model | 16 of 16 bench items pass at the top and 15 of 15 in the partition; coverage 99.6% lines and 98.9% branches at the top, 99.7% and 99.3% in the partition; mutants 26 of 30 and 19 of 20 at the top by the design's bench alone (27 of 30 and 20 of 20 with the extra bench), 28 of 30 and 18 of 20 in the partition | release 1.1 sign-off; mutant_cases.rst |
| Planted faults | every hazard of the design review caught | 13 of 13 at the top, 8 of 8 in the partition | release 1.1 sign-off |
| Partition utilization | 52% | 52.7% of the core less SRAMs and hard halos, fill and decap aside (`scripts/check_floorplan.py --utilization`) | chan_route_8 |
| Die | at most 1,280,000 um2 (partition) and 7,320,000 um2 (top), 1.5:1 and 2:1 | partition 922.56 x 1383.48 um (1,276,343 um2), top 3820.32 x 1910.16 um (7,297,422 um2); both goals pass in sign-off | release 1.1 sign-off |
| Partition clock | tree within 1.8 ns | latency 1.46 ns, skew 0.34 ns, clock slew 52 ps | release 1.0 sign-off |
| Flat clock tree | insertion at most 5.1 ns, skew at most 0.7 ns, clock-tree pins at most 150 ps at typical | insertion 4.298 ns, skew 0.510 ns over 18,001 clock pins (slow); no pin over 150 ps at typical (worst 138 ps; worst 173 ps at slow, reported) | `scripts/checks/clock_tree.py` on release 1.1 |
| Flat timing | setup and hold flat across both levels | setup +0.244 ns, hold +0.012 ns over func, shift and bist at slow and fast | `scripts/checks/flat_timing.py` on release 1.1 |
| Static IR drop | 0.6% in the partition, 1.0% at the top, 1.6% in all | partition 0.159%; top 0.265% (VDD) and 0.247% (VSS); 0.423% together (`scripts/checks/ir_split.py`) | release 1.1 sign-off |
| Spare cells | within 150 um of every cell | miss: 0 of 30,863 cells out of reach in the partition, 1,054 of 19,905 at the top and 1,054 of 143,357 flat, where the fix took cells of six groups | `scripts/checks/spares.py` on release 1.1 (listed in `signoff/pending`) |
| Decap | in every row gap that fits one | partition: 0 of 10,057 gaps without decap; top: 0 of 8,149 | `scripts/checks/decap.py` on release 1.1 |
| Memory BIST on the final netlists | all 16 SRAMs tested, a stuck bit caught in each kind | 5782 cycles (43.4 us), clean run passes; stuck bits in a queue, a frame buffer and a coefficient RAM caught | `scripts/checks/mbist_netlist.py` on release 1.1 |
| Scan | 11 chains shift on the final netlist | 11 of 11 top chains (17,338 flops), 2 of 2 partition chains (3,469 flops) | `scripts/checks/scan_shift.py` on release 1.1 |
| DRC, LVS, antennas | zero on the filled GDS, partitions and top | partition and top: DRC 0, LVS clean, antennas 0 | release 1.1 sign-off |

## RTL freeze

The RTL is frozen at commit ed7722a. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is recorded in its commit message.

## Use

The project needs these tools on the path: `signoff` (the sign-off command installed on the build machine; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model unit tests, the frozen design's testbench, the ECO's testbench with coverage and mutants, the partition's testbench, partition flow through placement with `signoff --early`, top synthesis with `signoff --early`, and the floorplan check |
| `make cases` | Regenerates the testbench cases in `tests/cases/` from the reference model |
| `make tables` | Regenerates the RRC and sine tables in `rtl/` |
| `make chan`, `make views`, `make top` | Builds the partition to GDS, its views for the top, and the top to GDS with its six ECO rounds on the routed database, each followed by its fix stage (`make top-eco`, `top-eco-fix`, `top-eco2` to `top-eco6-fix`), then release 1.1's metal-only fix (`make top-offset`) and the netlist of the patched RTL that sign-off compares it with (`make top-resynth`). The base layout is synthesised from `rtl/`, release 1.0's RTL |
| `make eco-offset-rtl` | Applies `eco/offset/rtl.patch` to copies of the files that it names, in `build/eco/offset` |
| `make handoff` | Builds the hand-off views from the final databases into `build/handoff` (see `doc/handoff_views.rst`) |
| `make bench-extra` | Runs the DAC FIFO testbench and the bench with the latency checks bound in |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off (the partition's configuration and the ECO's, `signoff/utx_top-offset.toml`) and the project's own checks |
| `make signoff-frozen` | Judges the frozen design, release 1.0's layout, with `signoff/utx_top.toml` |
| `make release` | Builds every level from a clean checkout, checks that the partition and round 6 equal release 1.0's (`scripts/check_base.py`), runs `signoff run --release` for each level beside a recording run (`--record`, only the checks whose figures are recorded) that writes the level's figures to `runs/signoff.csv` (the partition's runs beside the top's flow), then the project's own checks and `make handoff`. From an empty folder it should take about 5 hours at `THREADS=12`, estimated from the stages' times in release 1.0 and release 1.1; it has not run end to end in this form |

`build/` holds every result and is not committed. Layout runs repeat exactly only at one thread count, and `THREADS` defaults to the release's 12. Each ECO round of `make top` is skipped when it already ran on the same input database, scripts, settings and partition views (`flow/keyed_stage.sh`), and the partition's views are copied into `build/utx_chan/views` only where their content changed (`flow/copy_changed.sh`), so that an interrupted `make signoff` goes on from the first stage that had not finished.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: the frozen design, release 1.0 |
| `eco/` | The ECOs' patches to the frozen design and the script that applies them (`eco/apply.sh`) |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Test inputs written by the project |
| `constraints/` | SDC for each level, modes `func`, `shift` and `bist` |
| `designs/` | The design files that sign-off and the flow read: each level's, and the ECO's (`utx_top-offset.json`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts for each level |
| `scripts/` | Table generators and the project's own checks |
| `signoff/` | Sign-off configuration and the open items |
| `doc/` | Plan, interface, integration notes, hand-off views and design review |
| `runs/` | The run table, run records and layout pictures |
