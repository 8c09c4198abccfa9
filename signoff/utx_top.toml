# utx_top sign-off configuration
include = "signoff/utx_top.limits.toml"
design = "designs/utx_top.json"
patience = 4

# The layout is the last ECO round's on the base layout (make top), the fourth, whose variant is eco7; -D eco=eco3 or an earlier round judges that round.
[vars]
eco = "eco7"

[files]
synth = "build/utx_top/results/ihp-sg13g2/utx_top/base/1_2_yosys.v"
odb = "build/utx_top/results/ihp-sg13g2/utx_top/$eco/6_final.odb"
gds = "build/utx_top/results/ihp-sg13g2/utx_top/$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/utx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utx_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/utx_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "utx_chan"
lef = "build/utx_chan/views/utx_chan.lef"
gds = "build/utx_chan/results/ihp-sg13g2/utx_chan/base/6_final.gds"
lib = { slow = "build/utx_chan/views/utx_chan_slow.lib", typical = "build/utx_chan/views/utx_chan_typ.lib", fast = "build/utx_chan/views/utx_chan_fast.lib" }

# memory BIST with faulty SRAMs: tb/utx_tb_stuck_srams.sv stands in for the kit's SRAM models and sticks read bit 5
# at 1 in the SRAMs set in +stuck_srams (BIST_STATUS numbering); bist_fail must rise and BIST_STATUS name them alone.
# 0442 is one SRAM of each kind (queue 1, u_chan0's coefficient RAM, u_chan2's frame buffer 0), ffff is all 16.
[[extra_bench]]
top = "utx_tb"
files = [
  "tb/utx_tb_axil_master.sv",
  "tb/utx_tb_stream_driver.sv",
  "tb/utx_tb_dac_monitor.sv",
  "tb/utx_interface_checks.sv",
  "tb/utx_tb.sv",
  "tb/utx_tb_stuck_srams.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=bist_stuck +stuck_srams=0442", "+test=bist_stuck +stuck_srams=ffff"]

