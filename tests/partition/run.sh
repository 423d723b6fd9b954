#!/bin/sh
# Partition testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/partition_rtl}
mkdir -p "$build/bypass"

echo "writing the cases"
python3 "$root/tests/partition/make_cases.py" --out "$build/cases"

# Compare the vectors of tb/teq_partition_tb.sv with their generator
echo "checking tests/cases/partition_reset against its generator"
python3 "$root/tests/partition/make_cases.py" --reset-case "$build/reset_case"
diff -r -q "$build/reset_case" "$root/tests/cases/partition_reset" \
  || { echo "FAIL tests/cases/partition_reset differs from make_cases.py --reset-case"; exit 1; }

# Hold the first pivot back so that a column scaling takes rm straight from the reciprocal unit
echo "writing a test program that takes the reciprocal bypass"
python3 "$root/tools/partition_program.py" --hold D0=82 --out "$build/bypass/teq_program.sv" \
  > "$build/bypass/program.log"
grep "bypass uses" "$build/bypass/program.log"
grep -q "reciprocal [1-9]" "$build/bypass/program.log" || { echo "FAIL no reciprocal bypass in the test program"; exit 1; }

common="$root/rtl/common/teq_icg.sv $root/tests/partition/ICGx1_ASAP7_75t_R.sv \
  $root/rtl/macros/fakeram_256x128.sv $root/rtl/macros/fakeram7_64x256.sv \
  $(ls "$root"/rtl/partition/*.sv | grep -v teq_program.sv) $root/tests/partition/tb_partition.sv"

status=0
run() {
  name=$1
  lanes=$2
  program=$3
  echo "building $name with $lanes lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
    --top-module tb_partition --Mdir "$build/obj_$name" -o tb_partition $common "$program" \
    > "$build/build_$name.log" 2>&1 || { tail -30 "$build/build_$name.log"; echo "FAIL build of $name"; exit 1; }
  echo "running $name"
  "$build/obj_$name/tb_partition" +cases="$build/cases" | tee "$build/run_$name.log" \
    | grep -E "^(checked|results|load words|FAIL|PARTITION)" | head -40
  grep -q "^PARTITION PASS" "$build/run_$name.log" || status=1
}

run lanes4 4 "$root/rtl/partition/teq_program.sv"
run lanes5 5 "$root/rtl/partition/teq_program.sv"
run bypass4 4 "$build/bypass/teq_program.sv"

[ "$status" -eq 0 ] && echo "all runs passed" || echo "a run failed"
exit $status
