#!/bin/bash
# The BIST injection check must fail when the fail bit that it expects is not the one that BIST reports
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/bist_inject_fail}
mkdir -p "$work"
failures=0

# expect NAME PATTERN CASE: the check must exit non-zero on CASE, and its log must hold PATTERN
expect() {
  local name=$1 pattern=$2 case=$3
  local log=$work/$name.log
  if WORK=$work/runs BIST_CASES="$case" CHECK_JOBS=${CHECK_JOBS:-3} scripts/check_bist_inject.sh > "$log" 2>&1; then
    echo "FAIL  $name: the check passed"
    failures=$((failures + 1))
  elif grep -qE "$pattern" "$log"; then
    echo "ok    $name: $(grep -m1 -E "$pattern" "$log" | sed 's/^ *//')"
  else
    echo "FAIL  $name: the check failed without '$pattern' (see $log)"
    failures=$((failures + 1))
  fi
}

# A stuck bit in u_part0's LVS bank 1 while every macro is expected to pass
expect stuck_none_expected "BIST_FAIL_PART\[0\] reads 0x00000002, expected 0x00000000" \
  "+inject=part0.1 +row=37 +column=100 +stuck=0 +expect=none"

# No stuck bit while u_part1's ORD macro 0 is expected to fail
expect none_stuck_expected "BIST_FAIL_PART\[1\] reads 0x00000000, expected 0x00000200" \
  "+inject=none +expect=part1.9"

# A stuck bit in directory way 1 while way 0 is expected to fail
expect stuck_other_way "BIST_FAIL_TOP reads 0x00000002, expected 0x00000001" \
  "+inject=dir.1 +row=2047 +column=38 +stuck=0 +expect=dir.0"

[ $failures -eq 0 ] || { echo "FAIL  $failures demonstration(s) did not fail as they should"; exit 1; }
echo "PASS  the BIST injection check failed on each bad input"
