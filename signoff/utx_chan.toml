# utx_chan sign-off configuration
include = "signoff/utx_chan.limits.toml"
design = "designs/utx_chan.json"

[files]
synth = "build/utx_chan/results/ihp-sg13g2/utx_chan/base/1_2_yosys.v"
odb = "build/utx_chan/results/ihp-sg13g2/utx_chan/base/6_final.odb"
gds = "build/utx_chan/results/ihp-sg13g2/utx_chan/base/6_final.gds"

# The kit's rule TM2.bR, which the kit's deck as run by drc does not see (signoff/rules/topmetal2.drc)
[decks]
own = ["signoff/rules/topmetal2.drc"]

[[mode]]
name = "func"
sdc = ["constraints/utx_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utx_chan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/utx_chan.sdc"]

# the queues of the top, which the partition's bench builds around it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# memory BIST with faulty SRAMs: tb/utx_tb_stuck_srams.sv stands in for the kit's SRAM models and sticks read bit 5
# at 1 in the SRAMs set in +stuck_srams (BIST_STATUS numbering); bist_fail must rise and BIST_STATUS name them alone.
# 0442 is one SRAM of each kind (queue 1, u_chan0's coefficient RAM, u_chan2's frame buffer 0), ffff is all 16.
[[extra_bench]]
top = "utx_tb"
files = [
  "rtl/utx_sync2.sv",
  "rtl/utx_reset_sync.sv",
  "rtl/utx_clock_gate.sv",
  "rtl/utx_clocks.sv",
  "rtl/utx_sram_2p256x32.sv",
  "rtl/utx_burst_queue.sv",
  "rtl/utx_ingress.sv",
  "rtl/utx_scheduler.sv",
  "rtl/utx_regs.sv",
  "rtl/utx_sample_path.sv",
  "rtl/utx_dac_fifo.sv",
  "rtl/utx_mbist.sv",
  "rtl/utx_top.sv",
  "tb/utx_tb_axil_master.sv",
  "tb/utx_tb_stream_driver.sv",
  "tb/utx_tb_dac_monitor.sv",
  "tb/utx_tb.sv",
  "tb/utx_tb_stuck_srams.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=bist_stuck +stuck_srams=0442", "+test=bist_stuck +stuck_srams=ffff"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ports, registered on both sides; the top keeps the rest of the cycle
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# planted design hazards, one review row each
[[fault]]
name = "shadow_write_during_commit"
patch = "signoff/faults/shadow_write_during_commit.patch"
fails = "bench:run/test=commit"

[[fault]]
name = "frame_not_cleared"
patch = "signoff/faults/frame_not_cleared.patch"
fails = "bench:run/test=frames"

[[fault]]
name = "burst_not_cut_at_swap"
patch = "signoff/faults/burst_not_cut_at_swap.patch"
fails = "bench:run/test=unfinished+overflow"

[[fault]]
name = "codes_not_hopped"
patch = "signoff/faults/codes_not_hopped.patch"
fails = "bench:run/test=frames"

[[fault]]
name = "held_chip_restarted"
patch = "signoff/faults/held_chip_restarted.patch"
fails = "bench:run/test=resets+fraction+grid+boundary,seed=5"

[[fault]]
name = "fraction_not_applied"
patch = "signoff/faults/fraction_not_applied.patch"
fails = "bench:run/test=ranging+offset"

[[fault]]
name = "tdma_fraction_from_descriptor"
patch = "signoff/faults/tdma_fraction_from_descriptor.patch"
fails = "bench:run/test=ranging+offset"

# the bench takes a uniform delay for a shifted window, so the latency checks bound into the RTL stand in
[[fault]]
name = "output_stage_with_valid"
patch = "signoff/faults/output_stage_with_valid.patch"
command = "bash tb/run_latency_checks.sh build/latency_checks"
says = "tb_sample 9 cycles earlier"

# a data stage without its valid shifts every sample by one place, which the DAC windows' crossing slack hides;
# the latency-checks build compares each summed sample at its exact global sample number
[[fault]]
name = "sample_data_lags_valid"
patch = "signoff/faults/sample_data_lags_valid.patch"
command = "bash tb/run_latency_checks.sh build/latency_checks"
says = "summed sample at global sample"
