#!/usr/bin/env bash
# Project sign-off scripts
set -u -o pipefail
cd "$(dirname "$0")/../.."
checks=scripts/checks
cases=tests/cases/checks
python=${PYTHON:-python3}
logs=${CHECK_LOGS:-build/checks}
export CHECK_LOGS=$logs
mkdir -p "$logs"

faults=0
placed_chan=""
placed_top=""
synth_arguments=()
final_top=build/utx_top/results/ihp-sg13g2/utx_top/eco7
final_chan=build/utx_chan/results/ihp-sg13g2/utx_chan/base
signoff_top=build/signoff/utx_top
signoff_chan=build/signoff/utx_chan
while [ $# -gt 0 ]; do
  case "$1" in
    --faults) faults=1; shift ;;
    --placed) placed_chan=$2; placed_top=$3; shift 3 ;;
    --synth) synth_arguments=(--partition "$2" --top "$3"); shift 3 ;;
    --final) final_chan=$2; final_top=$3; shift 3 ;;
    --signoff) signoff_chan=$2; signoff_top=$3; shift 3 ;;
    *) echo "usage: $0 [--faults] [--placed PARTITION_ODB TOP_ODB] [--synth PARTITION_V TOP_V]" \
         "[--final PARTITION_FOLDER TOP_FOLDER] [--signoff PARTITION_FOLDER TOP_FOLDER]" >&2; exit 2 ;;
  esac
done

passed=0
failed=0
summary=()

# Run one check, which must end as expected: pass, fail on its figure, or fail for the reason given
run() {
  local name=$1 expect=$2
  shift 2
  local log=$logs/$name.log
  echo "== $name: $*"
  "$python" "$@" 2>&1 | tee "$log"
  local code=${PIPESTATUS[0]}
  local line
  line=$(grep -E "^[a-z_]+ (PASS|FAIL): " "$log" | tail -n 1)
  local ok=0
  case "$expect" in
    pass) [ "$code" -eq 0 ] && [ -n "$line" ] && ok=1 ;;
    fail) [ "$code" -eq 1 ] && [ -n "$line" ] && ! grep -q "could not run" <<<"$line" && ok=1 ;;
    *) [ "$code" -eq 1 ] && grep -q -- "$expect" <<<"$line" && ok=1 ;;
  esac
  if [ "$ok" -eq 1 ]; then
    passed=$((passed + 1))
    summary+=("ok    $name: ${line:-no summary line}")
  else
    failed=$((failed + 1))
    summary+=("MISS  $name (exit $code, expected $expect): ${line:-no summary line}")
  fi
}

# Pick the layouts to judge
# Final layouts: the top after its ECO and the partition, with the netlists and parasitics that sign-off
# extracted from them. Decap counts against each level's routed database before fill: the partition's
# 5_2_route.odb, and for the top the one that its last ECO stage writes after its last detailed route
# (5_3_eco_route.odb). Against the top's database before its ECO, which the ECO refills under other
# places, top_route_9 read 205 of 8154 gaps without decap; against the ECO's placed database, 11.
echo "== final layouts in $final_chan and $final_top, extracted in $signoff_chan and $signoff_top"
netlist_arguments=(--partition "$final_chan/6_final.v" --top "$final_top/6_final.v")
scan_arguments=("${netlist_arguments[@]}")
flat_arguments=(--partition "$signoff_chan/layout/final.v" --top "$signoff_top/layout/final.v"
  --partition-parasitics "$signoff_chan/parasitics" --top-parasitics "$signoff_top/parasitics")
spare_arguments=(--partition "$final_chan/6_final.odb" --top "$final_top/6_final.odb")
decap_arguments=("${spare_arguments[@]}" --partition-routed "$final_chan/5_2_route.odb"
  --top-routed "$final_top/5_3_eco_route.odb")
if [ -n "$placed_chan" ]; then
  echo "== placed databases $placed_chan and $placed_top: a trial of the layout checks"
  scan_arguments=(--partition-odb "$placed_chan" --top-odb "$placed_top")
  flat_arguments=("${scan_arguments[@]}")
  spare_arguments=(--partition "$placed_chan" --top "$placed_top")
  decap_arguments=(--partition "$placed_chan" --top "$placed_top" --partition-routed none --top-routed none)
fi

