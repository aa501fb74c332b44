#!/bin/bash
# Each own check must fail on a broken input
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/own_fail}
build=${BUILD:-build}
stage=${STAGE:-}
mkdir -p "$work"
failures=0

database() {
  local level=$1 override=$2
  if [ -n "$override" ]; then
    echo "$override"
    return
  fi
  for name in ${stage:-6_final 5_2_route 4_cts 3_place}; do
    if [ -f "$build/$level/$name.odb" ]; then
      echo "$build/$level/$name.odb"
      return
    fi
  done
}
partition_db=$(database tfe_partition "${PARTITION_DB:-}")
top_db=$(database tfe_engine "${TOP_DB:-}")
if [ ! -f "$partition_db" ] || [ ! -f "$top_db" ]; then
  echo "FAIL  no databases to break (stage ${stage:-latest})"
  exit 1
fi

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

# Chains: the first flop of partition chain 3 loses its scan input
cat > "$work/cut_chain.py" <<'PY'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
net = block.findBTerm("scan_in[3]").getNet()
# The port may reach the chain's first flop through port buffers
for _ in range(8):
    cut = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
    buffers = [iterm.getInst() for iterm in net.getITerms()
               if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("BUF")]
    if cut or len(buffers) != 1:
        break
    net = [iterm for iterm in buffers[0].getITerms() if iterm.isOutputSignal()][0].getNet()
if not cut:
    sys.exit("scan_in[3] reaches no SI pin directly or through one line of buffers")
cut[0].disconnect()
print(f"cut: {cut[0].getInst().getName()}/SI")
odb.write_db(db, sys.argv[2])
PY
openroad -python -no_splash -exit "$work/cut_chain.py" "$partition_db" "$work/cut_chain.odb" > "$work/cut_chain.log" 2>&1
if [ -f "$work/cut_chain.odb" ]; then
  expect "check_chains, partition chain 3 cut" "^FAIL  partition chain 3:" "$work/chains.log" \
    openroad -python -no_splash -exit scripts/check_chains.py --partition-db "$work/cut_chain.odb" --top-db "$top_db"
else
  echo "FAIL  check_chains demonstration: the cut database could not be written (see $work/cut_chain.log)"
  failures=$((failures + 1))
fi

# Scan shift: the partition netlist with chain 5 tied low half way along
netlist_work=$work/scan_netlist
mkdir -p "$netlist_work"
echo "read_db $partition_db
write_verilog $netlist_work/tfe_partition.v" > "$netlist_work/write.tcl"
openroad -no_init -no_splash -threads 1 -exit "$netlist_work/write.tcl" > "$netlist_work/write.log" 2>&1
python3 - "$netlist_work/tfe_partition.v" "$work/cut_chain.txt" > "$netlist_work/cut.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
# Follow chain 5 from its port through the netlist text: SI pins on the port net, then on each flop's QN net.
cells = re.findall(r"\n (\S+) (\\\S+ |\S+) \((.*?)\);", text, re.S)
loads = {}
for master, name, body in cells:
    connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body.replace("\n", ""))}
    if master.startswith("SDFH"):
        loads.setdefault(connections.get("SI"), []).append(("flop", name, connections))
    elif master.startswith(("BUF", "HB")):
        loads.setdefault(connections.get("A"), []).append(("buffer", name, connections))
net = "scan_in[5]"
chain = []
for _ in range(5000):
    following = [load for load in loads.get(net, []) if load[0] == "flop"] or loads.get(net, [])
    if not following:
        break
    kind, name, connections = following[0]
    if kind == "flop":
        chain.append((name, connections))
        net = connections["QN"]
    else:
        net = connections["Y"]
if len(chain) < 10:
    sys.exit(f"chain 5 could not be followed in the netlist ({len(chain)} flops)")
