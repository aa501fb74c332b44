#!/bin/bash
# The floorplan check must fail each broken copy of the placed partition on the rule that the copy breaks.
# Run through make floorplan-check-demo, which builds the placed partition and the top netlist first.
set -u

build_dir=${BUILD_DIR:-build}
part_db=${PART_DB:-$build_dir/tfe_partition/3_1_global_place.odb}
top_netlist=${TOP_NETLIST:-$build_dir/tfe_engine/1_synth.v}
work=$build_dir/floorplan_guards
mkdir -p "$work"
check="openroad -python -no_splash -threads ${NUM_THREADS:-4} -exit scripts/check_floorplan.py"
failures=0

# expect NAME RULE DB: the check must exit non-zero, with RULE failing, where the good database passes RULE
expect() {
  local name=$1 rule=$2 db=$3
  local log=$work/$name.log
  if ! grep -q "^PASS  $rule:" "$work/good.log"; then
    echo "FAIL  $name: the good database does not pass '$rule' (see $work/good.log)"
    failures=$((failures + 1))
  elif $check --partition "$db" --top-netlist "$top_netlist" --build-dir "$build_dir" > "$log" 2>&1; then
    echo "FAIL  $name: the check passed"
    failures=$((failures + 1))
  elif grep -q "^FAIL  $rule:" "$log"; then
    echo "ok    $name: $(grep -m1 "^FAIL  $rule:" "$log")"
  else
    echo "FAIL  $name: the check failed without '$rule' failing (see $log)"
    failures=$((failures + 1))
  fi
}

# break NAME PYTHON: a copy of the placed partition with PYTHON applied to its block
break_copy() {
  local name=$1 edit=$2
  cat > "$work/$name.py" <<EOF
from openroad import Design, Tech
import odb
tech = Tech()
design = Design(tech)
design.readDb("$part_db")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
$edit
design.writeDb("$work/$name.odb")
EOF
  openroad -python -no_splash -exit "$work/$name.py" > "$work/${name}_setup.log" 2>&1 \
    || { echo "FAIL  $name: the broken copy was not written (see $work/${name}_setup.log)"; failures=$((failures + 1)); }
}

$check --partition "$part_db" --top-netlist "$top_netlist" --build-dir "$build_dir" > "$work/good.log" 2>&1

# A macro moved 3 um toward the core's middle, onto the rows beside it
break_copy moved_macro '
moved = macros[0]
x, y = moved.getLocation()
moved.setPlacementStatus("PLACED")
moved.setLocation(x, y + 3 * dbu if y < block.getCoreArea().yCenter() else y - 3 * dbu)
moved.setPlacementStatus("FIRM")'
expect moved_macro "keep-outs, rows" "$work/moved_macro.odb"

# An egress pin moved from the outer edge to the spine edge
break_copy pin_side '
pin = block.findBTerm("egress_valid")
bpin = pin.getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
bottom, top = box.yMin(), box.yMax()
die = block.getDieArea()
odb.dbBox_destroy(box)
odb.dbBox_create(bpin, layer, die.xMax() - width, bottom, die.xMax(), top)'
expect pin_side "pin sides" "$work/pin_side.odb"

# A macro mirrored in place, so its pins face its back-to-back neighbour
break_copy flipped_macro '
flipped = next(inst for inst in macros if inst.getOrient() == "MY")
box = flipped.getBBox()
x, y = box.xMin(), box.yMin()
flipped.setPlacementStatus("PLACED")
flipped.setOrient("R0")
flipped.setLocation(x, y)
flipped.setPlacementStatus("FIRM")'
expect flipped_macro "macro orientation" "$work/flipped_macro.odb"

# The partition's routing allowed up to M7 in the flow settings
rm -rf "$work/flow_bad"
cp -r flow "$work/flow_bad"
sed -i 's/^PART_TOP_LAYER := M6/PART_TOP_LAYER := M7/' "$work/flow_bad/flow.mk"
rule="routing layers, partition setting"
if $check --partition "$part_db" --top-netlist "$top_netlist" --build-dir "$build_dir" \
    --flow-dir "$work/flow_bad" > "$work/layers.log" 2>&1; then
  echo "FAIL  layers: the check passed"
  failures=$((failures + 1))
elif grep -q "^FAIL  $rule:" "$work/layers.log"; then
  echo "ok    layers: $(grep -m1 "^FAIL  $rule:" "$work/layers.log")"
else
  echo "FAIL  layers: the check failed without '$rule' failing (see $work/layers.log)"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "$failures broken copies got past the floorplan check"
  exit 1
fi
echo "the floorplan check failed every broken copy"
