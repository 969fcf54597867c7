#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove.sh : formal proof of send path mutant 28
# ------------------------------------------------------------------------------

set -u -o pipefail

usage="usage: $0 [--out DIR] [--mutation EXPRESSION] [--rtl DIR] [--line N] [--slots N]"

fail() {
  echo "mutant 28: $*" >&2
  exit 1
}

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="build/mutant28"
# Quarter that loses the rounding valid term. Beat 3, quarter 3 is mutant 28;
# another quarter gives a mutant that the proof must reject.
mutation='(e == 3) && (q == 3)'
# Release 1.0's send path. A derivative names its own copy of the RTL, the
# line of the write enable in it and its slot count.
rtl="rtl"
line=294
slots=64
while [ $# -gt 0 ]; do
  case "$1" in
    --out)      out="${2:-}"; shift 2 ;;
    --mutation) mutation="${2:-}"; shift 2 ;;
    --rtl)      rtl="${2:-}"; shift 2 ;;
    --line)     line="${2:-}"; shift 2 ;;
    --slots)    slots="${2:-}"; shift 2 ;;
    *)          fail "unknown option $1"$'\n'"$usage" ;;
  esac
done

# The output folder is emptied, so it must lie in the build area.
case "$out" in
  build/?*) ;;
  *) fail "--out must name a folder under build/, not '$out'" ;;
esac
[[ "$line" =~ ^[1-9][0-9]*$ ]] || fail "--line must be a line number, not '$line'"
[[ "$slots" =~ ^[1-9][0-9]*$ ]] || fail "--slots must be a number, not '$slots'"

for tool in yosys sby yices-smt2 python3; do
  command -v "$tool" > /dev/null || fail "missing on this machine: $tool"
done

cd "$root" || fail "cannot enter $root"
rtl="$(cd "$rtl" 2> /dev/null && pwd)" || fail "no RTL folder $rtl"
[ -f "$rtl/cre_send.sv" ] && [ -f "$rtl/cre_round.sv" ] || fail "no cre_send.sv and cre_round.sv in $rtl"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
cd "$out" || fail "cannot enter $out"

# ==============================================================================
# Mutant source
# ==============================================================================

# The send path with the rounding valid term of one write enable stuck at 1, as
# sign-off's mutant 28 has it. Exactly the module name and that line must change.
replacement="${mutation//&/\\&}"
sed -e 's/^module cre_send #(/module cre_send_mutant28 #(/' \
    -e "${line}s/assign write_here\[q\] = round_valid_q & /assign write_here[q] = (round_valid_q | ($replacement)) \& /" \
    "$rtl/cre_send.sv" > cre_send_mutant28.sv || fail "sed failed"
changed=$(diff "$rtl/cre_send.sv" cre_send_mutant28.sv | grep -c '^>')
[ "$changed" -eq 2 ] || fail "the mutant differs from $rtl/cre_send.sv in $changed lines, not 2"
grep -q '^module cre_send_mutant28 #($' cre_send_mutant28.sv || fail "module not renamed"
sed -n "${line}p" cre_send_mutant28.sv | grep -qF "(round_valid_q | ($mutation))" || fail "line $line not mutated"

# ==============================================================================
# Formal models
# ==============================================================================

# The clock gate is kept as a black box and folded into enables afterwards.
cat > clock_gate_box.sv << 'EOF'
(* blackbox *)
module cre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule
EOF

# The RTL's own assertions are removed. With free inputs the send queue can
# overflow, which the slot table never lets happen, and the proof needs neither.
prepare() {
  local name="$1" defines="$2"
  yosys -q -l "$name.log" -p "
    read_slang $defines -G SLOTS=$slots --top send_miter clock_gate_box.sv $rtl/cre_round.sv $rtl/cre_send.sv cre_send_mutant28.sv $here/send_miter.sv;
    hierarchy -top send_miter;
    proc;
    chformal -remove t:\$check a:src=*cre_send* %i;
    flatten;
    memory;
    opt_clean;
    write_json $name.raw.json" || fail "yosys failed, see $out/$name.log"
  python3 "$here/fold_gates.py" "$name.raw.json" "$name.json" --top send_miter || fail "gate folding failed"
}

prepare miter ""
prepare miter_equal "-DEQUAL"

# ==============================================================================
# Proofs
# ==============================================================================

# sby must end with DONE (PASS) or DONE (FAIL); anything else is a failure.
verdict=""
run_sby() {
  local task="$1" start=$SECONDS
  cp "$here/$task.sby" . || fail "no $task.sby"
  sby -f "$task.sby" > "$task.out" 2>&1
  grep -E 'summary: .*(returned|failed|successful|trace)' "$task.out" | sed 's/^SBY *[0-9:]* //'
  verdict=$(grep -oE 'DONE \((PASS|FAIL)' "$task.out" | sed 's/DONE (//')
  echo "$task: ${verdict:-no verdict} after $((SECONDS - start)) s"
}

run_sby prove
[ "$verdict" = "PASS" ] || fail "the outputs of the mutant ($mutation) are not proved equal, see $out/prove"

# The directed sequence must change m_axis_tdata, or the proof above says less
# than it seems.
run_sby reveal
[ "$verdict" = "FAIL" ] || fail "the directed sequence changes no output, see $out/reveal"
[ -f reveal/engine_0/trace.vcd ] || fail "no trace of the difference in $out/reveal"

echo "mutant 28: valid outputs proved equal, idle data differs in the directed sequence"