name, connections = chain[len(chain) // 2]
index = text.index(f" {name} (")
end = text.index(");", index)
text = text[:index] + re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[index:end]) + text[end:]
open(sys.argv[2], "w").write(f"{name} SI tied low\n")
sys.stdout.write(text)
PY
if [ -s "$netlist_work/cut.v" ]; then
  expect "check_scan_shift, partition chain 5 tied low" "^chain 5: length .* [1-9][0-9]* mismatches" "$work/scan_shift.log" \
    env WORK="$work/scan_shift" PARTITION_DB="$partition_db" TOP_DB="$top_db" PARTITION_NETLIST="$netlist_work/cut.v" \
    scripts/check_scan_shift.sh
  grep -E "^chain 5:|^(PASS|FAIL)  tfe_partition" "$work/scan_shift/tfe_partition/run.log" "$work/scan_shift.log" 2>/dev/null | tail -2
else
  echo "FAIL  check_scan_shift demonstration: chain 5 could not be cut in the netlist"
  failures=$((failures + 1))
fi

# Reset: a copy of the feed register whose ready flop has no reset
mkdir -p "$work/rtl"
sed '/if (!rst_n) begin/,/end else begin/{/feed_ready <= 1.b0;/d}' rtl/top/tfe_feed_register.sv > "$work/rtl/tfe_feed_register.sv"
if cmp -s rtl/top/tfe_feed_register.sv "$work/rtl/tfe_feed_register.sv"; then
  echo "FAIL  check_reset_x demonstration: the feed register copy is unchanged"
  failures=$((failures + 1))
else
  rtl_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
    | sed "s|rtl/top/tfe_feed_register.sv|$work/rtl/tfe_feed_register.sv|")
  expect "check_reset_x, feed_ready without reset" "^X at .*feed_ready" "$work/reset_x.log" \
    env WORK="$work/reset_x" RTL_LIST="$rtl_list" scripts/check_reset_x.sh
fi

# Latency: a limit below the eight edges of the pipeline
expect "check_latency, limit 7 cycles" "^FAIL  latency: partition 7 writes the slot [0-9]+ cycles" "$work/latency.log" \
  env WORK="$work/latency" LIMIT=7 scripts/check_latency.sh

# Timing: tightened limits, one corner, no flat run
expect "check_timing, SLVT limit 1%" "^FAIL  tfe_partition SLVT share" "$work/timing.log" \
  python3 scripts/check_timing.py --partition-db "$partition_db" --top-db "$top_db" --work "$work/timing" \
  --corners ss --no-flat --max-slvt 1 --min-sram-slack 1000
for pattern in "^FAIL  tfe_partition SRAM paths"; do
  if grep -qE "$pattern" "$work/timing.log"; then
    echo "ok    check_timing, tightened limit: $(grep -m1 -E "$pattern" "$work/timing.log")"
  else
    echo "FAIL  check_timing, tightened limit: no line matching '$pattern' (see $work/timing.log)"
    failures=$((failures + 1))
  fi
done

# Utilization: a target below the built core's figure
expect "check_utilization, target 50%" "^FAIL  partition utilization" "$work/utilization.log" \
  openroad -python -no_splash -exit scripts/check_utilization.py --build "$build" --target 50

# Port budgets: the outer-edge input budget cut to 100 ps in a copy of the configuration
sed -e '/^name = "client_ready\*"/,/^against/s/^input_ns = .*/input_ns = [0.0, 0.100]/' signoff/tfe_partition.toml \
  > "$work/budgets.toml"
expect "port_budgets, client_ready budget 100 ps" "^FAIL  input client_ready\* func setup" "$work/port_budgets.log" \
  python3 scripts/port_budgets.py --build "$build" --work "$work/port_budgets" --config "$work/budgets.toml"

# BIST injection: injections whose expected fail bits disagree with the fault, in a script of their own
if WORK="$work/bist_inject" tests/bist_inject_fail.sh > "$work/bist_inject.log" 2>&1; then
  echo "ok    check_bist_inject: $(tail -n 1 "$work/bist_inject.log")"
else
  echo "FAIL  check_bist_inject demonstration (see $work/bist_inject.log)"
  failures=$((failures + 1))
fi
# Reset bypass proof: the functional mode, in which the synchronizer's state reaches its output
expect "prove_reset_bypass, test_mode 0" "^FAIL  reset bypass" "$work/reset_bypass.log" \
  env WORK="$work/reset_bypass" TEST_MODE=0 scripts/prove_reset_bypass.sh

echo "own_checks_fail: $failures demonstrations went wrong"
[ $failures -eq 0 ]
