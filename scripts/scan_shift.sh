#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a stitched netlist
# ------------------------------------------------------------------------------

set -u -o pipefail

usage="usage: SIM_RUN='COMMAND' $0 --netlist FILE --chains FILE --out DIR [--timeout SECONDS] MODEL..."

fail() {
  echo "scan shift: $*" >&2
  exit 1
}

netlist=""
chains=""
out=""
timeout_s=900
models=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="${2:-}"; shift 2 ;;
    --chains)  chains="${2:-}";  shift 2 ;;
    --out)     out="${2:-}";     shift 2 ;;
    --timeout) timeout_s="${2:-}"; shift 2 ;;
    -*)        fail "unknown option $1"$'\n'"$usage" ;;
    *)         models+=("$1"); shift ;;
  esac
done

[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN names no simulator command"$'\n'"$usage"
[ -n "$netlist" ] && [ -n "$chains" ] && [ -n "$out" ] || fail "$usage"
[ ${#models[@]} -gt 0 ] || fail "no cell models given"

bench="$(dirname "$0")/scan_shift_tb.sv"
for file in "$netlist" "$chains" "$bench" "${models[@]}"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done

mkdir -p "$out"
log="$out/scan_shift.log"
rm -f "$log" "$out/passed" "$out/chains.args"

# ==============================================================================
# Chains from the stitching report
# ==============================================================================

# Each chain opens with "chain NUMBER DOMAIN LENGTH scan_in[N] scan_out[N]" and
# lists its flops, one a line, from scan input to scan output.
awk -v args="$out/chains.args" '
  $1 == "chain" {
    if ($2 in length_of) { print "chain " $2 " is listed twice"; bad = 1 }
    current = $2; length_of[$2] = $4; members[$2] = 0; next
  }
  NF == 1 && current != "" { members[current]++; next }
  NF > 0 { print "unexpected line " NR ": " $0; bad = 1 }
  END {
    count = 0
    for (chain in length_of) count++
    if (count == 0) { print "no chains"; bad = 1 }
    for (chain = 0; chain < count; chain++) {
      if (!(chain in length_of)) { print "chain " chain " is missing"; bad = 1; continue }
      if (members[chain] != length_of[chain]) {
        print "chain " chain " lists " members[chain] " flops, its header " length_of[chain]; bad = 1
      }
      total += length_of[chain]
      printf "+scan_length_%d=%d\n", chain, length_of[chain] > args
    }
    printf "+scan_chains=%d\n", count > args
    printf "flops %d\n", total > args
    exit bad
  }' "$chains" > "$out/chains.check" || fail "chain report $chains: $(head -n 5 "$out/chains.check")"

plusargs=($(grep '^+' "$out/chains.args"))
chain_count=$(grep -c '^+scan_length_' "$out/chains.args")
chain_flops=$(awk '$1 == "flops" {print $2}' "$out/chains.args")

# Full scan: every flop of the netlist is a scan flop on a chain.
scan_flops=$(grep -cE '^[[:space:]]*SDFH[[:alnum:]_]+[[:space:]]' "$netlist")
plain_flops=$(grep -cE '^[[:space:]]*(DFF|DHL|DLL)[[:alnum:]_]*_ASAP7_75t_[[:alpha:]]+[[:space:]]' "$netlist")
[ "$plain_flops" -eq 0 ] || fail "$netlist holds $plain_flops flops or latches without scan"
[ "$scan_flops" -eq "$chain_flops" ] \
  || fail "$netlist holds $scan_flops scan flops, the chains $chain_flops"

# ==============================================================================
# Simulation
# ==============================================================================

sources=("${models[@]}" "$netlist" "$bench")
printf '%s \\\n' "$SIM_RUN" "${sources[@]}" "${plusargs[@]}" > "$out/command.txt"

start=$(date +%s)
timeout --kill-after=30 "$timeout_s" $SIM_RUN "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "time-out after $timeout_s s, see $log"
fi
if [ $status -ne 0 ]; then
  tail -n 20 "$log" >&2
  fail "simulation ended with exit $status after $seconds s, see $log"
fi

grep -E '^chain [0-9]+:' "$log"
if grep -q 'SCAN FAIL' "$log" || ! grep -qx 'SCAN PASS' "$log"; then
  fail "no pass from the bench, see $log"
fi

echo "scan shift: $chain_count chains of $chain_flops flops passed in $seconds s"
touch "$out/passed"
