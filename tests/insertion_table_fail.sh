#!/bin/bash
# The insertion table must not be written from an incomplete build folder
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/insertion/demo}
python=${PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work/build"
failures=0

# expect NAME PATTERN COMMAND...: the command must exit non-zero, say PATTERN and write neither output
expect() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "FAIL  $name: the table was written"
    failures=$((failures + 1))
  elif [ -e "$work/table.rst" ] || [ -e "$work/table.csv" ]; then
    echo "FAIL  $name: the script failed but left an output"
    failures=$((failures + 1))
  elif grep -qE "$pattern" "$log"; then
    echo "ok    $name: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "FAIL  $name: the script failed without '$pattern' (see $log)"
    failures=$((failures + 1))
  fi
}

table() {
  "$python" scripts/port_insertion.py --build "$work/build" --work "$work/sessions" --csv "$work/table.csv" \
    --rst "$work/table.rst" --threads 2 "$@"
}

expect no_run "required: --run" table

expect no_database "no routed database" table --run demo

# Empty files stand in for the layout, so each step finds the next thing missing.
mkdir -p "$work/build/tfe_engine" "$work/build/tfe_partition"
touch "$work/build/tfe_engine/6_final.odb" "$work/build/tfe_partition/6_final.odb"
expect no_extraction "no extraction of tfe_engine" table --run demo

touch "$work/build/tfe_engine/6_final.spef" "$work/build/tfe_partition/6_final.spef"
expect no_view "no partition timing view" table --run demo

touch "$work/build/tfe_partition/tfe_partition_slow.lib" "$work/build/tfe_partition/tfe_partition_fast.lib"
expect broken_session "session ended with" table --run demo --timeout 600

if [ "$failures" -ne 0 ]; then
  echo "$failures of the broken inputs were not refused"
  exit 1
fi
echo "every broken input was refused"
