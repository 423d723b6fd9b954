#!/bin/sh
# Transform testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/transform_rtl/bench}
exec python3 "$root/tests/transform/run_bench.py" --build "$build" "$@"
