#!/usr/bin/env bash
# Hand-off views
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
here=$project/scripts/handoff
cd "$project"
python=${PYTHON_EXE:-python3}
threads=2
corners="slow typ fast"

chan_results=${HANDOFF_CHAN_RESULTS:?set HANDOFF_CHAN_RESULTS}
chan_views=${HANDOFF_CHAN_VIEWS:?set HANDOFF_CHAN_VIEWS}
top_results=${HANDOFF_TOP_RESULTS:?set HANDOFF_TOP_RESULTS}
out=${HANDOFF_OUT:?set HANDOFF_OUT}
# The modes come from each level's sign-off configuration
top_config=${HANDOFF_TOP_CONFIG:-signoff/utx_top.toml}
rules=${PDK_ROOT:?set PDK_ROOT}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

fail() {
  echo "handoff: FAIL, $*" >&2
  exit 1
}

# Check the tools and inputs
for tool in openroad git sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not on the path"
done
"$python" -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module"
inputs=(
  "$chan_results/6_final.odb" "$chan_results/6_final.gds"
  "$chan_views/utx_chan.lef" "$chan_views/utx_chan_slow.lib" "$chan_views/utx_chan_typ.lib" "$chan_views/utx_chan_fast.lib"
  "$top_results/6_final.odb" "$top_results/6_final.gds"
  "$rules" signoff/utx_chan.toml "$top_config"
)
missing=0
for input in "${inputs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "handoff: missing input $input" >&2
    missing=$((missing + 1))
  fi
done
((missing == 0)) || fail "$missing inputs missing"

