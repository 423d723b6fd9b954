#!/usr/bin/env bash
# Cases of tools/signoff_current.py: a kept run, and each reason to run again, on a report written here
set -u
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
tool=tools/signoff_current.py
failures=0

expect() {
  local want=$1 name=$2
  shift 2
  python3 $tool check "$work/out" "$work/stamp" "$work/level.toml" > "$work/last.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "signoff_current case $name: exit $got as expected: $(cat "$work/last.log")"
  else
    echo "signoff_current case $name: FAIL, exit $got, expected $want: $(cat "$work/last.log")"
    failures=$((failures + 1))
  fi
}

# A whole run's report that lists one input, its configuration, and the stamp written after it
write_report() {
  local verdict=$1
  python3 - "$work" "$verdict" <<'PYTHON'
import hashlib, json, subprocess, sys
work, verdict = sys.argv[1:]
version = subprocess.run(["signoff", "--version"], capture_output=True, text=True).stdout.split()[1]
digest = hashlib.sha256(open(f"{work}/input.v", "rb").read()).hexdigest()
report = {"verdict": verdict, "version": version, "inputs": {f"{work}/input.v": digest}}
json.dump(report, open(f"{work}/out/report.json", "w"))
PYTHON
}

mkdir -p "$work/out"
echo "module m; endmodule" > "$work/input.v"
echo 'design = "x"' > "$work/level.toml"

expect 1 no_report
write_report OPEN
expect 1 no_stamp
python3 $tool stamp "$work/out" "$work/stamp" "$work/level.toml" > /dev/null
expect 0 kept
echo "// changed" >> "$work/input.v"
expect 1 input_changed
write_report OPEN
python3 $tool stamp "$work/out" "$work/stamp" "$work/level.toml" > /dev/null
expect 0 kept_again
echo 'patience = 2' >> "$work/level.toml"
expect 1 config_changed
python3 $tool stamp "$work/out" "$work/stamp" "$work/level.toml" > /dev/null
write_report PARTIAL
python3 $tool stamp "$work/out" "$work/stamp" "$work/level.toml" > /dev/null
expect 1 partial_run
write_report OPEN
python3 $tool stamp "$work/out" "$work/stamp" "$work/level.toml" > /dev/null
rm "$work/input.v"
expect 1 input_gone
echo "{" > "$work/out/report.json"
expect 2 unreadable_report

[ "$failures" -eq 0 ] && echo "signoff_current cases: all as expected" || echo "signoff_current cases: $failures failed"
[ "$failures" -eq 0 ]
