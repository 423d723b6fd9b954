#!/bin/sh
# Build and run the fabric unit benches with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/fabric_rtl}
rtl=${RTL:-$root/rtl}
failed=0

# Build one bench and run it, passing only on its PASS line
run_bench() {
  name=$1
  shift
  case " ${ONLY:-$name} " in
    *" $name "*) ;;
    *) return ;;
  esac
  echo "build: $name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j 2 --top-module "$name" -Mdir "$build/$name" -o "$name" "$@" \
    > "$build/$name.build.log" 2>&1 || { echo "FAIL $name: build, see $build/$name.build.log"; failed=1; return; }
  echo "run: $name"
  "$build/$name/$name" > "$build/$name.log" 2>&1 || true
  grep -E '^(test|note|FAIL|PASS)' "$build/$name.log" || true
  grep -q "^PASS $name" "$build/$name.log" || failed=1
}

mkdir -p "$build"

run_bench tb_fabric \
  "$rtl/common/teq_sync.sv" "$rtl/common/teq_reset_sync.sv" \
  "$rtl/top/teq_ahb_regs.sv" "$rtl/top/teq_desc_fifo.sv" "$rtl/top/teq_desc_dispatch.sv" \
  "$root/tests/fabric/tb_fabric.sv"

run_bench tb_ingest \
  "$rtl/top/teq_ingest_buffer.sv" "$rtl/top/teq_ingest.sv" \
  "$root/tests/fabric/tb_ingest.sv"

if [ "$failed" -ne 0 ]; then
  echo "fabric benches: FAIL"
  exit 1
fi
echo "fabric benches: PASS"
