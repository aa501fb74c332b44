#!/bin/bash
# Scan shift simulation through every chain of the partition netlist and the top's own chains
set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=${WORK:-build/checks/scan_shift}
stage=${STAGE:-}
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work"
failures=0

fail() {
  echo "FAIL  scan_shift: $1"
  exit 1
}
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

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
[ -f "$partition_db" ] || fail "no partition database (stage ${stage:-latest})"
[ -f "$top_db" ] || fail "no top database (stage ${stage:-latest})"
echo "read  tfe_partition: $partition_db ($(date -r "$partition_db" '+%Y-%m-%d %H:%M'))"
echo "read  tfe_engine: $top_db ($(date -r "$top_db" '+%Y-%m-%d %H:%M'))"

# Chain lengths and inversions, traced in the databases
openroad -python -no_splash -exit scripts/check_chains.py --partition-db "$partition_db" --top-db "$top_db" \
  --map "$work/chains.txt" > "$work/chains.log" 2>&1
[ -s "$work/chains.txt" ] || fail "no chain map, see $work/chains.log"

# Netlists written from the stitched databases, unless PARTITION_NETLIST or TOP_NETLIST names one
for level in tfe_partition tfe_engine; do
  db=$partition_db
  given=${PARTITION_NETLIST:-}
  if [ $level = tfe_engine ]; then
    db=$top_db
    given=${TOP_NETLIST:-}
  fi
  if [ -n "$given" ]; then
    cp "$given" "$work/$level.v" || fail "cannot read $given"
    echo "read  $level netlist: $given"
    continue
  fi
  echo "read_db $db
write_verilog $work/$level.v" > "$work/${level}_netlist.tcl"
  openroad -no_init -no_splash -threads 1 -exit "$work/${level}_netlist.tcl" > "$work/${level}_netlist.log" 2>&1 \
    || fail "cannot write the $level netlist, see $work/${level}_netlist.log"
done

# Cell models from the SS Liberty files
# yosys builds a model from each cell's function. The clock gates have none, so their model comes from macro_models.sh.
if [ ! -s "$work/cells.v" ]; then
  mkdir -p "$work/lib"
  libraries=()
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
      gzip -dc "$nldm/asap7sc7p5t_$group.lib.gz" > "$work/lib/$group.lib" || fail "cannot read $group"
      libraries+=("$work/lib/$group.lib")
    done
    libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  done
  commands=""
  for lib in "${libraries[@]}"; do
    commands+="read_liberty -ignore_miss_func $lib; "
  done
  yosys -q -p "$commands write_verilog -noattr $work/cells.v.tmp" > "$work/cells.log" 2>&1 \
    || fail "cell models could not be built, see $work/cells.log"
  mv "$work/cells.v.tmp" "$work/cells.v"
fi
scripts/macro_models.sh "$work/models" || fail "macro models could not be written"

# Clock gate variants that the netlists use, all with the function of the wrapper's cell
for cell in $(grep -ohE '\bICGx[0-9p]+[A-Z]*_ASAP7_75t_(L|R|SL)\b' "$work/tfe_partition.v" "$work/tfe_engine.v" | sort -u); do
  [ $cell = ICGx1_ASAP7_75t_R ] && continue
  sed "s/ICGx1_ASAP7_75t_R/$cell/" "$work/models/ICGx1_ASAP7_75t_R.v" > "$work/models/$cell.v"
done

# Physical-only cells and the partition as seen from the top
stubs="$work/stubs.v"
: > "$stubs"
for cell in $(grep -ohE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/tfe_partition.v" "$work/tfe_engine.v" | sort -u); do
  grep -q "^module $cell\b" "$work/cells.v" || echo "module $cell (); endmodule" >> "$stubs"
done
python3 - "$work/tfe_partition.v" > "$work/partition_stub.v" <<'PY' || fail "cannot write the partition stub"
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"module tfe_partition\s*\((.*?)\);(.*?)endmodule", text, re.S)
ports = module.group(1)
declarations = [line.strip() for line in module.group(2).splitlines()
                if re.match(r"\s*(input|output|inout)\b", line)]
print(f"module tfe_partition ({ports});")
print("\n".join(declarations))
print("endmodule")
PY

