#!/bin/bash
# The hand-off check and the chain map's cross-check must each fail on a broken copy of their input
set -u -o pipefail
cd "$(dirname "$0")/.."

handoff=${HANDOFF_DIR:-build/handoff}
work=${WORK:-build/handoff_demo}
build=${BUILD:-build}
shift_dir=${SCAN_SHIFT_DIR:-$build/checks/scan_shift}
chain_map=${CHAIN_MAP:-doc/chain_map.csv}
python=${HANDOFF_PYTHON:-${PYTHON_EXE:-python3}}
failures=0

for file in "$handoff/manifest.csv" "$chain_map" "$shift_dir/chains.log" "$shift_dir/tfe_partition/run.log" \
    "$shift_dir/tfe_engine/run.log"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  nothing to break: $file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# expect NAME PATTERN LOG COMMAND...: the command must exit non-zero and its log must hold PATTERN
expect() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "FAIL  $name: the check passed"
    failures=$((failures + 1))
  elif grep -qE "$pattern" "$log"; then
    echo "ok    $name: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "FAIL  $name: the check failed without '$pattern' (see $log)"
    failures=$((failures + 1))
  fi
}

# Both checks pass on the inputs as they are, or their failures below would show nothing
check_set() {
  "$python" scripts/check_handoff.py "$1"
}
check_map() {
  python3 scripts/chain_map.py --build "$build" --check "$1" --shift-dir "$2"
}
if ! check_set "$handoff" > "$work/intact_set.log" 2>&1; then
  echo "FAIL  the intact set fails its check (see $work/intact_set.log)"
  exit 1
fi
if ! check_map "$chain_map" "$shift_dir" > "$work/intact_map.log" 2>&1; then
  echo "FAIL  the intact chain map fails its cross-check (see $work/intact_map.log)"
  exit 1
fi
echo "ok    intact set and chain map pass"

# A copy of the set whose files link to the originals, with FILE replaced by a writable copy
broken_set() {
  local name=$1 file=$2
  local folder=$work/$name
  mkdir -p "$folder"
  cp -rs "$(realpath "$handoff")/." "$folder/"
  rm "$folder/$file"
  cp "$handoff/$file" "$folder/$file"
  echo "$folder"
}

# LEF: the partition's tick_valid pin is dropped
folder=$(broken_set lef_pin tfe_partition/tfe_partition.lef)
python3 - "$folder/tfe_partition/tfe_partition.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\n  PIN tick_valid\n.*?\n  END tick_valid", "", text, flags=re.S)
assert count == 1
open(sys.argv[1], "w").write(text)
PY
expect "LEF without a pin" "^FAIL  pins LEF against netlist: only in netlist: tick_valid" "$work/lef_pin.log" \
  check_set "$folder"

# Liberty: egress_ready turns into an output at SS
folder=$(broken_set lib_direction tfe_partition/tfe_partition_slow.lib)
python3 - "$folder/tfe_partition/tfe_partition_slow.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'(pin\("egress_ready"\) \{\s*direction : )input', r"\1output", text)
assert count == 1
open(sys.argv[1], "w").write(text)
PY
expect "Liberty with a flipped direction" \
  "^FAIL  pins LEF against tfe_partition_slow.lib: direction differs: egress_ready input/output" \
  "$work/lib_direction.log" check_set "$folder"

# Engine GDS: one standard cell of the partition loses its layout
folder=$(broken_set gds_empty tfe_engine/tfe_engine.gds)
"$python" - "$folder/tfe_engine/tfe_engine.gds" <<'PY'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.cell("SDFHx1_ASAP7_75t_L").clear()
layout.write(sys.argv[1])
PY
expect "engine GDS with an empty cell" "^FAIL  tfe_engine.gds cells defined: .*SDFHx1_ASAP7_75t_L" \
  "$work/gds_empty.log" check_set "$folder"

# Engine GDS: one partition instance is missing
folder=$(broken_set gds_instance tfe_engine/tfe_engine.gds)
"$python" - "$folder/tfe_engine/tfe_engine.gds" <<'PY'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
partition = layout.cell("tfe_partition").cell_index()
top = layout.cell("tfe_engine")
victim = next(inst for inst in top.each_inst() if inst.cell_index == partition)
top.erase(victim)
layout.write(sys.argv[1])
PY
expect "engine GDS with a partition missing" "^FAIL  partition placements: 7 in tfe_engine" \
  "$work/gds_instance.log" check_set "$folder"

# BIST map: one macro's row is lost
folder=$(broken_set bist_row bist_map.rst)
sed -i "0,/^   u_part3\.u_store/{/^   u_part3\.u_store/d}" "$folder/bist_map.rst"
expect "BIST map without a macro" "^FAIL  BIST map: 105 macro rows" "$work/bist_row.log" check_set "$folder"

# Chain map: a wrong length, then a wrong port pair
mkdir -p "$work/map"
sed 's/^37,\(.*\),430,/37,\1,431,/' "$chain_map" > "$work/map/length.csv"
expect "chain map with a wrong length" "^FAIL  tfe_partition chain lengths: .*chain 37 map 431, simulated 430" \
  "$work/map/length.log" check_map "$work/map/length.csv" "$shift_dir"
sed 's/^5,scan_in\[5\],scan_out\[5\],/5,scan_in[5],scan_out[6],/' "$chain_map" > "$work/map/pair.csv"
expect "chain map with a wrong port pair" "^FAIL  port pairs: .*chain 5 scan_in\[5\] scan_out\[6\]" \
  "$work/map/pair.log" check_map "$work/map/pair.csv" "$shift_dir"

# Shift simulation: partition chain 4 came out one flop longer
mkdir -p "$work/shift/tfe_partition" "$work/shift/tfe_engine"
cp "$shift_dir/chains.log" "$work/shift/"
cp "$shift_dir/tfe_engine/run.log" "$work/shift/tfe_engine/"
sed 's/^chain 4: length [0-9]*,/chain 4: length 431,/' "$shift_dir/tfe_partition/run.log" \
  > "$work/shift/tfe_partition/run.log"
expect "simulation with another length" "^FAIL  tfe_partition chain lengths: .*chain 4 map [0-9]+, simulated 431" \
  "$work/shift/length.log" check_map "$chain_map" "$work/shift"

echo "handoff_fail: $failures failed"
[ $failures -eq 0 ]
