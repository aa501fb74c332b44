#!/bin/sh
# Checks the Murphi models with rumur, then shows each one fail on its broken variants
set -eu

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../../build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$work"

# check MODEL FAULT EXPECTED: FAULT 0 must pass, any other must stop on EXPECTED
check() {
  model=$1
  fault=$2
  expected=$3
  name=${model}_fault$fault
  sed "s/^  FAULT: 0;\$/  FAULT: $fault;/" "$here/$model.m" > "$work/$name.m"
  if ! grep -q "^  FAULT: $fault;\$" "$work/$name.m"; then
    echo "FAIL: $model.m has no FAULT constant to set"
    exit 1
  fi

  rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
    --colour off --output "$work/$name.c" "$work/$name.m"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  start=$(date +%s)
  status=0
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past ${limit}s"
    exit 1
  fi
  if [ "$fault" -eq 0 ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$work/$name.log"; then
      echo "FAIL: $name, see $work/$name.log"
      exit 1
    fi
    echo "pass: $name, $states states, ${seconds}s"
  else
    if [ "$status" -eq 0 ] || ! grep -q "$expected" "$work/$name.log"; then
      echo "FAIL: $name did not stop on \"$expected\", see $work/$name.log"
      exit 1
    fi
    echo "pass: $name stops on \"$expected\", ${seconds}s"
  fi
}

check tfe_messages 0 ""
check tfe_messages 1 "pending bit set exactly while the instrument is listed or in flight"
check tfe_messages 2 "pending bits stay within the host's counted set"

check tfe_pipeline 0 ""
check tfe_pipeline 1 "LVS bank accessed twice at one edge"
check tfe_pipeline 2 "a notified client has an update coming"
check tfe_pipeline 3 "pending bits stay within the host's counted set"
