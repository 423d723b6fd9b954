#!/usr/bin/env bash
# Reset simulation fault case

# A copy of the placed partition whose sequencer count loses the reset of bit 0. The count then never
# leaves X, and neither does eq_valid, so the reset simulation must fail on it.
set -u
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
good=${1:-build/teq_partition/5_1_repair_timing.v}
flop='u_sequencer.count[0]$_SDFF_PN1_'
scratch=build/checks/cases/reset_sim
mkdir -p $scratch

if [ ! -f "$good" ]; then
  echo "reset_sim_case: FAIL, $good is missing: run make place-partition first"
  exit 1
fi

# Drop the reset in the copy
echo "reset_sim_case: dropping the reset of $flop in $good"
python3 tests/cases/reset_sim/drop_reset.py --flop "$flop" "$good" $scratch/no_reset.v || {
  echo "reset_sim_case: FAIL, the netlist without the reset could not be made"; exit 1; }

# Run the check, which must fail on eq_valid
echo "reset_sim_case: running tools/reset_sim.py, log $scratch/reset_sim.log"
python3 tools/reset_sim.py --build $scratch $scratch/no_reset.v 2>&1 | tee $scratch/reset_sim.log | grep -E "^(check|reset_sim):"
status=${PIPESTATUS[0]}
missed=0
for expected in "FAIL eq_valid is x after release" "reset_sim: FAIL"; do
  if ! grep -q "$expected" $scratch/reset_sim.log; then
    echo "reset_sim_case: missing '$expected'"
    missed=$((missed + 1))
  fi
done
if [ $status -eq 0 ] || [ $missed -ne 0 ]; then
  echo "reset_sim_case: FAIL, exit $status with $missed expected lines missing"
  exit 1
fi
echo "reset_sim_case: PASS, the flop without its reset failed as expected"