if [ "$faults" -eq 0 ]; then
  # Sign-off: every check must pass
  run xprop pass $checks/xprop.py "${netlist_arguments[@]}"
  run mbist_synth pass $checks/mbist_netlist.py --stage synth "${synth_arguments[@]}"
  run mbist_final pass $checks/mbist_netlist.py --stage final "${netlist_arguments[@]}"
  run scan_shift pass $checks/scan_shift.py "${scan_arguments[@]}"
  run flat_timing pass $checks/flat_timing.py "${flat_arguments[@]}"
  run clock_tree pass $checks/clock_tree.py "${flat_arguments[@]}"
  run spares pass $checks/spares.py "${spare_arguments[@]}"
  run decap pass $checks/decap.py "${decap_arguments[@]}"
  run ir_split pass $checks/ir_split.py --partition-report "$signoff_chan/report.json" \
    --top-report "$signoff_top/report.json"
  run bench_case pass $checks/bench_case.py --test boundary
  run utilization pass $checks/utilization.py --partition "$final_chan/6_final.odb"
else
  # Faults: each check must catch what is planted in it or in its bad case
  run xprop_fault fail $checks/xprop.py --plant "${netlist_arguments[@]}"
  run mbist_fault "clean run: bist_fail 1, BIST_STATUS 0x80000003 (failing u_chan3.coefficient RAM)" \
    $checks/mbist_netlist.py --stage synth --plant coefficient "${synth_arguments[@]}"
  run mbist_final_queue "clean run: bist_fail 1, BIST_STATUS 0x00020003 (failing u_queue1)" \
    $checks/mbist_netlist.py --stage final --plant queue "${netlist_arguments[@]}"
  run mbist_final_frame "clean run: bist_fail 1, BIST_STATUS 0x08000003 (failing u_chan2.frame buffer 1)" \
    $checks/mbist_netlist.py --stage final --plant frame "${netlist_arguments[@]}"
  run mbist_final_coefficient "clean run: bist_fail 1, BIST_STATUS 0x80000003 (failing u_chan3.coefficient RAM)" \
    $checks/mbist_netlist.py --stage final --plant coefficient "${netlist_arguments[@]}"
  run scan_shift_fault fail $checks/scan_shift.py --levels utx_chan --plant "${scan_arguments[@]}"
  run flat_timing_fault "setup WNS .* at u_chan3/" $checks/flat_timing.py --modes func --corners slow --plant \
    "${flat_arguments[@]}"
  run clock_tree_fault "latest at u_chan0/.*clock slew worst [0-9]* ps at u_chan0/" $checks/clock_tree.py \
    --modes func --corners slow --plant insertion,slew "${flat_arguments[@]}"
  run spares_good pass $checks/spares.py --levels utx_chan --partition $cases/spares_good.def
  run spares_far fail $checks/spares.py --levels utx_chan --partition $cases/spares_far.def
  run spares_incomplete fail $checks/spares.py --levels utx_chan --partition $cases/spares_incomplete.def
  run spares_untied fail $checks/spares.py --levels utx_chan --partition $cases/spares_untied.def
  run spares_in_use pass $checks/spares.py --levels utx_chan --partition $cases/spares_in_use.def
  run spares_unloaded fail $checks/spares.py --levels utx_chan --partition $cases/spares_unloaded.def
  run decap_good pass $checks/decap.py --levels utx_chan --partition $cases/decap_good.def --partition-routed none
  run decap_missing fail $checks/decap.py --levels utx_chan --partition $cases/decap_missing.def --partition-routed none
  run decap_with_fill fail $checks/decap.py --levels utx_chan --partition $cases/decap_good.def \
    --partition-routed $cases/decap_missing.def
  run decap_refilled pass $checks/decap.py --levels utx_chan --partition $cases/decap_refilled.def \
    --partition-routed $cases/decap_good.def
  run utilization_under pass $checks/utilization.py --partition $cases/utilization_under.def
  run utilization_over fail $checks/utilization.py --partition $cases/utilization_over.def
  run ir_split_good pass $checks/ir_split.py --partition-report $cases/ir_split_utx_chan.json \
    --top-report $cases/ir_split_utx_top.json
  run ir_split_object pass $checks/ir_split.py --partition-report $cases/ir_split_utx_chan_figure_object.json \
    --top-report $cases/ir_split_utx_top.json
  run ir_split_over fail $checks/ir_split.py --partition-report $cases/ir_split_utx_chan.json \
    --top-report $cases/ir_split_utx_top_over.json
  run topmetal2_close fail $checks/topmetal2.py --gds $cases/topmetal2_close.gds
  run topmetal2_beside fail $checks/topmetal2.py --gds $cases/topmetal2_beside.gds
  run topmetal2_narrow pass $checks/topmetal2.py --gds $cases/topmetal2_narrow.gds
  run topmetal2_apart pass $checks/topmetal2.py --gds $cases/topmetal2_apart.gds
  run ir_split_missing "gives no ir_drop_pct" $checks/ir_split.py --partition-report $cases/ir_split_utx_chan.json \
    --top-report $cases/ir_split_utx_top_missing.json
fi

# Print the verdicts
echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
