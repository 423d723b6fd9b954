#!/bin/sh
# Build the spine testbench and run every case
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/spine_rtl}
mkdir -p "$build"

echo "building spine_tb in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module spine_tb --Mdir "$build/obj" -o spine_tb \
  -v "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/rtl/common/teq_icg.sv" \
  "$root/rtl/top/teq_scheduler.sv" "$root/rtl/top/teq_bank_switch.sv" \
  "$root/rtl/top/teq_mean_dist.sv" "$root/rtl/top/teq_collect.sv" \
  "$root/tests/spine/spine_partition_stub.sv" "$root/tests/spine/spine_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }

passed=0
failed=0

# Run one case and keep its log
run_case() {
  log="$build/$(echo "$*" | tr -d '+' | tr ' =' '__').log"
  echo "running $*"
  "$build/obj/spine_tb" "$@" > "$log" 2>&1 || true
  grep -E "cycles a tone|all done|watchdog" "$log" || true
  if grep -q "^SPINE PASS" "$log" && ! grep -q "SPINE FAIL" "$log"; then
    passed=$((passed + 1))
  else
    grep -v "^allocation\|^- " "$log" | tail -8
    failed=$((failed + 1))
  fi
}

# Timing of the plan: 4 cycles a symbol in the mapper and demapper, 2M + 32 a transform pass
for args in "+run=b192" "+run=mix12" "+run=mix48" \
            "+run=size +size=12" "+run=size +size=24" "+run=size +size=36" "+run=size +size=48" \
            "+run=size +size=72" "+run=size +size=96" "+run=size +size=108" "+run=size +size=144" \
            "+run=size +size=192" "+run=noprior +size=12" "+run=noprior +size=192" \
            "+run=twopass" "+run=twopass_next +size=12" "+run=twopass_next +size=192" \
            "+run=interleave +size=12 +depth=5" "+run=interleave +size=48" "+run=interleave +size=192" \
            "+run=three_then_second +size=12" "+run=three_then_second +size=192" \
            "+run=mix12 +partition_interval=4 +partition_latency=20"; do
  run_case $args
done

# Timing of the units as built: 4 cycles a symbol, the mapper's first word after 15 cycles and done 65
# after its last word, the demapper's first read 59 cycles after its start and done 15 after its last
# read, 2M + 14 a transform pass, 640 in a partition
units="+symbol_cycles=4 +map_latency=12 +map_finish=65 +demap_setup=59 +demap_tail=12 +pass_latency=14 +partition_latency=640"
for args in "+run=b192" "+run=mix12" "+run=mix48" \
            "+run=size +size=12" "+run=size +size=24" "+run=size +size=36" "+run=size +size=48" \
            "+run=size +size=72" "+run=size +size=96" "+run=size +size=108" "+run=size +size=144" \
            "+run=size +size=192" "+run=twopass" "+run=twopass_next +size=12" "+run=twopass_next +size=192" \
            "+run=interleave +size=12 +depth=5" "+run=interleave +size=48" "+run=interleave +size=48 +depth=5" \
            "+run=interleave +size=192" "+run=interleave +size=192 +depth=4" "+run=three_then_second +size=12"; do
  run_case $args $units
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
