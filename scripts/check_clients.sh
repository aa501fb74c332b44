#!/bin/bash
# Lint and bench smoke run of the engine at the edges of the accepted client range
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/clients}
sizes=${CLIENT_SIZES:-12 20}
jobs=${CHECK_JOBS:-3}
run_seconds=${RUN_SECONDS:-600}
mkdir -p "$work"

fail() {
  echo "FAIL  clients: $1"
  exit 1
}
command -v verilator > /dev/null || fail "verilator not found"
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

# Macro models
# The kit's SRAM models OR the write data into the old word, so the copies write the word plainly.
models=$(cd "$work" && pwd)/models
mkdir -p "$models"
for name in fakeram_256x128 fakeram_256x64 fakeram7_2048x39; do
  [ -f "$kit/$name.v" ] || fail "kit model $kit/$name.v not found"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/endspecify/d' "$kit/$name.v" > "$models/$name.v" || fail "cannot write $models/$name.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$models/$name.v" || fail "the write of $name.v was not corrected"
done
cp tb/fakeregfile_128x64.v "$models/" || fail "tb/fakeregfile_128x64.v not found"

# Clock gate cell: a latch open while the clock is low, then an AND
cat > "$models/ICGx1_ASAP7_75t_R.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# Lint covers the RTL only
cat > "$models/models.vlt" <<CONFIG
\`verilator_config
lint_off -file "$models/*"
CONFIG

# File lists of design.json: the RTL, then the bench
design_key() {
  python3 -c "import json, sys
value = json.load(open('design.json'))
for key in sys.argv[1:]:
    value = value[key]
print(' '.join(value) if isinstance(value, list) else value)" "$@"
}
rtl_files=$(design_key files) || fail "cannot read the RTL list of design.json"
bench_files=$(design_key bench files) || fail "cannot read the bench list of design.json"
bench_top=$(design_key bench top) || fail "cannot read the bench top of design.json"
echo "read  RTL: $(echo $rtl_files | wc -w) files, bench: $bench_files ($bench_top)"
model_files="$models/models.vlt $models/fakeram_256x128.v $models/fakeram_256x64.v $models/fakeram7_2048x39.v
  $models/fakeregfile_128x64.v $models/ICGx1_ASAP7_75t_R.v"

for clients in $sizes; do
  dir=$work/$clients
  mkdir -p "$dir"

  # Package copy with the client count changed
  sed -e "s/^\( *parameter int CLIENTS = \)16;/\1$clients;/" rtl/tfe_pkg.sv > "$dir/tfe_pkg.sv"
  grep -q "^ *parameter int CLIENTS = $clients;" "$dir/tfe_pkg.sv" || fail "CLIENTS not set to $clients in $dir/tfe_pkg.sv"
  files=""
  for file in $rtl_files; do
    if [ "$file" = rtl/tfe_pkg.sv ]; then
      files="$files $dir/tfe_pkg.sv"
    else
      files="$files $file"
    fi
  done
  echo "$files" | grep -q "$dir/tfe_pkg.sv" || fail "rtl/tfe_pkg.sv is not in the file list of design.json"

  # Lint
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tfe_engine $model_files $files > "$dir/lint.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q '^%\(Warning\|Error\)' "$dir/lint.log"; then
    grep '^%\(Warning\|Error\)' "$dir/lint.log" | head -20
    fail "lint at $clients clients, see $dir/lint.log"
  fi
  echo "PASS  lint at $clients clients"

  # Bench build
  rm -rf "$dir/obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench_top" -Itb \
    --Mdir "$dir/obj" -j "$jobs" --output-split-cfuncs 2000 --output-groups 6 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    $model_files $files $bench_files > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; fail "bench build at $clients clients, see $dir/build.log"; }
  [ -x "$dir/obj/V$bench_top" ] || fail "no bench executable at $clients clients"

  # Smoke run
  timeout "$run_seconds" "$dir/obj/V$bench_top" +test=smoke +period_ns=0.943 > "$dir/smoke.log" 2>&1
  status=$?
  tail -5 "$dir/smoke.log"
  [ $status -eq 0 ] || fail "smoke run at $clients clients ended with $status, see $dir/smoke.log"
  grep -q 'BENCH FAIL' "$dir/smoke.log" && fail "smoke run at $clients clients, see $dir/smoke.log"
  [ "$(grep -v '^- ' "$dir/smoke.log" | grep -v '^ *$' | tail -1)" = "BENCH PASS" ] \
    || fail "smoke run at $clients clients did not end with BENCH PASS, see $dir/smoke.log"
  echo "PASS  smoke run at $clients clients"
done
echo "PASS  clients: lint and smoke run at $sizes clients"
