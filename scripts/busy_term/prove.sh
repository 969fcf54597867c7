#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove.sh : formal proof of a redundant row issue busy term
# ------------------------------------------------------------------------------

set -u -o pipefail

usage="usage: $0 [--out DIR] [--rtl DIR] [--line N] [--term NAME] [--slots N]"

fail() {
  echo "busy term: $*" >&2
  exit 1
}

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="build/busy_term"
rtl="rtl"
line=105
slots=64
# Term of the busy OR held at 0. a2_valid_q is the surviving mutant; a term at
# either end of the pipeline gives a mutant that the proof must reject.
term="a2_valid_q"
while [ $# -gt 0 ]; do
  case "$1" in
    --out)   out="${2:-}"; shift 2 ;;
    --rtl)   rtl="${2:-}"; shift 2 ;;
    --line)  line="${2:-}"; shift 2 ;;
    --term)  term="${2:-}"; shift 2 ;;
    --slots) slots="${2:-}"; shift 2 ;;
    *)       fail "unknown option $1"$'\n'"$usage" ;;
  esac
done

# The output folder is emptied, so it must lie in the build area.
case "$out" in
  build/?*) ;;
  *) fail "--out must name a folder under build/, not '$out'" ;;
esac
[[ "$line" =~ ^[1-9][0-9]*$ ]] || fail "--line must be a line number, not '$line'"
[[ "$term" =~ ^[a-z][a-z0-9_]*$ ]] || fail "--term must be a signal name, not '$term'"
[[ "$slots" =~ ^[1-9][0-9]*$ ]] || fail "--slots must be a number, not '$slots'"

for tool in yosys sby yices-smt2 python3; do
  command -v "$tool" > /dev/null || fail "missing on this machine: $tool"
done

cd "$root" || fail "cannot enter $root"
rtl="$(cd "$rtl" 2> /dev/null && pwd)" || fail "no RTL folder $rtl"
for module in cre_in cre_slot_table cre_row_issue; do
  [ -f "$rtl/$module.sv" ] || fail "no $module.sv in $rtl"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
cd "$out" || fail "cannot enter $out"

# ==============================================================================
# Mutant source
# ==============================================================================

# Row issue with one term of busy stuck at 0. Only the module name and that line
# may change.
source_line=$(sed -n "${line}p" "$rtl/cre_row_issue.sv")
[[ "$source_line" =~ ^[[:space:]]*assign[[:space:]]+busy[[:space:]]*= ]] \
  || fail "line $line of cre_row_issue.sv is not the busy assignment: $source_line"
[ "$(grep -ow "$term" <<< "$source_line" | wc -l)" -eq 1 ] \
  || fail "line $line does not hold $term exactly once: $source_line"

sed -e 's/^module cre_row_issue (/module cre_row_issue_mutant (/' \
    -e "${line}s/\\b${term}\\b/1'b0/" \
    "$rtl/cre_row_issue.sv" > cre_row_issue_mutant.sv || fail "sed failed"
module_line=$(grep -n '^module cre_row_issue (' "$rtl/cre_row_issue.sv" | cut -d: -f1)
changed=$(diff --old-line-format= --unchanged-line-format= --new-line-format='%dn ' \
            "$rtl/cre_row_issue.sv" cre_row_issue_mutant.sv)
[ "$changed" = "$module_line $line " ] \
  || fail "the mutant differs from cre_row_issue.sv in lines ${changed:-none}, not $module_line and $line"
echo "mutant: line $line, $term stuck at 0"
echo "  $(sed -n "${line}p" cre_row_issue_mutant.sv | sed 's/^ *//')"

# ==============================================================================
# Formal model
# ==============================================================================

# The clock gate is kept as a black box and folded into enables afterwards.
cat > clock_gate_box.sv << 'BOX'
(* blackbox *)
module cre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule
BOX

# The RTL is read apart from the model, so that its own assertions can be
# dropped. Row issue's checks the send path's group, which this model leaves
# free, and the proof needs none of them.
rtl_sources="$rtl/cre_in.sv $rtl/cre_slot_table.sv $rtl/cre_row_issue.sv cre_row_issue_mutant.sv"
rtl_tops="--top cre_in --top cre_slot_table --top cre_row_issue --top cre_row_issue_mutant"
yosys -q -l model.log -p "
  read_slang --ignore-assertions -G SLOTS=$slots $rtl_tops clock_gate_box.sv $rtl_sources;
  read_slang --top busy_model $here/busy_model.sv;
  hierarchy -top busy_model;
  proc;
  flatten;
  memory;
  opt_clean;
  write_json model.raw.json" || fail "yosys failed, see $out/model.log"
python3 "$root/scripts/mutant28/fold_gates.py" model.raw.json model.json --top busy_model \
  || fail "gate folding failed"

# ==============================================================================
# Proof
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
if [ "$verdict" = "PASS" ]; then
  echo "busy term: $term is redundant, row issue outputs proved equal"
  exit 0
fi

# A failed induction step alone shows no difference, so a trace from reset is
# searched before the mutant is called a real change.
run_sby reveal
if [ "$verdict" = "FAIL" ] && [ -f reveal/engine_0/trace.vcd ]; then
  step=$(grep -oE 'failed assertion .* step [0-9]+' reveal.out | grep -oE '[0-9]+$' | head -n 1)
  fail "the outputs with $term stuck at 0 differ from reset at step ${step:-?}, see $out/reveal"
fi
fail "the proof with $term stuck at 0 is undecided and no difference was found, see $out/prove.out"
