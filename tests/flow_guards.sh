#!/bin/bash
# Each guard of the CI flow must stop a stage on a broken copy of the partition's inputs.
# Run through make flow-check-demo, which builds the good inputs and exports the kit views.
set -u

part_dir=${PART_DIR:-build/tfe_partition}
good_sdc=${PARTITION_SDC:-constraints/tfe_partition_func.sdc}
work=$(dirname "$part_dir")/flow/guards
mkdir -p "$work"
openroad_tcl="openroad -no_init -no_splash -threads ${NUM_THREADS:-4} -exit"
export FLOW_DIR=flow DESIGN=tfe_partition BLOCK_LIBS= BLOCK_LEFS= PLACE_DENSITY=0.60
failures=0

# expect NAME MESSAGE LOG COMMAND...: the command must fail and its log must name MESSAGE
expect() {
  local name=$1 message=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "FAIL  $name: the stage passed"
    failures=$((failures + 1))
  elif grep -q "$message" "$log"; then
    echo "ok    $name: $(grep -m1 "$message" "$log")"
  else
    echo "FAIL  $name: the stage stopped without $message (see $log)"
    failures=$((failures + 1))
  fi
}

# A constraint that matches nothing
sdc=$work/unmatched.sdc
cp "$good_sdc" "$sdc"
echo 'set_false_path -to [get_ports egress_payload*]' >> "$sdc"
expect "constraint matching nothing" "FLW-0001" "$work/unmatched.log" \
  env SDC="$sdc" INPUT_DB="$part_dir/2_floorplan.odb" OUTPUT_DB="$work/unmatched.odb" \
  $openroad_tcl flow/global_place.tcl

# An unconstrained endpoint: the outer edge's output delays are left out
sdc=$work/unconstrained.sdc
grep -v 'set_output_delay.*outer_outputs' "$good_sdc" > "$sdc"
expect "unconstrained endpoint" "FLW-0002" "$work/unconstrained.log" \
  env SDC="$sdc" INPUT_DB="$part_dir/2_floorplan.odb" OUTPUT_DB="$work/unconstrained.odb" \
  $openroad_tcl flow/global_place.tcl

# An illegal macro: one SRAM moved onto its neighbour
cat > "$work/overlap.tcl" <<EOF
read_db $part_dir/2_2_scan.odb
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] { expr { [[\$inst getMaster] isBlock] ? \$inst : [continue] } }]]
set moved [lindex \$macros 0]
\$moved setPlacementStatus PLACED
\$moved setLocation {*}[[lindex \$macros 1] getLocation]
\$moved setPlacementStatus FIRM
write_db $work/overlap.odb
EOF
$openroad_tcl "$work/overlap.tcl" > "$work/overlap_setup.log" 2>&1
expect "illegal macro" "FLW-0006" "$work/overlap.log" \
  env SDC="$good_sdc" INPUT_DB="$work/overlap.odb" OUTPUT_DB="$work/overlap_pdn.odb" \
  $openroad_tcl flow/pdn_partition.tcl

# An unconnected supply: a cell placed over an SRAM, where no rail can reach it
cat > "$work/stray.tcl" <<EOF
read_db $part_dir/2_2_scan.odb
set block [ord::get_db_block]
set sram [lindex [lmap inst [\$block getInsts] { expr { [[\$inst getMaster] isBlock] ? \$inst : [continue] } }] 0]
set stray [odb::dbInst_create \$block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] stray_buffer]
\$stray setLocation [expr { [[\$sram getBBox] xMin] + 2000 }] [expr { [[\$sram getBBox] yMin] + 20000 }]
\$stray setPlacementStatus FIRM
write_db $work/stray.odb
EOF
$openroad_tcl "$work/stray.tcl" > "$work/stray_setup.log" 2>&1
expect "unconnected supply" "PSM-0069" "$work/stray.log" \
  env SDC="$good_sdc" INPUT_DB="$work/stray.odb" OUTPUT_DB="$work/stray_pdn.odb" \
  $openroad_tcl flow/pdn_partition.tcl

if [ $failures -ne 0 ]; then
  echo "$failures guard(s) did not stop the flow"
  exit 1
fi
echo "every guard stopped the flow"
