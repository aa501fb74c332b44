#!/bin/bash
# Legalization (flow/legalize.tcl) on two cells at the middle of a 120 um tall placement blockage
#   far:  free rows 60 um away, beyond the placer's default window of 27 um: both cells must be placed and each
#         named as a far move
#   full: no free site anywhere: the stage must stop with FLW-0040 and leave the failed database and the report
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/checks/legalize/demo}
openroad=${OPENROAD:-openroad}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
flow=$(pwd)/flow
failures=0

cat > "$work/two.v" <<'VERILOG'
module two (input a, output y);
  wire n;
  BUFx2_ASAP7_75t_R b1 (.A(a), .Y(n));
  BUFx2_ASAP7_75t_R b2 (.A(n), .Y(y));
endmodule
VERILOG

case_tcl() {
  cat <<TCL
source $flow/legalize.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $work/two.v
link_design two
initialize_floorplan -site asap7sc7p5t -die_area {0 0 200 200} -core_area {1 1 199 199}
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
odb::dbBlockage_create \$block $1
foreach name {b1 b2} {
  set inst [\$block findInst \$name]
  \$inst setLocation [expr { 100 * \$dbu }] [expr { 100 * \$dbu }]
  \$inst setPlacementStatus PLACED
}
legalize_placement
check_placement
puts "legalized"
TCL
}

run_case() {
  local name=$1 box=$2
  case_tcl "$box" > "$work/$name.tcl"
  OUTPUT_DB=$work/$name.odb "$openroad" -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.log" 2>&1
}

# Blockage from x = 2 to 198 um and y = 40 to 160 um, in database units (1000 per um)
if run_case far "2000 40000 198000 160000" && grep -q "^legalized" "$work/far.log" \
   && [ "$(grep -c "far move" "$work/far.log")" -eq 2 ]; then
  echo "ok    far: $(grep -m1 "cells moved beyond" "$work/far.log")"
else
  echo "FAIL  far: the cells were not placed or not named (see $work/far.log)"
  failures=$((failures + 1))
fi

run_case full "0 0 200000 200000"
if grep -q "FLW-0040" "$work/full.log" && ! grep -q "^legalized" "$work/full.log" \
   && [ -f "$work/full.odb.legalize_failed.odb" ] && [ ! -e "$work/full.odb" ]; then
  echo "ok    full: $(grep -m1 -o "legalization failed.*" "$work/full.log")"
else
  echo "FAIL  full: the stage did not stop with FLW-0040 and its failed database (see $work/full.log)"
  failures=$((failures + 1))
fi

if [ "$failures" -gt 0 ]; then
  echo "legalize demo: $failures of 2 cases wrong"
  exit 1
fi
echo "legalize demo: 2 of 2 cases as expected"
