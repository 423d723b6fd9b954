#!/usr/bin/env bash
# Scan shift fault case

# A copy of the placed partition with chain 5 cut and one flop of chain 9 out of shift. The scan shift
# simulation must fail on both chains and pass the other 30: the cut is also seen in the trace, the held
# flop only in the simulation.
set -u
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
good=${1:-build/teq_partition/5_1_repair_timing.v}
scratch=build/checks/cases/scan_shift
mkdir -p $scratch

if [ ! -f "$good" ]; then
  echo "scan_shift_case: FAIL, $good is missing: run make place-partition first"
  exit 1
fi

# Break the copy
echo "scan_shift_case: breaking chains 5 and 9 of $good"
python3 tests/cases/scan_shift/break_chains.py "$good" $scratch/broken.v || {
  echo "scan_shift_case: FAIL, the broken netlist could not be made"; exit 1; }

# Run the check, which must fail for exactly these reasons
echo "scan_shift_case: running tools/scan_shift.py, log $scratch/scan_shift.log"
python3 tools/scan_shift.py --build $scratch $scratch/broken.v 2>&1 | tee $scratch/scan_shift.log | grep -E "^(shift|scan_shift):|broken"
status=${PIPESTATUS[0]}
missed=0
for expected in "teq_partition chain 5: broken" "chain 5: FAIL" "chain 9: FAIL" "30 of 32 chains shift" "scan_shift: FAIL"; do
  if ! grep -q "$expected" $scratch/scan_shift.log; then
    echo "scan_shift_case: missing '$expected'"
    missed=$((missed + 1))
  fi
done
if [ $status -eq 0 ] || [ $missed -ne 0 ]; then
  echo "scan_shift_case: FAIL, exit $status with $missed expected lines missing"
  exit 1
fi
echo "scan_shift_case: PASS, the broken chains failed as expected"
