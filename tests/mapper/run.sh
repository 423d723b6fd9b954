#!/usr/bin/env bash
# Mapper unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mapper_rtl}
jobs=${JOBS:-2}
mkdir -p "$build"

# Generate the tanh table and check that the committed copy matches
python3 "$root/tools/tanh_table.py" --out "$build/teq_softmap_tanh.sv"
diff -q "$build/teq_softmap_tanh.sv" "$root/rtl/top/teq_softmap_tanh.sv"

# Soft mapper
python3 "$root/tests/mapper/softmap_cases.py" --out "$build/softmap_cases.txt" --seed 1
verilator --cc --exe --build --assert -j "$jobs" -O2 -Wno-fatal \
  --top-module teq_softmap -Mdir "$build/softmap_obj" \
  "$root"/rtl/top/teq_softmap*.sv "$root/tests/mapper/softmap_bench.cpp" -o softmap_bench > "$build/softmap_build.log"
for seed in 1 2; do
  echo "run: softmap_bench seed $seed"
  "$build/softmap_obj/softmap_bench" "$build/softmap_cases.txt" "$seed" 30
done
echo "run: softmap_bench without gaps"
"$build/softmap_obj/softmap_bench" "$build/softmap_cases.txt" 3 0 4

# Demapper
python3 "$root/tests/mapper/demap_cases.py" --out "$build/demap_cases.txt" --seed 1
verilator --cc --exe --build --assert -j "$jobs" -O2 -Wno-fatal \
  --top-module teq_demap -Mdir "$build/demap_obj" \
  "$root"/rtl/top/teq_demap*.sv "$root/tests/mapper/demap_bench.cpp" -o demap_bench > "$build/demap_build.log"
echo "run: demap_bench with ready and grant always high"
"$build/demap_obj/demap_bench" "$build/demap_cases.txt" 1 100 100 4
for seed in 2 3; do
  echo "run: demap_bench seed $seed, back-pressure on m_llr_ and late grants"
  "$build/demap_obj/demap_bench" "$build/demap_cases.txt" "$seed" 40 60
done
