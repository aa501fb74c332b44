#!/bin/bash
# Proof behind the shift-mode hold exception on the reset synchronizers' first stages (constraints/tfe_engine_shift.sdc).
# With test_mode at 1, tfe_reset_sync passes its raw reset straight to its output whatever its two flops hold, so
# what the first stage samples reaches no register in shift mode. SAT takes the flops' outputs as free inputs, so the
# proof covers every state. The engine connects both instances (u_core_reset, u_apb_reset) to the test_mode port
# directly. TEST_MODE=0 gives the input on which the proof must fail.
set -u -o pipefail
cd "$(dirname "$0")/.."
mode=${TEST_MODE:-1}
work=${WORK:-build/checks/reset_bypass}
mkdir -p "$work"
log=$work/sat_test_mode_$mode.log
if yosys -l "$log" -q -p "read_slang rtl/lib/tfe_reset_sync.sv; hierarchy -top tfe_reset_sync; proc; opt_clean; \
    sat -seq 1 -set test_mode $mode -prove rst_n raw_rst_n -verify -show-inputs" > /dev/null 2>&1 \
    && grep -q "SUCCESS!" "$log"; then
  echo "PASS  reset bypass: with test_mode = $mode, rst_n equals raw_rst_n in every state of the synchronizer ($log)"
else
  echo "FAIL  reset bypass: with test_mode = $mode, rst_n can differ from raw_rst_n, or the proof did not complete ($log)"
  exit 1
fi
