#!/usr/bin/env bash
# Flat timing of cuscus_teq

# Usage: tools/flat_timing.sh [CORNER...], SS and FF by default, each mode of FLAT_MODES in a session of its own.
# Exit 0 when every session ran, with any slack miss printed as a MISS line, and 2 when one could not run.
set -u
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
corners=("$@")
[ ${#corners[@]} -eq 0 ] && corners=(SS FF)
modes=${FLAT_MODES:-func shift}
out=${FLAT_OUT:-build/flat_timing}
threads=${FLAT_THREADS:-4}
jobs=${FLAT_JOBS:-1}
mkdir -p "$out"

if ! command -v sta > /dev/null; then
  echo "flat_timing: CANNOT RUN, sta is not on PATH"
  exit 2
fi

# Split the threads between the sessions that run side by side. Much of a session runs on one thread, but each
# holds the whole flat design in memory, so sessions run one at a time unless FLAT_JOBS says otherwise.
session_threads=$((threads / jobs))
[ $session_threads -lt 1 ] && session_threads=1

# Run one session, showing its progress lines as they come, and leave its exit status beside its log
run_session() {
  local corner=$1 mode=$2
  local session=${corner}_$mode
  local reports=$out/$session
  local log=$out/$session.log
  rm -rf "$reports" "$out/$session.status"
  mkdir -p "$reports"
  : > "$log"
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$reports \
    sta -threads $session_threads -no_init -no_splash -exit tools/flat_timing.tcl > "$log" 2>&1 &
  local pid=$!
  tail -n +1 --pid=$pid -f "$log" | grep --line-buffered "^flat_timing:" | sed -u "s/^flat_timing: /flat_timing: $session, /"
  wait $pid
  echo $? > "$out/$session.status"
}

sessions=()
for corner in "${corners[@]}"; do
  for mode in $modes; do
    sessions+=("${corner}_$mode")
    echo "flat_timing: ${corner}_$mode started, log $out/${corner}_$mode.log"
    run_session "$corner" "$mode" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
done
wait

# Gather every session's summary, counting one that did not run, wrote none or can't be read
failed=()
echo
echo "flat_timing: summary in ps, $out"
printf "%-6s %-6s %-22s %10s %14s %7s %10s %14s %7s\n" corner mode scope "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing
for session in "${sessions[@]}"; do
  summary=$out/$session/summary.tsv
  status=$(cat "$out/$session.status" 2>/dev/null || echo none)
  if [ "$status" != 0 ]; then
    grep -q "CANNOT RUN" "$out/$session.log" || tail -n 5 "$out/$session.log"
    echo "flat_timing: $session could not run, sta exit $status"
    failed+=("$session")
    continue
  fi
  if [ ! -s "$summary" ]; then
    echo "flat_timing: $session wrote no summary"
    failed+=("$session")
    continue
  fi
  rows=$(awk -F'\t' 'NR > 1 && NF == 9 && $4 ~ /^(-?[0-9.]+|none)$/ && $7 ~ /^(-?[0-9.]+|none)$/' "$summary" | wc -l)
  if [ "$rows" -lt 2 ] || [ "$rows" -ne $(($(wc -l < "$summary") - 1)) ]; then
    echo "flat_timing: $session summary not parsed ($summary)"
    failed+=("$session")
    continue
  fi
  tail -n +2 "$summary" | awk -F'\t' '{printf "%-6s %-6s %-22s %10s %14s %7s %10s %14s %7s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9}'
done

# Each level alone as its own sign-off run reported it, the top through the partition's Liberty view
echo
for level in teq_partition cuscus_teq; do
  report=build/signoff/$level/report.json
  if [ ! -f "$report" ]; then
    echo "flat_timing: $level alone not compared, $report is missing"
    continue
  fi
  python3 - "$report" "$level" "${corners[*]}" "$modes" <<'PYTHON'
import json, sys
report, level, corners, modes = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
figures = json.load(open(report)).get("figures", {})
for corner in corners:
    for mode in modes:
        shown = []
        for check in ("setup", "hold"):
            value = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            shown.append(f"{check} {value * 1000:.1f} ps" if isinstance(value, (int, float)) else f"{check} not reported")
        print(f"flat_timing: {level} alone at {corner} in mode {mode}, {', '.join(shown)}")
PYTHON
done

echo
misses=$(for session in "${sessions[@]}"; do grep -h "^flat_timing: MISS" "$out/$session.log"; done)
[ -n "$misses" ] && echo "$misses"
echo "flat_timing: $(grep -c . <<< "$misses") misses"
if [ ${#failed[@]} -gt 0 ]; then
  echo "flat_timing: CANNOT RUN, ${failed[*]} not timed"
  exit 2
fi
exit 0
