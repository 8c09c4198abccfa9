# utx_top sign-off configuration
include = "signoff/utx_top.limits.toml"
design = "designs/utx_top.json"
patience = 4

[files]
synth = "build/utx_top/results/ihp-sg13g2/utx_top/base/1_2_yosys.v"
odb = "build/utx_top/results/ihp-sg13g2/utx_top/eco/6_final.odb"
gds = "build/utx_top/results/ihp-sg13g2/utx_top/eco/6_final.gds"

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
reason = "both resets assert asynchronously and release through two-stage synchronizers"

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

# six taps a rail from the chip grid, on the TopMetal2 bars: three south, three north
[power]
sources.VDD = [["TopMetal2", 658.16, 37.34], ["TopMetal2", 1974.48, 37.34], ["TopMetal2", 3290.80, 37.34], ["TopMetal2", 658.16, 1879.64], ["TopMetal2", 1974.48, 1879.64], ["TopMetal2", 3290.80, 1879.64]]
sources.VSS = [["TopMetal2", 658.16, 21.34], ["TopMetal2", 1974.48, 21.34], ["TopMetal2", 3290.80, 21.34], ["TopMetal2", 658.16, 1863.64], ["TopMetal2", 1974.48, 1863.64], ["TopMetal2", 3290.80, 1863.64]]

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
from = ["u_dac_fifo.read_gray", "u_dac_fifo.read_ptr[4]", "u_dac_fifo.underflow_toggle", "u_dac_fifo.write_gray", "u_dac_fifo.write_ptr[4]"]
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
