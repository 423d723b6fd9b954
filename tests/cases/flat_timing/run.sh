#!/usr/bin/env bash
# Flat timing fault cases

# Each case gives tools/flat_timing.sh one bad input, and the run must stop with exit 2 and the named reason.
# The good inputs are those that the script picks by default, or the FLAT_* netlists and parasitics in the environment.
set -u
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
scratch=build/flow_scratch/flat_timing_cases
caught=0
missed=0
rm -rf $scratch
mkdir -p $scratch

# case, expected reason, then the settings that break the run
run_case() {
  local name=$1 expected=$2
  shift 2
  echo "flat_timing_cases: $name, running"
  env "$@" FLAT_OUT=$scratch/$name FLAT_MODES=func FLAT_THREADS=2 tools/flat_timing.sh SS > $scratch/$name.log 2>&1
  local status=$?
  if [ $status -eq 2 ] && grep "CANNOT RUN" $scratch/$name.log | grep -q "$expected"; then
    echo "flat_timing_cases: $name stopped as expected: $(grep -m1 "CANNOT RUN.*$expected" $scratch/$name.log | cut -c1-160)"
    caught=$((caught + 1))
  else
    echo "flat_timing_cases: $name FAIL, exit $status without '$expected' (log $scratch/$name.log)"
    missed=$((missed + 1))
  fi
}

# A level's input as the script picks it: sign-off's routed netlist and SS parasitics, else the flow's
level_input() {
  local level=$1 kind=$2
  if [ -f build/signoff/$level/layout/final.v ]; then
    [ "$kind" = netlist ] && echo build/signoff/$level/layout/final.v || echo build/signoff/$level/parasitics/SS.spef
  else
    [ "$kind" = netlist ] && echo build/$level/10_eco.v || echo build/$level/10_eco.spef
  fi
}
top_netlist=${FLAT_TOP_NETLIST:-$(level_input cuscus_teq netlist)}
partition_spef=${FLAT_PARTITION_SPEF:-$(level_input teq_partition spef)}

# Parasitics that are not there
run_case missing_spef "parasitics $scratch/absent.spef are missing" FLAT_TOP_SPEF=$scratch/absent.spef

# The top read in place of the partition, so that no copy links
run_case no_partition "link_design gave" FLAT_PARTITION_NETLIST=$top_netlist

# The partition's parasitics cut down to their first net, so that hardly a driver inside a copy is annotated,
# and cut off inside a net, so that the reader stops
if [ -f "$partition_spef" ]; then
  awk '/^\*D_NET/ { nets++ } nets < 2' "$partition_spef" > $scratch/one_net.spef
  second=$(grep -n -m2 '^\*D_NET' "$partition_spef" | tail -n 1 | cut -d: -f1)
  head -n $((second + 2)) "$partition_spef" > $scratch/cut.spef
else
  echo "flat_timing_cases: $partition_spef is missing, so the parasitics cases have no input"
fi
run_case one_net_spef "drivers not fully annotated" FLAT_PARTITION_SPEF=$scratch/one_net.spef
run_case cut_spef "syntax error" FLAT_PARTITION_SPEF=$scratch/cut.spef

echo "flat_timing_cases: $caught caught, $missed missed"
[ $missed -eq 0 ]
