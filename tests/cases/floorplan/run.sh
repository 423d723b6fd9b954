#!/usr/bin/env bash
# Floorplan checker cases

# Each case breaks one target on a copy of the placed partition or of its settings, and the checker must fail on it.
set -u
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
# With --top, the cases named top_* run on a copy of the placed top instead.
level=teq_partition
if [ "${1:-}" = "--top" ]; then
  level=cuscus_teq
  shift
fi
good=${1:-build/$level/5_detail_place.odb}
cases=tests/cases/floorplan
scratch=build/flow_scratch/floorplan_cases_$level
caught=0
missed=0
mkdir -p $scratch

if [ ! -f "$good" ]; then
  echo "floorplan_cases: FAIL, $good is missing: place $level first"
  exit 1
fi

for case in $cases/*.tcl $cases/*.setup; do
  name=$(basename "$case")
  case $name in
    top_*) [ $level = cuscus_teq ] || continue ;;
    *) [ $level = teq_partition ] || continue ;;
  esac
  expected=$(sed -n 's/^# expect: //p' "$case")
  odb=$good
  setup=flow/$level/setup.tcl
  if [[ $case == *.tcl ]]; then
    odb=$scratch/${name%.tcl}.odb
    echo "read_db $good; source $case; write_db $odb" > $scratch/mutate.tcl
    openroad -no_init -no_splash -exit $scratch/mutate.tcl > $scratch/${name%.tcl}.mutate.log 2>&1 || {
      echo "floorplan_cases: $name FAIL, the mutation did not run"; missed=$((missed + 1)); continue; }
  else
    setup=$scratch/${name%.setup}.setup.tcl
    cat flow/$level/setup.tcl "$case" > "$setup"
  fi
  echo "floorplan_cases: $name, checking"
  LEVEL=$level ODB=$odb SETUP=$setup openroad -no_init -no_splash -exit tools/check_floorplan.tcl > $scratch/$name.log 2>&1
  status=$?
  if [ $status -ne 0 ] && grep "FAIL" $scratch/$name.log | grep -q "$expected"; then
    echo "floorplan_cases: $name failed as expected: $(grep -m1 FAIL $scratch/$name.log | grep "$expected" || grep FAIL $scratch/$name.log | grep -m1 "$expected")"
    caught=$((caught + 1))
  else
    echo "floorplan_cases: $name FAIL, checker exit $status without '$expected' (log $scratch/$name.log)"
    missed=$((missed + 1))
  fi
done

echo "floorplan_cases: $level, $caught caught, $missed missed"
[ $caught -gt 0 ] && [ $missed -eq 0 ]
