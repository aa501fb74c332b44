#!/bin/bash
# Latency from an accepted feed beat to the slot write in the farthest partition, in RTL simulation
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/latency}
rtl_list=${RTL_LIST:-}
limit=${LIMIT:-11}
# Pair 3 is the farthest from the feed, and u_part7 is its east partition.
partition=${PARTITION:-7}
mkdir -p "$work"

fail() {
  echo "FAIL  latency: $1"
  exit 1
}
command -v iverilog > /dev/null || fail "iverilog not found"
scripts/macro_models.sh "$work/models" || fail "macro models could not be written"
if [ -z "$rtl_list" ]; then
  rtl_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
fi
echo "read  RTL: $(echo $rtl_list | wc -w) files from ${RTL_LIST:+RTL_LIST}${RTL_LIST:-design.json}"

iverilog -g2012 -gno-assertions -o "$work/latency.vvp" -I tests -s latency_tb \
  $rtl_list "$work"/models/*.v tests/latency_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }

timeout 600 vvp -n "$work/latency.vvp" +limit="$limit" +partition="$partition" > "$work/run.log" 2>&1
status=$?
grep -v '^warning: ce_in' "$work/run.log" | tail -12
[ $status -eq 0 ] || fail "simulation ended with $status, see $work/run.log"
result=$(grep -m1 '^RESULT' "$work/run.log")
case "$result" in
  "RESULT PASS"*) echo "PASS  ${result#RESULT PASS }" ;;
  "RESULT FAIL"*) fail "${result#RESULT FAIL latency: }" ;;
  *) fail "no result, see $work/run.log" ;;
esac
