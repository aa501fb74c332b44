#!/bin/bash
# Four-state reset check of the engine RTL in Icarus, with macro models that return X when idle
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/reset_x}
rtl_list=${RTL_LIST:-}
mkdir -p "$work"

fail() {
  echo "FAIL  reset_x: $1"
  exit 1
}
command -v iverilog > /dev/null || fail "iverilog not found"
scripts/macro_models.sh "$work/models" || fail "macro models could not be written"

# RTL in the order of design.json
if [ -z "$rtl_list" ]; then
  rtl_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
fi
echo "read  RTL: $(echo $rtl_list | wc -w) files from ${RTL_LIST:+RTL_LIST}${RTL_LIST:-design.json}; models in $work/models"

iverilog -g2012 -gno-assertions -o "$work/reset_x.vvp" -I tests -s reset_x_tb \
  $rtl_list "$work"/models/*.v tests/reset_x_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }

timeout 600 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
status=$?
grep -v '^warning: ce_in' "$work/run.log" | tail -12
[ $status -eq 0 ] || fail "simulation ended with $status, see $work/run.log"
grep -q '^RESULT PASS' "$work/run.log" || fail "see $work/run.log"
echo "PASS  reset_x: no unknown feed_ready, egress_valid, apb_pready or apb_pslverr after reset"