# interface checks (tb/utx_interface_checks.sv): assertions bound into the RTL, which the main bench may not
# hold because a bind reaches inside the design; the same twelve runs with the checks in place
[[extra_bench]]
top = "utx_tb"
files = [
  "tb/utx_tb_axil_master.sv",
  "tb/utx_tb_stream_driver.sv",
  "tb/utx_tb_dac_monitor.sv",
  "tb/utx_interface_checks.sv",
  "tb/utx_tb.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=ranging+offset", "+test=late+underrun", "+test=frames", "+test=unfinished+overflow",
            "+test=framing", "+test=commit", "+test=rates", "+test=resets +seed=1", "+test=ports +seed=2", "+test=bist",
            "+test=resets+fraction+grid+boundary +seed=5"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# DAC clock is asynchronous to the core clock
[[crossing]]
scheme = "reset"
from = ["rst_n", "dac_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and release through two-stage synchronizers, except dac_rst_n on the FIFO write side, which asserts and releases through a two-stage synchronizer on clk"

[[crossing]]
scheme = "static"
from = ["test_mode", "bist_mode"]
reason = "static pins, held for the whole of a test"

# status outputs, read by the host beside the MAC
[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 3.75]
load_ff = 20

[[timing.port]]
name = "bist_done"
modes = ["func", "bist"]
output_ns = [0.0, 3.75]
load_ff = 20

[[timing.port]]
name = "bist_fail"
modes = ["func", "bist"]
output_ns = [0.0, 3.75]
load_ff = 20

# scan outputs outside shift, bounded by set_max_delay
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
load_ff = 20

# clocks, resets, test pins
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "dac_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bist_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
driver = "sg13g2_buf_2"

# every other port in scan shift, on the 40 ns clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# The kit's rule TM2.bR, which the kit's deck as run by drc does not see (signoff/rules/topmetal2.drc)
[decks]
own = ["signoff/rules/topmetal2.drc"]

# six taps a rail from the chip grid, on the TopMetal2 bars: three south, three north
[power]
sources.VDD = [["TopMetal2", 636.72, 37.34], ["TopMetal2", 1910.16, 37.34], ["TopMetal2", 3183.60, 37.34], ["TopMetal2", 636.72, 1869.34], ["TopMetal2", 1910.16, 1869.34], ["TopMetal2", 3183.60, 1869.34]]
sources.VSS = [["TopMetal2", 636.72, 21.34], ["TopMetal2", 1910.16, 21.34], ["TopMetal2", 3183.60, 21.34], ["TopMetal2", 636.72, 1885.34], ["TopMetal2", 1910.16, 1885.34], ["TopMetal2", 3183.60, 1885.34]]

# AXI4-Lite responses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are word aligned"

# DAC FIFO
[[crossing]]
scheme = "synchroniser"
# A pointer's top bit is the same flop in binary and in Gray, and synthesis keeps either name: top_route_12's
# netlist has write_gray[4] and read_ptr[4].
from = ["u_dac_fifo.read_gray", "u_dac_fifo.read_ptr[4]", "u_dac_fifo.underflow_toggle", "u_dac_fifo.write_gray"]
reason = "Gray pointers and the underflow toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dac_fifo.memory"]
to = ["u_dac_fifo.dac_data"]
reason = "a word is read only after its write pointer has crossed"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs carry nothing outside shift"

# planted design hazards, one review row or plan rule each
[[fault]]
name = "sample_path_extra_stage"
patch = "signoff/faults/sample_path_extra_stage.patch"
fails = "bench:run/test=workload"

# crossings does not judge Gray coding, so the FIFO testbench resolves late changes at random and flags multi-bit steps
[[fault]]
name = "dac_fifo_binary_pointer"
patch = "signoff/faults/dac_fifo_binary_pointer.patch"
command = "verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir build/dac_fifo_tb --top-module utx_dac_fifo_tb tb/utx_tb_sync2_model.sv tb/utx_dac_fifo_tb.sv rtl/utx_dac_fifo.sv && build/dac_fifo_tb/Vutx_dac_fifo_tb"
says = "bits of a synchronized bus changed in one step"

# the bench takes a uniform delay for a shifted window, so the latency checks bound into the RTL stand in
[[fault]]
name = "transport_stage_every_channel"
patch = "signoff/faults/transport_stage_every_channel.patch"
command = "bash tb/run_latency_checks.sh build/latency_checks"
says = "smp_valid 4 cycles earlier"

[[fault]]
name = "axil_phase_late"
patch = "signoff/faults/axil_phase_late.patch"
fails = "bench:run/test=ports,seed=2"

[[fault]]
name = "tready_from_queue_full"
patch = "signoff/faults/tready_from_queue_full.patch"
fails = "bench:run/test=ports,seed=2"

[[fault]]
name = "space_from_full_flag"
patch = "signoff/faults/space_from_full_flag.patch"
fails = "bench:run/test=ports,seed=2"

[[fault]]
name = "space_during_padding"
patch = "signoff/faults/space_during_padding.patch"
fails = "bench:run/test=ports,seed=2"

[[fault]]
name = "short_packet_not_padded"
patch = "signoff/faults/short_packet_not_padded.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "late_burst_sent"
patch = "signoff/faults/late_burst_sent.patch"
fails = "bench:run/test=late+underrun"

[[fault]]
name = "late_test_once"
patch = "signoff/faults/late_test_once.patch"
fails = "bench:run/test=ports,seed=2"

[[fault]]
name = "one_lead_for_all_rates"
patch = "signoff/faults/one_lead_for_all_rates.patch"
fails = "bench:run/test=rates"

[[fault]]
name = "integer_offset_ignored"
patch = "signoff/faults/integer_offset_ignored.patch"
fails = "bench:run/test=ranging+offset"

[[fault]]
name = "one_scdma_lead"
patch = "signoff/faults/one_scdma_lead.patch"
fails = "bench:run/test=frames"
