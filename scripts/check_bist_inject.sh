#!/bin/bash
# Memory BIST with a stuck bit in one macro model at a time, checked over APB, in Verilator
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/bist_inject}
rtl_list=${RTL_LIST:-}
jobs=${CHECK_JOBS:-3}
case_seconds=${CASE_SECONDS:-300}
mkdir -p "$work"

fail() {
  echo "FAIL  bist_inject: $1"
  exit 1
}
command -v verilator > /dev/null || fail "verilator not found"
started=$(date +%s)

# Injections, one simulation each, separated by ';'
# One macro of each type in a west partition (u_part0), an east one (u_part1) and the directory, with stuck-at 0
# and stuck-at 1 both used, and one run without a fault. The fail bit numbers follow BIST_FAIL_PART: LVS 0 to 3,
# SUB 4, PEND 5 to 8, ORD 9 to 12.
default_cases="+inject=none;
  +inject=part0.1 +row=37 +column=100 +stuck=0;
  +inject=part0.7 +row=0 +column=0 +stuck=1;
  +inject=part0.12 +row=255 +column=63 +stuck=0;
  +inject=part1.4 +row=200 +column=17 +stuck=1;
  +inject=part1.5 +row=127 +column=62 +stuck=0;
  +inject=part1.9 +row=64 +column=31 +stuck=1;
  +inject=dir.0 +row=0 +column=0 +stuck=1;
  +inject=dir.1 +row=2047 +column=38 +stuck=0"

# BIST_INJECT_ALL=1 injects into each of the 106 macros in turn
if [ "${BIST_INJECT_ALL:-0}" = 1 ]; then
  default_cases="+inject=none"
  for part in 0 1 2 3 4 5 6 7; do
    for macro in $(seq 0 12); do
      default_cases="$default_cases; +inject=part$part.$macro +row=$(( (13 * part + 7 * macro) % 128 ))"
      default_cases="$default_cases +column=$(( (5 * part + macro) % 39 )) +stuck=$(( (part + macro) % 2 ))"
    done
  done
  default_cases="$default_cases; +inject=dir.0 +row=1365 +column=21 +stuck=0; +inject=dir.1 +row=682 +column=9 +stuck=1"
fi
cases=${BIST_CASES:-$default_cases}

# Models and RTL
mkdir -p "$work/models"
scripts/macro_models.sh "$work/models.new" || fail "macro models could not be written"
# Unchanged models keep their dates, so that Verilator skips an identical rebuild.
for model in "$work"/models.new/*.v; do
  cmp -s "$model" "$work/models/$(basename "$model")" || cp "$model" "$work/models/"
done
rm -rf "$work/models.new"
if [ -z "$rtl_list" ]; then
  rtl_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
fi
echo "read  RTL: $(echo $rtl_list | wc -w) files from ${RTL_LIST:+RTL_LIST}${RTL_LIST:-design.json}"

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD --Mdir "$work/obj" --top-module bist_inject_tb -o bist_inject -Itests \
  $rtl_list "$work"/models/*.v tests/bist_inject_tb.sv > "$work/compile.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
binary=$work/obj/bist_inject
[ -x "$binary" ] || fail "no simulation binary in $work/obj"
echo "built $binary in $(( $(date +%s) - started )) s"

# Runs, at most $jobs at a time
names=()
IFS=';' read -r -a case_list <<< "$(echo $cases)"
for entry in "${case_list[@]}"; do
  arguments=$(echo $entry)
  [ -n "$arguments" ] || continue
  name=$(echo "$arguments" | sed -n 's/.*+inject=\([^ ]*\).*/\1/p')
  expected=$(echo "$arguments" | sed -n 's/.*+expect=\([^ ]*\).*/\1/p')
  name=${name:-none}${expected:+-expect-$expected}
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    timeout "$case_seconds" "$binary" $arguments > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
  ) &
done
wait
[ ${#names[@]} -gt 0 ] || fail "no injection cases"

# Verdicts
failures=0
for name in "${names[@]}"; do
  status=$(cat "$work/$name.status" 2>/dev/null || echo missing)
  result=$(grep -m1 '^RESULT' "$work/$name.log")
  case "$status:$result" in
    "0:RESULT PASS"*)
      echo "PASS  $(grep -m1 '^inject:' "$work/$name.log" | cut -d' ' -f2-): ${result#RESULT PASS bist_inject: }"
      ;;
    *)
      failures=$((failures + 1))
      grep '^mismatch' "$work/$name.log" | head -12 | sed 's/^/      /'
      echo "FAIL  $name: ${result:-no result} (exit $status), see $work/$name.log"
      ;;
  esac
done
elapsed=$(( $(date +%s) - started ))
[ $failures -eq 0 ] || fail "$failures of ${#names[@]} runs failed, $elapsed s"
echo "PASS  bist_inject: ${#names[@]} runs, each stuck bit read as exactly its own macro's fail bit, $elapsed s"
