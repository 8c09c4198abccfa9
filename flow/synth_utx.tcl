# Synthesis with clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and flatten
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# Refuse memories left to flip-flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Map to generic gates
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# Let the enable of reset-first registers include the reset
# A gated clock must still reach a register in reset, so enables that the reset overrides are
# widened to enable or reset. Every other register type stays as it is.
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_???_} 01 -cell {$_DFFE_??_} 01 \
  -cell {$_DFFE_????_} 01 -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01 \
  -cell {$_DFFSR_???_} 01 -cell {$_DFFSRE_????_} 01
opt_merge
opt_clean

# Keep a register enable where an input port drives the enable through logic alone
# A clock gate's clock pin leads its registers by the gate and the tree below it, while an input's
# budget counts from the registers' mean clock arrival. An enable that comes from such an input
# therefore has less time at a gate than at the registers' own data inputs. Registers whose enable
# the inputs named by CLOCK_GATE_FREE_INPUTS (a Yosys name pattern) reach through logic alone keep
# a multiplexer at D and get no clock gate.
set free_inputs [env_var_or_empty CLOCK_GATE_FREE_INPUTS]
if { $free_inputs != "" } {
  select -set free_cone i:$free_inputs %coe*
  select -set free_registers @free_cone %co1:+\[E\] @free_cone %d
  set free [tee -q -s result.string select -list @free_registers]
  puts "Registers with an enable from inputs $free_inputs, kept without a clock gate:\
    [llength [split [string trim $free] \n]]"
  dffunmap -ce-only @free_registers
}

# Gate clocks of registers that share an enable
puts "Inferring clock gates on $::env(CLOCK_GATE_CELL)"
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK \
  -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
set gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]
puts "Clock gates: [llength [split [string trim $gates] \n]]"

# Open every gate in test mode
foreach gate [split [string trim $gates] \n] {
  if { $gate == "" } {
    continue
  }
  set cell [lindex [split $gate /] 1]
  connect -port $cell SCE $::env(CLOCK_GATE_TEST_PORT)
}

# Map registers and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
