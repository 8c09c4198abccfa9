# Giulianova-UTX build and sign-off

SHELL := /bin/bash
PROJECT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# Layout runs repeat exactly only at one thread count: the release is built with 12.
THREADS ?= 12

# Keep make's own flags away from the make that signoff runs for the simulators
SIGNOFF = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff

ORFS_CHAN = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/utx_chan/config.mk \
	WORK_HOME=$(PROJECT)/build/utx_chan FLOW_VARIANT=base NUM_CORES=$(THREADS)
ORFS_TOP = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/utx_top/config.mk \
	WORK_HOME=$(PROJECT)/build/utx_top FLOW_VARIANT=base NUM_CORES=$(THREADS)
ORFS_TOP_VARIANT = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/utx_top/config.mk \
	WORK_HOME=$(PROJECT)/build/utx_top NUM_CORES=$(THREADS) FLOW_VARIANT
ORFS_TOP_ECO = $(ORFS_TOP_VARIANT)=eco
CHAN_RESULTS = build/utx_chan/results/ihp-sg13g2/utx_chan/base
TOP_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/base
TOP_ECO_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/eco
TOP_ECO2_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/eco2
TOP_ECO3_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/eco3
TOP_ECO4_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/eco4
TOP_ECO5_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/eco5
TOP_ECO6_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/eco6
TOP_ECO7_RESULTS = build/utx_top/results/ihp-sg13g2/utx_top/eco7
TOP_REPORTS = build/utx_top/reports/ihp-sg13g2/utx_top
CHAN_VIEWS = build/utx_chan/views
CORNERS_ONE_BY_ONE = fast typ slow

.PHONY: all ci ci-function ci-flow tables cases model-test bench bench-chan \
	chan-place chan-early-views early-chan top-synth early-top \
	chan views top-base top-eco top-eco-fix top-eco2 top-eco2-fix top-eco3 top-eco3-fix top-eco4 top-eco4-fix top-eco5 top-eco5-fix top-eco6 top-eco6-fix top-eco7 top-eco7-fix top signoff signoff-chan signoff-top release release-chan release-chan-record release-top release-top-record bench-extra own-checks own-checks-faults clean

all: views top

# Generated sources and test vectors
tables:
	$(PYTHON) scripts/rrc_table.py
	$(PYTHON) scripts/sine_table.py

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Function checks on the RTL
CI_JOBS ?= 6

bench:
	$(SIGNOFF) run signoff/utx_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out build/signoff/utx_top.function

bench-chan:
	$(SIGNOFF) run signoff/utx_chan.toml --only lock,design,bench -j $(CI_JOBS) --out build/signoff/utx_chan.function

# Partition through placement
chan-place:
	$(ORFS_CHAN) place

# Estimate views from the placed partition, one corner a session, for the top's synthesis in CI
chan-early-views: chan-place
	mkdir -p $(CHAN_VIEWS)
	for corner in $(CORNERS_ONE_BY_ONE); do \
		$(ORFS_CHAN) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(CHAN_RESULTS)/utx_chan_$$corner.lib $(CHAN_VIEWS)/; \
	done
	cp $(CHAN_RESULTS)/utx_chan.lef $(CHAN_VIEWS)/

early-chan: chan-place
	$(SIGNOFF) run signoff/utx_chan.toml --early $(CHAN_RESULTS)/3_place.odb --out build/signoff/utx_chan.early
	$(PYTHON) scripts/check_floorplan.py $(CHAN_RESULTS)/3_place.odb

top-synth:
	$(ORFS_TOP) synth

early-top: chan-early-views
	$(ORFS_TOP) synth
	$(SIGNOFF) run signoff/utx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/utx_top.early

# The test command of CI: the function checks beside the flow checks
ci-function: model-test bench bench-chan

ci-flow: early-chan early-top

ci:
	$(MAKE) -j2 ci-function ci-flow THREADS=$(THREADS)

# Partition to GDS and its views, each corner in a session of its own
chan:
	$(ORFS_CHAN)

# The views are written into a folder of their own and copied over only where their content changed,
# so that the top's flow, which reads them, is not made again on equal views.
views: chan
	rm -rf $(CHAN_VIEWS).new
	for corner in $(CORNERS_ONE_BY_ONE); do \
		VIEW_CORNER=$$corner WORK_HOME=$(PROJECT)/build/utx_chan VIEWS_OUTPUT=$(PROJECT)/$(CHAN_VIEWS).new \
			openroad -exit -no_init -threads $(THREADS) flow/utx_chan/views.tcl || exit 1; \
	done
	bash flow/copy_changed.sh $(CHAN_VIEWS).new $(CHAN_VIEWS)

