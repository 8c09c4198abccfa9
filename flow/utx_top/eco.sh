#!/usr/bin/env bash
# ECO round on the routed top
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-8}
mkdir -p "$ECO_OUTPUT" "$ECO_REPORTS"
run() {
  local script=$1 log=$2
  echo "eco: $script"
  if ! openroad -exit -no_init -threads "$threads" "$here/$script" > "$ECO_REPORTS/$log" 2>&1; then
    tail -n 30 "$ECO_REPORTS/$log"
    echo "eco: $script failed (log $ECO_REPORTS/$log)" >&2
    exit 1
  fi
}

# Extract the routed database
EXTRACT_INPUT=$ECO_INPUT EXTRACT_OUTPUT=$ECO_REPORTS/before run eco_extract.tcl extract_before.log

# Repair and place, then route the touched nets
ECO_CORNERS=slow run eco_repair.tcl eco_repair.log
# Hold from the scan inputs in shift mode, in a round that sets ECO_SCAN_HOLD_MARGIN
if [ -n "${ECO_SCAN_HOLD_MARGIN:-}" ]; then
  ECO_CORNERS=fast run eco_scan_hold.tcl eco_scan_hold.log
fi
ECO_CORNERS=fast run eco_hold.tcl eco_hold.log
# The top's fill rules: the platform's with denser Metal2 and Metal3 (fill_rules.py says why)
python3 "$here/fill_rules.py" "$FILL_CONFIG" "$ECO_OUTPUT/fill_top.json"
FILL_CONFIG=$ECO_OUTPUT/fill_top.json run eco_route.tcl eco_route.log
test -f "$ECO_OUTPUT/6_1_fill.odb"

# Extract the result and report its figures
EXTRACT_INPUT=$ECO_OUTPUT/6_1_fill.odb EXTRACT_OUTPUT=$ECO_REPORTS/after run eco_extract.tcl extract_after.log
ECO_CORNERS=slow run eco_figures.tcl eco_figures_slow.log
ECO_CORNERS=fast run eco_figures.tcl eco_figures_fast.log
cat "$ECO_REPORTS/eco.rpt"
