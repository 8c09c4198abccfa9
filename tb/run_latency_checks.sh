#!/bin/bash
# Top testbench with the latency checks bound in
# usage: tb/run_latency_checks.sh [OUT [DESIGN]], from the project's root; DESIGN is a design file,
# designs/utx_top.json (the frozen design) unless given
set -u
out=${1:-build/latency_checks}
design=${2:-designs/utx_top.json}
[ -s "$design" ] || { echo "latency checks: no design file $design"; exit 1; }
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

# Take the sources and runs from the top's design file
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design") \
  || { echo "latency checks: can't read $design"; exit 1; }
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# Build with the kit's SRAM models and the clock gate model
echo "latency checks: building in $out"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $out/obj --prefix Vbench \
  --top-module utx_tb -o bench -Irtl -Itb +define+UTX_LATENCY_CHECKS \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v scripts/checks/cell_models.v $files tb/utx_latency_checks.sv > $out/build.log 2>&1 \
  || { echo "latency checks: verilator failed, see $out/build.log"; exit 1; }
make -s -C $out/obj -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_GLOBAL=-O0 > $out/compile.log 2>&1 \
  || { echo "latency checks: compile failed, see $out/compile.log"; exit 1; }

# Run every bench run; a run passes on BENCH PASS with no error line
failed=0
for args in "${runs[@]}"; do
  log=$out/run.$(echo $args | tr -d '+' | tr ' ' ',').log
  timeout 600 $out/obj/bench +verilator+seed+1 $args +period_ns=7.512 > $log 2>&1
  if [ "$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)" = "BENCH PASS" ] && ! grep -q -E '%Error|ERROR' $log; then
    echo "latency checks: $args passes"
  else
    echo "latency checks: $args fails"
    grep -m 3 -E '%Error|ERROR' $log
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "LATENCY CHECKS FAIL"
  exit 1
fi
echo "LATENCY CHECKS PASS"