# Scan outputs with more than one driver in a netlist
for level in tfe_partition tfe_engine; do
  python3 - "$work/$level.v" <<'PY' || failures=$((failures + 1))
import collections, re, sys
text = open(sys.argv[1]).read()
drivers = collections.Counter()
for port in re.findall(r"\.(?:Y|Q|QN|L|H)\(\s*(scan_out\[\d+\])\s*\)", text):
    drivers[port] += 1
for port in re.findall(r"assign\s+(scan_out\[\d+\])\s*=", text):
    drivers[port] += 1
multiple = sorted((port for port, count in drivers.items() if count > 1), key=lambda p: int(p[9:-1]))
if multiple:
    print(f"FAIL  {sys.argv[1]}: {len(multiple)} scan outputs driven twice ({', '.join(multiple[:4])})")
    sys.exit(1)
PY
done

# One run a level
run_level() {
  local level=$1 chains first ports define sources
  if [ $level = tfe_partition ]; then
    ports=12
    define=""
    sources="$work/tfe_partition.v"
  else
    ports=100
    define="-DTOP_LEVEL"
    sources="$work/tfe_engine.v $work/partition_stub.v"
  fi
  local folder=$work/$level
  mkdir -p "$folder"
  grep "^$level " "$work/chains.txt" > "$folder/chains.txt"
  chains=$(wc -l < "$folder/chains.txt")
  {
    echo "localparam int PORTS = $ports;"
    echo "localparam int CHAINS = $chains;"
    echo "localparam int LONGEST = $(awk '{print $3}' "$folder/chains.txt" | sort -n | tail -1);"
    for function in port length inverts; do
      echo "function automatic int chain_$function(input int k);"
      echo "  case (k)"
      index=0
      while read -r _ port length inversions; do
        case $function in
          port) value=$port ;;
          length) value=$length ;;
          inverts) value=$((inversions % 2)) ;;
        esac
        echo "    $index: return $value;"
        index=$((index + 1))
      done < "$folder/chains.txt"
      echo "    default: return 0;"
      echo "  endcase"
      echo "endfunction"
    done
  } > "$folder/scan_chain_map.svh"
  echo "      $level: $chains chains, lengths $(awk '{print $3}' "$folder/chains.txt" | sort -n | sed -n '1p;$p' | paste -sd' ' | sed 's/ / to /')"

  iverilog -g2012 -gno-assertions $define -o "$folder/shift.vvp" -I "$folder" -s scan_shift_tb \
    "$work/cells.v" "$work"/models/*.v "$stubs" $sources tests/scan_shift_tb.sv > "$folder/compile.log" 2>&1 \
    || { tail -5 "$folder/compile.log"; echo "FAIL  $level scan shift: compile failed, see $folder/compile.log"; return 1; }
  timeout 1200 vvp -n "$folder/shift.vvp" > "$folder/run.log" 2>&1
  local status=$?
  grep -E '^chain .*mismatches' "$folder/run.log" | awk '$NF != "0" || NR <= 2' | head -8
  local result
  result=$(grep -m1 '^RESULT' "$folder/run.log")
  if [ $status -ne 0 ] || [[ "$result" != "RESULT PASS"* ]]; then
    echo "FAIL  $level scan shift: ${result:-simulation ended with $status}, see $folder/run.log"
    return 1
  fi
  echo "PASS  $level scan shift: ${result#RESULT PASS }"
}

expected_partition=${PARTITION_CHAINS:-12}
expected_top=${TOP_CHAINS:-4}
found=$(grep -c '^tfe_partition ' "$work/chains.txt")
[ "$found" -eq "$expected_partition" ] || { echo "FAIL  partition chains traced: $found (limit $expected_partition)"; failures=$((failures + 1)); }
found=$(grep -c '^tfe_engine ' "$work/chains.txt")
[ "$found" -eq "$expected_top" ] || { echo "FAIL  top chains traced: $found (limit $expected_top)"; failures=$((failures + 1)); }

run_level tfe_partition || failures=$((failures + 1))
run_level tfe_engine || failures=$((failures + 1))
echo "scan_shift: $failures failed"
[ $failures -eq 0 ]
