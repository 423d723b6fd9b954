#!/usr/bin/env bash
# Flow fault cases

# Each patch breaks one input of the partition flow. The stage that reads it must stop with the named error.
set -u
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
cases=tests/cases/flow_faults
scratch=build/flow_scratch/flow_faults
part=build/teq_partition
caught=0
missed=0

# case, stage script, stage input, expected error
run_case() {
  local name=$1 script=$2 input=$3 expected=$4
  local copy=$scratch/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r flow constraints "$copy/"
  if ! patch -s -p1 -d "$copy" < "$cases/$name.patch"; then
    echo "flow_faults: $name FAIL, the patch does not apply"
    missed=$((missed + 1))
    return
  fi
  echo "flow_faults: $name, running $script on the patched copy"
  make -s stage LEVEL=teq_partition SCRIPT="$copy/flow/lib/$script" IN="$input" \
    OUT="$copy/out.odb" SDC_FILE="$copy/constraints/teq_partition.func.sdc" > /dev/null 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$expected" "$copy/out.log"; then
    echo "flow_faults: $name stopped as expected: $(grep -m1 "$expected" "$copy/out.log" | cut -c1-160)"
    caught=$((caught + 1))
  else
    echo "flow_faults: $name FAIL, exit $status without $expected (log $copy/out.log)"
    missed=$((missed + 1))
  fi
}

for input in $part/1_synth.v $part/2_floorplan.odb; do
  if [ ! -f "$input" ]; then
    echo "flow_faults: FAIL, $input is missing: run make place-partition first"
    exit 1
  fi
done

run_case unmatched_constraint floorplan.tcl $part/1_synth.v "FLW-0001"
run_case unconstrained_endpoint floorplan.tcl $part/1_synth.v "FLW-0002"
run_case illegal_macro floorplan.tcl $part/1_synth.v "FLW-0006"
run_case unconnected_supply pdn.tcl $part/2_floorplan.odb "FLW-0008"

echo "flow_faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
