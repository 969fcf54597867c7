#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# input_faults.sh : repaired release's input cases on released sources
# ------------------------------------------------------------------------------

set -u

usage() {
  echo "usage: $0 --bench SRC --released SRC --out DIR --run 'SIMULATOR COMMAND'" >&2
  exit 2
}

bench=""
released=""
out=""
run=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bench)    bench="$2"; shift 2 ;;
    --released) released="$2"; shift 2 ;;
    --out)      out="$2"; shift 2 ;;
    --run)      run="$2"; shift 2 ;;
    *)          usage ;;
  esac
done
[ -n "$bench" ] && [ -n "$released" ] && [ -n "$out" ] && [ -n "$run" ] || usage
for source in "$bench" "$released"; do
  for file in design.json tb/bench.f tb/otter_cre_tb.sv; do
    [ -f "$source/$file" ] || { echo "input faults: no $source/$file" >&2; exit 1; }
  done
done

# Each case: its name, its plusargs and the bench's message on a part with the fault
cases=(
  "count_write|+test=full_table +probe_case=1|unexpected output beat"
  "sideband|+test=full_table +probe_case=2|a miss offered with enable at 0 was taken with the table full"
  "held_hit_abort|+test=full_table +probe_case=3|ABORT of collective 3 with enable at 0 not answered"
  "owed_beat_abort|+test=ring|ABORT of collective 1 with enable at 0 and a second beat owed not answered"
)

# Copies: the released sources with the repaired bench, and the repaired sources
rm -rf "$out/released" "$out/repaired" "$out/logs"
mkdir -p "$out/logs"
cp -r "$released" "$out/released"
cp "$bench/tb/otter_cre_tb.sv" "$out/released/tb/otter_cre_tb.sv"
cp -r "$bench" "$out/repaired"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$bench/design.json") \
  || { echo "input faults: no clock period in $bench/design.json" >&2; exit 1; }

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name plusargs message <<< "$entry"
  for copy in released repaired; do
    log="$out/logs/${name}_$copy.log"
    ( cd "$out/$copy" && HOME="$(mktemp -d)" timeout --kill-after=30 900 $run -f tb/bench.f --top otter_cre_tb \
        $plusargs +cases=tests/cases +period_ns=$period ) > "$log" 2>&1
    status=$?
    if [ "$copy" = released ]; then
      if [ $status -eq 0 ] || ! grep -q '^BENCH FAIL' "$log" || ! grep -qF "$message" "$log"; then
        echo "input faults: $name on the released sources: exit $status, expected a failure with '$message' ($log)" >&2
        failed=1
      else
        echo "input faults: $name fails on the released sources: $(grep -F -m 1 "$message" "$log" | cut -c 1-160)"
      fi
    else
      if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
        echo "input faults: $name on the repaired sources: exit $status, no clean BENCH PASS ($log)" >&2
        failed=1
      else
        echo "input faults: $name passes on the repaired sources"
      fi
    fi
  done
done
exit $failed
