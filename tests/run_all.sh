#!/usr/bin/env bash
# Project tests

# Each step runs on its own, so that one failure does not hide the others.
# Steps that run long go side by side in the background.
set -u
cd "$(dirname "$0")/.."
log=build/tests
mkdir -p "$log"
passed=0
failed=0
failures=()

# Record one step's outcome from its exit status
record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "test: $name PASS"
    passed=$((passed + 1))
  else
    echo "test: $name FAIL (log $log/$name.log)"
    tail -15 "$log/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Run a step in the foreground
step() {
  local name=$1
  shift
  echo "test: $name running"
  "$@" > "$log/$name.log" 2>&1
  record "$name" $?
}

# Start a step in the background; its status lands in a file
background() {
  local name=$1
  shift
  echo "test: $name started"
  ( "$@" > "$log/$name.log" 2>&1; echo $? > "$log/$name.status" ) &
}

# Wait for the background steps and record one
collect() {
  local name=$1
  wait
  record "$name" "$(cat "$log/$name.status" 2>/dev/null || echo 1)"
}

signoff_only() {
  local config=$1 out=$2 only=$3
  signoff run "$config" --only "$only" -j 4 --out "$out"
}

# Flow through placement with the floorplan targets and the flow faults, then the early sign-off run
partition_flow() {
  make ci-flow THREADS=4 &&
    signoff run signoff/teq_partition.toml --early build/teq_partition/5_detail_place.odb --out build/signoff/ci_partition_early
}

# The own scan shift and reset checks, each seen failing on its fault case, on the placed partition
own_check_cases() {
  local netlist=build/checks/teq_partition_placed.v
  mkdir -p build/checks &&
    printf 'read_db build/teq_partition/5_detail_place.odb\nwrite_verilog %s\n' $netlist > build/checks/write_netlist.tcl &&
    openroad -no_init -no_splash -exit build/checks/write_netlist.tcl &&
    bash tests/cases/scan_shift/run.sh $netlist &&
    bash tests/cases/reset_sim/run.sh $netlist
}

top_early() {
  make build/cuscus_teq/1_synth.v THREADS=2 &&
    signoff run signoff/cuscus_teq.toml --early build/cuscus_teq/1_synth.v --out build/signoff/ci_top_early
}

rm -f "$log"/*.status
step cells make cells
# The own checks' fault cases need the placed partition, so they follow its flow in the same job
echo "test: partition_flow started, then own_check_cases"
(
  partition_flow > "$log/partition_flow.log" 2>&1
  echo $? > "$log/partition_flow.status"
  own_check_cases > "$log/own_check_cases.log" 2>&1
  echo $? > "$log/own_check_cases.status"
) &
step model python3 -m pytest -q model
step cases python3 tools/gen_cases.py --check
step bump_sources python3 tools/bump_sources.py signoff/cuscus_teq.toml --check
step lock signoff lock
step signoff_current bash tests/cases/signoff_current/run.sh
step partition_unit bash tests/partition/run.sh
step transform_unit bash tests/transform/run.sh
step mapper_unit bash tests/mapper/run.sh
step spine_unit bash tests/spine/run.sh
step fabric_unit bash tests/fabric/run.sh
step bench bash tb/run_bench.sh
background partition_signoff signoff_only signoff/teq_partition.toml build/signoff/ci_partition lock,design,bench,mutants
background top_signoff signoff_only signoff/cuscus_teq.toml build/signoff/ci_top lock,design,bench,mutants
background top_early top_early
collect partition_flow
collect own_check_cases
collect partition_signoff
collect top_signoff
collect top_early

echo "test: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