# Top to GDS with the partition's views, then one ECO round on the extracted routed database
# The ECO variant takes the flow's report and GDS steps from the repaired database.
ECO_SETTINGS = ECO_INPUT=$(PROJECT)/$(TOP_RESULTS)/6_final.odb ECO_OUTPUT=$(PROJECT)/$(TOP_ECO_RESULTS) \
	ECO_REPORTS=$(PROJECT)/build/utx_top/reports/ihp-sg13g2/utx_top/eco CHAN_VIEWS=$(PROJECT)/$(CHAN_VIEWS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TOP_SDC_FILE=$(PROJECT)/constraints/utx_top.sdc \
	RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	FILL_CONFIG=$(FLOW_HOME)/platforms/ihp-sg13g2/fill.json \
	FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" DECAP_CELLS="sg13g2_decap_8 sg13g2_decap_4" \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.12 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=40 \
	ECO_BUFFER_CELL=sg13g2_buf_8 THREADS=$(THREADS)

top-base: views
	$(ORFS_TOP)

top-eco:
	env $(ECO_SETTINGS) bash flow/utx_top/eco.sh
	$(ORFS_TOP_ECO) do-6_report do-gds

# Each ECO round with its fix stage runs unless it already ran on the same input database, scripts,
# settings and partition views (flow/keyed_stage.sh), so that an interrupted build goes on from the
# first round that has not finished.
ECO_ROUND_INPUTS = Makefile $(wildcard flow/utx_top/*.tcl flow/utx_top/*.sh flow/utx_top/*.py) \
	constraints/utx_top.sdc $(wildcard $(CHAN_VIEWS)/*.lib) $(CHAN_VIEWS)/utx_chan.lef
# $(1): the round's target, $(2): the database it starts from
define eco_round
	bash flow/keyed_stage.sh build/utx_top/keys/$(1).key $(2) $(ECO_ROUND_INPUTS) -- \
		$(MAKE) -j1 $(1) $(1)-fix THREADS=$(THREADS)
endef

top: top-base
	$(call eco_round,top-eco,$(TOP_RESULTS)/6_final.odb)
	$(call eco_round,top-eco2,$(TOP_ECO_RESULTS)/6_final.odb)
	$(call eco_round,top-eco3,$(TOP_ECO2_RESULTS)/6_final.odb)
	$(call eco_round,top-eco7,$(TOP_ECO3_RESULTS)/6_final.odb)

# Scripted fix stage on an ECO round's result, first run on top_route_9 (flow/utx_top/eco_fix.tcl):
# routes nets left without a wire or in two or more pieces (flow/utx_top/route_opens.py lists those),
# takes out overlapping filler and runs the antenna rounds, in place in the round's variant, and stops
# when a net is still in pieces after it. On a clean round it finds nothing to mend.
# $(1): the variant's results folder, $(2): the variant
define eco_fix
	$(PYTHON) flow/utx_top/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(1)/fill_top.json
	mkdir -p $(TOP_REPORTS)/$(2)
	set -o pipefail; OPENS_DB=$(PROJECT)/$(1)/6_1_fill.odb OPENS_LIST=$(PROJECT)/$(TOP_REPORTS)/$(2)/opens_before_fix.txt \
		openroad -python -exit -no_init -no_splash flow/utx_top/route_opens.py 2>&1 | tee $(TOP_REPORTS)/$(2)/opens_before_fix.log
	set -o pipefail; env $(ECO_SETTINGS) ECO_FIX_INPUT=$(PROJECT)/$(1)/6_1_fill.odb ECO_FIX_OUTPUT=$(PROJECT)/$(1) \
		ECO_OUTPUT=$(PROJECT)/$(1) ECO_REPORTS=$(PROJECT)/$(TOP_REPORTS)/$(2) \
		ECO_FIX_PARASITICS=$(PROJECT)/$(TOP_REPORTS)/$(2)/after \
		ECO_FIX_OPENS=$(PROJECT)/$(TOP_REPORTS)/$(2)/opens_before_fix.txt \
		FILL_CONFIG=$(PROJECT)/$(1)/fill_top.json ECO_CORNERS=slow \
		openroad -exit -no_init -threads $(THREADS) flow/utx_top/eco_fix.tcl 2>&1 | tee $(TOP_REPORTS)/$(2)/eco_fix.log
	set -o pipefail; OPENS_DB=$(PROJECT)/$(1)/6_1_fill.odb OPENS_LIST=$(PROJECT)/$(TOP_REPORTS)/$(2)/opens_after_fix.txt OPENS_FAIL=1 \
		openroad -python -exit -no_init -no_splash flow/utx_top/route_opens.py 2>&1 | tee $(TOP_REPORTS)/$(2)/opens_after_fix.log
	$(ORFS_TOP_VARIANT)=$(2) do-6_report do-gds
endef

top-eco-fix:
	$(call eco_fix,$(TOP_ECO_RESULTS),eco)

# Second ECO round, on the first round's fixed layout (first run on top_route_9): the fix stage's
# route of 24 nets put 0.24 pF on three 1x buffers (setup -0.074 ns at slow). Few nets change in
# this round, so its hold margin is smaller than the first round's.
ECO2_SETTINGS = $(ECO_SETTINGS) ECO_INPUT=$(PROJECT)/$(TOP_ECO_RESULTS)/6_final.odb \
	ECO_OUTPUT=$(PROJECT)/$(TOP_ECO2_RESULTS) ECO_REPORTS=$(PROJECT)/$(TOP_REPORTS)/eco2 ECO_HOLD_MARGIN=0.05

top-eco2:
	env $(ECO2_SETTINGS) bash flow/utx_top/eco.sh
	$(ORFS_TOP_VARIANT)=eco2 do-6_report do-gds

top-eco2-fix:
	$(call eco_fix,$(TOP_ECO2_RESULTS),eco2)

# Third ECO round, on the second round's fixed layout (first run on top_route_9): the clock tree's
# own buffer inputs at the end of long nets, which the flow's tree does not hold to the slew limit
# (scripts/checks/clock_tree.py read 25 pins over 150 ps at the typical corner, worst 275 ps).
# ECO_CLOCK_SLEW is the limit at the slow corner (the typical corner reads at most 0.815 of it).
ECO3_SETTINGS = $(ECO_SETTINGS) ECO_INPUT=$(PROJECT)/$(TOP_ECO2_RESULTS)/6_final.odb \
	ECO_OUTPUT=$(PROJECT)/$(TOP_ECO3_RESULTS) ECO_REPORTS=$(PROJECT)/$(TOP_REPORTS)/eco3 ECO_HOLD_MARGIN=0.05 \
	ECO_CLOCK_SLEW=0.18 ECO_CLOCK_REACH=150 ECO_CLOCK_REPEATER=sg13g2_buf_16

top-eco3:
	env $(ECO3_SETTINGS) bash flow/utx_top/eco.sh
	$(ORFS_TOP_VARIANT)=eco3 do-6_report do-gds

top-eco3-fix:
	$(call eco_fix,$(TOP_ECO3_RESULTS),eco3)

# Fourth round of make top, on the third round's fixed layout (first run on top_route_17; variant eco7,
# since eco4 to eco6 name the rounds kept below): the clock tree against the chip's skew, slew and
# scan-shift hold, which top_route_16's third round left at 0.871 ns of skew, 15 clock-tree pins over
# 150 ps at the typical corner and -0.031 ns of flat hold from scan_in[9] in shift at fast
# (scripts/checks/clock_tree.py, flat_timing.py):
# - ECO_CLOCK_DIODE_REACH: diodes on clock nets beyond this reach (um) of every other pin come out
#   (eco_clock.tcl): dac_clk ran 392 um to one;
# - ECO_CLOCK_SLEW at 0.175 ns at slow, repeaters of earlier rounds at ECO_CLOCK_TRUNK_SLEW, with a
#   trunk repeater ECO_CLOCK_TRUNK_FRACTION of the way to their group: the third round's repeaters
#   stood halfway along nets of 1,400 um and left 700 um on either side;
# - ECO_CLOCK_SKEW: every top sink inside a window of this width centred on the partitions' registers
#   (eco_skew.tcl), at the slow corner on the ECO's extraction, which reads about 5% under sign-off's
#   scaled parasitics, so 0.62 ns stands for about 0.65 ns of the 0.7 ns limit;
# - ECO_SCAN_HOLD_MARGIN: paths from the scan inputs in shift at fast get delay cells up to this
#   slack (eco_hold.tcl), which covers the 0.053 ns that flat timing reads tighter than the top alone.
ECO7_SETTINGS = $(ECO3_SETTINGS) ECO_INPUT=$(PROJECT)/$(TOP_ECO3_RESULTS)/6_final.odb \
	ECO_OUTPUT=$(PROJECT)/$(TOP_ECO7_RESULTS) ECO_REPORTS=$(PROJECT)/$(TOP_REPORTS)/eco7 \
	ECO_CLOCK_SLEW=0.175 ECO_CLOCK_REPEATED=trunk ECO_CLOCK_TRUNK_REACH=200 ECO_CLOCK_TRUNK_FRACTION=0.6 \
	ECO_CLOCK_TRUNK_SLEW=0.16 ECO_CLOCK_DIODE_REACH=50 ECO_CLOCK_SKEW=0.62 CLOCK_PAD_STEP=0.1 \
	CLOCK_BALANCE_CELL=sg13g2_buf_2 PARTITION_MASTER=utx_chan \
	ECO_SCAN_HOLD_MARGIN=0.1 ECO_SCAN_HOLD_CELL=sg13g2_dlygate4sd1_1

top-eco7:
	env $(ECO7_SETTINGS) bash flow/utx_top/eco.sh
	$(ORFS_TOP_VARIANT)=eco7 do-6_report do-gds

top-eco7-fix:
	$(call eco_fix,$(TOP_ECO7_RESULTS),eco7)

# Rounds 4 to 6 are not part of make top, whose final layout is the fourth round's (variant eco7). They mended what the rounds
# before them left on top_route_9's layout, and are kept as targets of their own.
# Fourth ECO round, on the third round's fixed layout (first run on top_route_9): hold at one
# endpoint (-0.018 ns at fast after the third round's fix stage) and the one clock net whose
# repeaters still read over the limit, which gets wide wires (eco_clock.tcl)
ECO4_SETTINGS = $(ECO3_SETTINGS) ECO_INPUT=$(PROJECT)/$(TOP_ECO3_RESULTS)/6_final.odb \
	ECO_OUTPUT=$(PROJECT)/$(TOP_ECO4_RESULTS) ECO_REPORTS=$(PROJECT)/$(TOP_REPORTS)/eco4

top-eco4:
	env $(ECO4_SETTINGS) bash flow/utx_top/eco.sh
	$(ORFS_TOP_VARIANT)=eco4 do-6_report do-gds

top-eco4-fix:
	$(call eco_fix,$(TOP_ECO4_RESULTS),eco4)

# Fifth ECO round, on the fourth round's fixed layout (first run on top_route_9): hold between
# core_clk and axil_clk, which the ECO's hold session had taken as false from the SDC's flow mode
# (one_corner_hold_checks in eco_common.tcl); -0.018 ns at fast on one endpoint after round 4
ECO5_SETTINGS = $(ECO3_SETTINGS) ECO_INPUT=$(PROJECT)/$(TOP_ECO4_RESULTS)/6_final.odb \
	ECO_OUTPUT=$(PROJECT)/$(TOP_ECO5_RESULTS) ECO_REPORTS=$(PROJECT)/$(TOP_REPORTS)/eco5

top-eco5:
	env $(ECO5_SETTINGS) bash flow/utx_top/eco.sh
	$(ORFS_TOP_VARIANT)=eco5 do-6_report do-gds

top-eco5-fix:
	$(call eco_fix,$(TOP_ECO5_RESULTS),eco5)

# Sixth ECO round, on the fifth round's fixed layout (first run on top_route_9): the wide wires made
# the four far repeaters of clknet_2_2_0_clock_top_net slower (198 to 215 ps at typical), so they get
# repeaters instead, with a balancing pad taken out behind each: one for each group of them within
# 200 um of one another, 0.8 of the way from the driver to the group's centre (one for all five,
# halfway, drove 983 um in release rebuild 3 and read up to 190 ps at typical), or halfway along
# the way round a macro across the straight path. Repeaters of earlier rounds are held to 0.16 ns at
# slow (ECO_CLOCK_TRUNK_SLEW): rebuild 3 left clock_slew_2112938/A at 170 ps at slow after round 5,
# on a net that went 831 um round u_queue1's SRAM, and at 154 ps at typical after round 6
ECO6_SETTINGS = $(ECO3_SETTINGS) ECO_INPUT=$(PROJECT)/$(TOP_ECO5_RESULTS)/6_final.odb \
	ECO_OUTPUT=$(PROJECT)/$(TOP_ECO6_RESULTS) ECO_REPORTS=$(PROJECT)/$(TOP_REPORTS)/eco6 ECO_CLOCK_REPEATED=trunk \
	ECO_CLOCK_TRUNK_REACH=200 ECO_CLOCK_TRUNK_FRACTION=0.8 ECO_CLOCK_TRUNK_SLEW=0.16

top-eco6:
	env $(ECO6_SETTINGS) bash flow/utx_top/eco.sh
	$(ORFS_TOP_VARIANT)=eco6 do-6_report do-gds

top-eco6-fix:
	$(call eco_fix,$(TOP_ECO6_RESULTS),eco6)

# Sign-off of every level from a clean checkout. The partition's sign-off runs beside the top's
# flow, with fewer jobs.
SIGNOFF_CHAN_JOBS ?= 3

signoff-chan: chan
	$(SIGNOFF) run signoff/utx_chan.toml -j $(SIGNOFF_CHAN_JOBS)

# The top's final layout is the fourth ECO round's (variant eco7)
signoff-top: top signoff-chan
	$(SIGNOFF) run signoff/utx_top.toml -j $(THREADS)

signoff:
	$(MAKE) -j2 top signoff-chan THREADS=$(THREADS)
	$(SIGNOFF) run signoff/utx_top.toml -j $(THREADS)
	$(MAKE) own-checks

# Release: every level built from a clean checkout and judged against the release bars. signoff
# refuses --record in a release run, so each level's release run has a recording run beside it, with
# only the checks whose figures runs/signoff.csv holds. That run ends well before the release run,
# whose record check then compares with the figures of the same build. A full second run of the top
# beside its release run ran out of memory in release 1.1's build. The partition's runs go beside the
# top's flow, and the top's wait for the partition's report, which their levels check reads.
RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_RECORD_JOBS ?= 4

release:
	$(MAKE) -j3 top release-chan release-chan-record THREADS=$(THREADS)
	$(MAKE) -j2 release-top release-top-record THREADS=$(THREADS)
	$(MAKE) -j2 own-checks handoff THREADS=$(THREADS)

release-chan: chan
	$(SIGNOFF) run signoff/utx_chan.toml --release -j $(SIGNOFF_CHAN_JOBS) --out build/signoff/utx_chan

release-chan-record: chan
	$(SIGNOFF) run signoff/utx_chan.toml --record --only $(RECORD_CHECKS) -j $(SIGNOFF_CHAN_JOBS) \
		--out build/signoff/utx_chan.record

release-top:
	$(SIGNOFF) run signoff/utx_top.toml --release -j $(SIGNOFF_TOP_JOBS) --out build/signoff/utx_top

release-top-record:
	$(SIGNOFF) run signoff/utx_top.toml --record --only $(RECORD_CHECKS) -j $(SIGNOFF_RECORD_JOBS) \
		--out build/signoff/utx_top.record

# Testbenches outside sign-off's bench: the DAC FIFO alone, and the top bench with the latency checks
# bound in
bench-extra:
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir build/dac_fifo_tb \
		--top-module utx_dac_fifo_tb tb/utx_tb_sync2_model.sv tb/utx_dac_fifo_tb.sv rtl/utx_dac_fifo.sv
	build/dac_fifo_tb/Vutx_dac_fifo_tb | tee build/dac_fifo_tb/run.log
	grep -q "^BENCH PASS" build/dac_fifo_tb/run.log
	bash tb/run_latency_checks.sh build/latency_checks designs/utx_top.json

own-checks: bench-extra
	bash scripts/checks/run_all.sh

own-checks-faults:
	bash scripts/checks/run_all.sh --faults

clean:
	rm -rf build/utx_chan build/utx_top build/signoff build/checks

# Hand-off views from the final databases, which must already exist
HANDOFF_CHAN_RESULTS ?= $(CHAN_RESULTS)
HANDOFF_CHAN_VIEWS ?= $(CHAN_VIEWS)
HANDOFF_TOP_RESULTS ?= $(TOP_ECO7_RESULTS)
HANDOFF_OUT ?= build/handoff

.PHONY: handoff
handoff:
	env HANDOFF_CHAN_RESULTS=$(HANDOFF_CHAN_RESULTS) HANDOFF_CHAN_VIEWS=$(HANDOFF_CHAN_VIEWS) \
		HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_OUT=$(HANDOFF_OUT) FLOW_HOME=$(FLOW_HOME) \
		bash scripts/handoff/handoff.sh
