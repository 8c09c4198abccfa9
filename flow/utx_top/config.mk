# utx_top flow settings

# Design
export DESIGN_NAME = utx_top
export DESIGN_NICKNAME = utx_top
export PLATFORM = ihp-sg13g2

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/utx_top
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources: the top's own files, with the partition as a hardened block
TOP_FILES := $(shell $(PYTHON_EXE) -c 'import json; top = json.load(open("$(TOP_ROOT)/designs/utx_top.json"))["files"]; chan = json.load(open("$(TOP_ROOT)/designs/utx_chan.json"))["files"]; print(" ".join(f for f in top if f not in chan or f.endswith("_pkg.sv")))')
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(TOP_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = utx_chan

# Constraints
# UTX_MODE picks func, shift or bist; the flow mode leaves test_mode and scan_en free.
export SDC_FILE = $(TOP_ROOT)/constraints/utx_top.sdc
export UTX_MODE ?= flow

# Partition views, from the partition's own flow
CHAN_VIEWS ?= $(TOP_ROOT)/build/utx_chan/views
export CHAN_LEF = $(CHAN_VIEWS)/utx_chan.lef
export CHAN_SLOW_LIB = $(CHAN_VIEWS)/utx_chan_slow.lib
CHAN_GDS ?= $(TOP_ROOT)/build/utx_chan/results/ihp-sg13g2/utx_chan/base/6_final.gds
export PARTITION_MASTER = utx_chan

# Macros
QUEUE_RAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(QUEUE_RAM).lef $(CHAN_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(QUEUE_RAM)_slow_1p08V_125C.lib $(CHAN_VIEWS)/utx_chan_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(QUEUE_RAM)_fast_1p32V_m55C.lib $(CHAN_VIEWS)/utx_chan_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(QUEUE_RAM)_typ_1p20V_25C.lib $(CHAN_VIEWS)/utx_chan_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(QUEUE_RAM).gds $(CHAN_GDS)

# Corners: setup at slow, hold at both
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis with clock gates, as in the partition
export SYNTH_SCRIPT = $(TOP_ROOT)/flow/synth_utx.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7512
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_TEST_PORT = test_mode
export CLOCK_GATE_MIN_REGISTERS = 4
# The stream inputs' budget (3.75 ns from the registers' mean clock arrival) leaves no room for the
# lead of a gate's clock pin over its registers: the skid buffer's slots keep a register enable.
export CLOCK_GATE_FREE_INPUTS = s_axis_*

# Floorplan: four partitions in a row, 30 um apart and 20 um from the die edges, on a 2:1 die
# Width and height snap to the 0.48 um site and the 0.42 um track pitch, the core to whole rows.
export CHANNEL_WIDTH = 30
export DIE_MARGIN = 20
# The strip between the queues and the partitions is 140 um: at 100 um, 146 nets crossed u_queue1
# at placement between register-block cells that spilled under it and the strip above (top_route_10),
# and at 140 um 94 did.
export QUEUE_STRIP = 140
CHAN_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(CHAN_LEF) 2>/dev/null)
DIE_SIZE := $(shell echo $(CHAN_SIZE) | awk '{w = 4 * $$1 + 3 * $(CHANNEL_WIDTH) + 2 * $(DIE_MARGIN); w = int(w / 0.48 + 0.999) * 0.48; printf "%.2f %.2f", w, int(w / 2 / 0.42 + 0.5) * 0.42}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(shell echo $(DIE_SIZE) | awk '{printf "9.60 11.34 %.2f %.2f", $$1 - 9.6, 11.34 + int(($$2 - 21.42) / 3.78) * 3.78}')
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl

# Macro placement, blockages and power grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/blockages.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Scan chains, stitched by location before the pins are placed
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_chains.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export PLACE_DENSITY = 0.55
# The flow mode leaves test_mode free, and report_checks -from then never ends behind its clock gates.
export SKIP_REPORT_METRICS = 1

# Spare cell groups, after global placement
export SPARE_PITCH = 200
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/spares.tcl

# Clock tree: own trunk and H-tree to the partitions, the tree builder for the top's registers
# Pad buffers bring every branch of the top tree to the partitions' register latency.
export CLOCK_TRUNK_CELL = sg13g2_buf_8
export CLOCK_TAP_CELL = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 450
export CLOCK_HTREE_OFFSET = 16
export CLOCK_BALANCE_CELL = sg13g2_buf_2
export CLOCK_PAD_STEP = 0.1
export CLOCK_PAD_PERCENTILE = 99
export CLOCK_LEAF_REACH = 150
export CLOCK_SPLIT_CELL = sg13g2_buf_4
# A clock gate that drives registers directly, or whose output is over the slew limit, gets this
# buffer on its output (its cell has one size)
export CLOCK_GATE_BUFFER_CELL = sg13g2_buf_8
# The top tree aims at the partitions' clock pins plus the slow view's maximum tree path
export CLOCK_PARTITION_POINT = 1.0
# Clock pins over this slew at the slow corner, on global-route parasitics, get their net split in
# the rebalance rounds (sign-off's limit is 150 ps at the typical corner)
export CLOCK_SLEW_LIMIT = 0.15
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl

# Timing repair after the tree, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(SDC_FILE)
# Hold repair leaves 0.1 ns, because the pad buffers of the balance lie on unshared clock paths whose
# 5% derates cost up to 0.1 ns of hold at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export POST_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl

# Design repair margins
# Long nets from the south band to the partition ports come out slower once routed than the global
# route says, so repair leaves room in slew and capacitance.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PARTITION_DIODE_CELL = sg13g2_antennanp
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
# Clock rebalance at global routing: pads come out of branches whose registers lie more than
# CLOCK_REBALANCE_LATE after the partitions' registers and go into those more than
# CLOCK_REBALANCE_EARLY before them. One round: in a trial of run 9 each whole global route moved the
# top's latest registers by up to 0.27 ns (4.39, 4.50, 4.28, 4.55 ns over rounds 0 to 3), so further
# rounds chased that noise at 11 minutes each without narrowing the spread.
export CLOCK_REBALANCE_ROUNDS = 1
export CLOCK_REBALANCE_LATE = 0.15
export CLOCK_REBALANCE_EARLY = 0.2

# Diodes beside the far gates of long nets, on the global route (antennas_grt.tcl)
export LONG_NET_DIODE_SPAN = 300
export LONG_NET_DIODE_REACH = 150
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/antennas_grt.tcl

# Decap before detailed routing, plain filler after
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/decap.tcl

# Antenna repair after detailed routing, with room cleared in the decap for the diodes, 20 um either
# side of each gate as in the ECO rounds (flow/utx_top/eco_route.tcl). The detailed route behind an
# antenna round can leave one worker of an iteration running alone at one core for over an hour, in
# its set-up (FlexGCWorker init) and then in its maze search: top_route_14 with 6 um (stopped after
# 52 minutes) and with 20 um (the third iteration of round 0 over an hour, of round 1 over half an
# hour; the route and its four rounds ended after 3 h 14 min). With the diodes on long nets (above),
# top_route_15's base had one round, on 6 nets, and its route took about 10 minutes.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ANTENNA_CLEARANCE = 20
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/antennas.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill of the top's own area, to the kit's density rules
export USE_FILL = 1
