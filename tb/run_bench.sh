#!/usr/bin/env bash
# Top-level testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-build/bench}
period_ns=1.176
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=workload"
  "+test=sizes"
  "+test=mods"
  "+test=limits"
  "+test=mixed"
  "+test=small"
  "+test=twopass"
  "+test=stalls"
  "+test=rst_core"
  "+test=rst_fabric"
  "+test=regs"
  "+test=rst_short"
  "+test=tlast"
)

# Collect the design, packages first
if [ -n "${RTL_FILES:-}" ]; then
  rtl_files=$RTL_FILES
else
  rtl_files="$(find rtl -name '*_pkg.sv' | sort) $(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)"
fi

# Build
mkdir -p "$build"
echo "run_bench: building with $(verilator --version)"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O3 \
    --top-module cuscus_teq_tb -Mdir "$build/obj" -j 2 --threads 1 \
    -o cuscus_teq_tb -v "$kit_cells" $rtl_files tb/cuscus_teq_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "run_bench: built in $(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f') s"

# Run
passed=0
failed=0
misses=()
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs#+}" | sed 's/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  "$build/obj/cuscus_teq_tb" $plusargs ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -e '^FIGURE' -e '^MISS' "$log" | sed "s/^/  /"
  while read -r line; do
    misses+=("$name: $line")
  done < <(grep '^MISS' "$log")
  printf '%-16s %6s s  %s\n' "$name" "$seconds" "$last"
done
echo "run_bench: all runs took $(echo "$(date +%s.%N) - $total_start" | bc | xargs printf '%.1f') s"

# List the rates that miss the target, which do not fail a run
echo "run_bench: ${#misses[@]} rate misses"
for line in "${misses[@]}"; do
  echo "  $line"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