# Start from an empty output folder
# The folder is removed whole, so it must hold neither the project nor any input.
target=$(realpath -m -- "$out")
[[ $target != / ]] || fail "output folder $out is the root"
case $project/ in
  "$target"/*) fail "output folder $out holds the project" ;;
esac
for input in "${inputs[@]}"; do
  case $(realpath -m -- "$input") in
    "$target"/*) fail "output folder $out holds the input $input" ;;
  esac
done
rm -rf -- "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc,logs}
logs=$out/logs
declare -A origin
started=$SECONDS

# Run one OpenROAD session with its own log
session() {
  local name=$1 script=$2 output=$3
  local begin=$SECONDS
  shift 3
  if ! env "$@" openroad -exit -no_init -threads "$threads" "$script" < /dev/null > "$logs/$name.log" 2>&1; then
    tail -n 20 "$logs/$name.log" >&2
    fail "session $name failed (log $logs/$name.log)"
  fi
  [[ -s $output ]] || fail "session $name wrote no $output"
  echo "handoff: $name done in $((SECONDS - begin)) s"
}

# Read the modes as sign-off forms them
# Each [[mode]] entry names the mode and its SDC files, and sign-off passes the name in SIGNOFF_MODE.
modes() {
  "$python" - "$1" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)
for mode in config.get("mode", []):
    extra = set(mode) - {"name", "sdc"}
    if extra:
        sys.exit(f"mode {mode['name']} has settings this script does not apply: {sorted(extra)}")
    print(mode["name"], " ".join(mode["sdc"]))
EOF
}

# Copy the GDS and check the partitions in the top
begin=$SECONDS
cp "$top_results/6_final.gds" "$out/gds/utx_top.gds"
cp "$chan_results/6_final.gds" "$out/gds/utx_chan.gds"
origin[gds/utx_top.gds]=$top_results/6_final.gds
origin[gds/utx_chan.gds]=$chan_results/6_final.gds
if ! "$python" "$here/check_gds.py" "$out/gds/utx_top.gds" utx_top "$out/gds/utx_chan.gds" utx_chan 4 > "$logs/check_gds.log" 2>&1; then
  cat "$logs/check_gds.log" >&2
  fail "the top GDS does not hold the partition's GDS (log $logs/check_gds.log)"
fi
tail -n 3 "$logs/check_gds.log"
echo "handoff: GDS done in $((SECONDS - begin)) s"

for level in utx_chan utx_top; do
  if [[ $level == utx_chan ]]; then
    odb=$chan_results/6_final.odb
  else
    odb=$top_results/6_final.odb
  fi

  # Extract each corner
  # Sign-off takes 12% more capacitance than the nominal rules at the slow corner and 12% less at the
  # fast one, and the extraction script writes exactly those three files.
  session ${level}_extract flow/utx_top/eco_extract.tcl "$out/spef/${level}_typ.spef" \
    EXTRACT_INPUT="$odb" EXTRACT_OUTPUT="$out/spef/$level" RCX_RULES="$rules"
  for corner in $corners; do
    [[ -s $out/spef/${level}_$corner.spef ]] || fail "no $corner parasitics for $level"
    origin[spef/${level}_$corner.spef]=$odb
  done

  # Write the abstract and the netlists
  session ${level}_views "$here/views.tcl" "$out/lef/$level.lef" \
    HANDOFF_LEVEL=$level HANDOFF_ODB="$odb" HANDOFF_OUT="$out"
  for file in lef/$level.lef netlist/$level.v netlist/${level}_pg.v; do
    [[ -s $out/$file ]] || fail "no $file"
    origin[$file]=$odb
  done

  # Write each mode's constraints at each corner
  # at_mean_arrival picks the reference register at the corner's own latencies, so the files differ
  # between corners in that register only.
  config=signoff/$level.toml
  [[ $level == utx_top ]] && config=$top_config
  modes "$config" > "$logs/${level}_modes.txt" || fail "can't read the modes of $config"
  [[ -s $logs/${level}_modes.txt ]] || fail "$config has no modes"
  while read -r mode sdc; do
    for corner in $corners; do
      chan_lib=$chan_views/utx_chan_$corner.lib
      session ${level}_${mode}_$corner "$here/timing.tcl" "$out/sdc/${level}_${mode}_$corner.sdc" \
        HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_VIEW=$mode HANDOFF_ODB="$odb" \
        HANDOFF_SPEF="$out/spef/${level}_$corner.spef" HANDOFF_CHAN_LIB="$chan_lib" HANDOFF_SDC="$sdc" \
        HANDOFF_OUTPUT="$out/sdc/${level}_${mode}_$corner.sdc"
      origin[sdc/${level}_${mode}_$corner.sdc]="$odb $sdc"
      if [[ $level == utx_top ]]; then
        origin[sdc/${level}_${mode}_$corner.sdc]+=" $chan_lib"
      fi
    done
  done < "$logs/${level}_modes.txt"

  # Write the timing model of each corner
  # The model reads the views mode of the func mode's SDC files. In the top, at_mean_arrival updates
  # the timing while that SDC is read, and write_timing_model then keeps those derated and loaded
  # arrivals in its clock-to-output arcs. The top's model therefore reads the views mode as written
  # by a session of its own.
  sdc=$(awk '$1 == "func" {$1 = ""; print substr($0, 2)}' "$logs/${level}_modes.txt")
  [[ -n $sdc ]] || fail "no func mode constraints for the $level model"
  for corner in $corners; do
    chan_lib=$chan_views/utx_chan_$corner.lib
    model_sdc=$sdc
    if [[ $level == utx_top ]]; then
      model_sdc=$logs/${level}_model_$corner.sdc
      session ${level}_model_sdc_$corner "$here/timing.tcl" "$model_sdc" \
        HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_VIEW=views HANDOFF_ODB="$odb" \
        HANDOFF_SPEF="$out/spef/${level}_$corner.spef" HANDOFF_CHAN_LIB="$chan_lib" HANDOFF_SDC="$sdc" \
        HANDOFF_OUTPUT="$model_sdc"
    fi
    session ${level}_model_$corner "$here/timing.tcl" "$out/lib/${level}_$corner.lib" \
      HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_VIEW=model HANDOFF_ODB="$odb" \
      HANDOFF_SPEF="$out/spef/${level}_$corner.spef" HANDOFF_CHAN_LIB="$chan_lib" HANDOFF_SDC="$model_sdc" \
      HANDOFF_OUTPUT="$out/lib/${level}_$corner.lib"
    origin[lib/${level}_$corner.lib]="$odb $sdc"

    # Check the AXI4-Lite arcs of the top
    # The low address bits are not used, and the response codes are tied to OKAY.
    if [[ $level == utx_top ]]; then
      origin[lib/${level}_$corner.lib]+=" $chan_lib"
      unused=("s_axil_araddr[0]" "s_axil_araddr[1]" "s_axil_awaddr[0]" "s_axil_awaddr[1]"
        "s_axil_bresp[0]" "s_axil_bresp[1]" "s_axil_rresp[0]" "s_axil_rresp[1]")
      if ! "$python" "$here/check_arcs.py" "$out/lib/${level}_$corner.lib" --clock clk --ports 's_axil_*' \
        --without "${unused[@]}" > "$logs/${level}_arcs_$corner.log" 2>&1; then
        cat "$logs/${level}_arcs_$corner.log" >&2
        fail "lib/${level}_$corner.lib lacks AXI4-Lite arcs (log $logs/${level}_arcs_$corner.log)"
      fi
      cat "$logs/${level}_arcs_$corner.log"
    fi
  done
done

# Compare the partition's abstract with the one the top was built with
if ! cmp -s "$out/lef/utx_chan.lef" "$chan_views/utx_chan.lef"; then
  fail "lef/utx_chan.lef differs from $chan_views/utx_chan.lef, so the views are not from $chan_results/6_final.odb"
fi
echo "handoff: lef/utx_chan.lef matches $chan_views/utx_chan.lef"

# Write the manifest
commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain) ]]; then
  commit=$commit-dirty
fi
{
  echo "# Hand-off views of utx_top and utx_chan"
  echo "commit	$commit"
  echo "file	bytes	sha256	source"
  while read -r path; do
    file=${path#"$out"/}
    if [[ $file == logs/* ]]; then
      from="session record"
    elif [[ -n ${origin[$file]:-} ]]; then
      from=${origin[$file]}
    else
      fail "no source recorded for $file"
    fi
    sum=$(sha256sum "$path")
    echo "$file	$(stat -c %s "$path")	${sum%% *}	$from"
  done < <(find "$out" -type f ! -name MANIFEST.txt | sort)
} > "$out/MANIFEST.txt"
for file in "${!origin[@]}"; do
  [[ -s $out/$file ]] || fail "$file is missing or empty"
done
echo "handoff: $(($(wc -l < "$out/MANIFEST.txt") - 3)) files in $out/MANIFEST.txt, commit $commit"
echo "handoff: PASS in $((SECONDS - started)) s"
