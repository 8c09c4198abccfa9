# Giulianova-UTX

Giulianova-UTX is the four-channel upstream burst modulator of a DOCSIS 3.0 cable modem SoC. It takes bursts from the MAC on AXI4-Stream into four burst queues, releases each burst on its granted minislot from a 32-bit timestamp, modulates it on its channel (QAM mapper up to 64-QAM, synchronous-CDMA spreader, 24-tap complex pre-equalizer, root-raised-cosine shaping interpolator, fixed interpolator and NCO), sums the four channels, saturates the sum to 12 bits and hands it to the DAC at 102.4 Msps through a small FIFO. It is built in IHP SG13G2 at 133.12 MHz as two levels: the channel partition `utx_chan`, hardened once and placed four times, and the top `utx_top`.

![Routed top with the four partitions along the north edge (top_route_7)](runs/top_route_7_routed.png)

The design is **not signed off**. The partition `utx_chan` is signed off (SIGNOFF PASS, chan_route_6, rebuilt from an empty build folder, figures in `runs/signoff.csv`). The top's latest run (top_route_7, after one ECO round) passes DRC, LVS, equivalence, gate-level simulation and 21 other checks, and fails one hold endpoint by 5 ps, clock-pin slew on 14 pins, 15 capacitance misses and one slew miss, and static IR drop (1.59% against 1%). The open items and their figures are in `signoff/pending`. The table gives each target, the measured figure and the run it comes from. Runs are described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 7.512 ns at slow, 1.08 V, 125 C, 5% OCV, 225 ps uncertainty | setup +0.517 ns (slow), hold +0.013 ns (fast), every mode and corner | chan_route_6, sign-off |
| Throughput | one chip every 26 cycles, 10 samples every 13 cycles | 26.0 and 13.0 (worst channel, sustained run) | testbench `+test=workload` |
| Testbench | self-checking, bit-exact against the reference model | 12 of 12 runs pass; coverage passes; mutants 26 of 30 and 19 of 20 caught | `make bench` |
| Partition cells | about 18,000 placed (limit 36,000) | 31,329 placed | chan_route_2 |
| Top's own cells | about 13,000 (limit 26,000) | 16,279 placed, 19,840 after the tree and routing | top_place_1, top_route_1 |
| Core clock, top | 7.512 ns, as above | setup +0.241 ns at slow, hold -0.005 ns at fast (one endpoint) | top_route_7 after its ECO |
| Partition utilization | 52% | 47.5% of the core less macros and hard halos | chan_route_3 |
| Partition clock | tree within 1.8 ns | latency 1.55 ns, skew 0.26 ns, clock slew 53 ps | chan_route_5, sign-off |
| Static IR drop | 0.6% in the partition, 1.0% at the top, 1.6% in all | partition 0.15%; top 1.59% (fails) | chan_route_5, top_route_7 |
| Spare cells | within 150 um of every cell | partition: farthest cell 99 to 133 um | `scripts/checks/spares.py` |
| DRC, LVS, antennas | zero on the filled GDS, partitions and top | partition: 0, clean, 0; top: 0, clean, 0 | chan_route_6, top_route_7 |
| Flat insertion delay and skew | 5.1 ns and 0.7 ns | not yet measured flat on top_route_7; run 6 measured 5.15 ns and 1.35 ns flat; top_route_7's rebalance at global route put the top registers at 3.50 to 4.12 ns (slow) | top_route_6, top_route_7 |
| Die | 2:1, partitions 1.5:1 | top 3948.96 x 1974.42 um, partition 954.72 x 1432.62 um | top_route_1, chan_route_2 |

## RTL freeze

The RTL is frozen at commit ed7722a. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is recorded in its commit message.

## Use

The project needs these tools on the path: `signoff` (the sign-off command installed on the build machine; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model unit tests, testbench and mutants at both levels, partition flow through placement with `signoff --early`, top synthesis with `signoff --early`, and the floorplan check |
| `make cases` | Regenerates the testbench cases in `tests/cases/` from the reference model |
| `make tables` | Regenerates the RRC and sine tables in `rtl/` |
| `make chan`, `make views`, `make top` | Builds the partition to GDS, its views for the top, and the top to GDS |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off and the project's own checks |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top-level testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Test inputs written by the project |
| `constraints/` | SDC for each level, modes `func`, `shift` and `bist` |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts for each level |
| `scripts/` | Table generators and the project's own checks |
| `signoff/` | Sign-off configuration and the open items |
| `doc/` | Plan, interface and design review |
| `runs/` | The run table, run records and layout pictures |
