#!/usr/bin/env bash
# Changed signals of the patched accept-prefix unit

set -u

fail() {
    echo "changed: FAIL $*"
    exit 1
}

[ $# -eq 5 ] || fail "usage: changed.sh OLD.sv NEW.sv CLOCK_GATE_MODEL EXPECTED_SIGNAL LOG"
old=$1
new=$2
gate_model=$3
expected=$4
log=$5
command -v yosys > /dev/null || fail "yosys is not on PATH"
for file in "$old" "$new" "$gate_model" rtl/svb_clock_gate.sv; do
    [ -f "$file" ] || fail "$file does not exist"
done

# Prove every register, output and named signal of the two versions equal
# Registers are matched by name, so a register that the patch leaves alone
# is proved equal on its next state. Every signal that stays unproven is
# printed; the patch must leave exactly the expected one.
echo "changed: comparing $old with $new"
yosys -q -l "$log" -p "
read_slang $old rtl/svb_clock_gate.sv $gate_model --top svb_accept
hierarchy -top svb_accept
proc; flatten; memory -nomap; async2sync; opt_clean
rename svb_accept gold
design -stash gold
read_slang $new rtl/svb_clock_gate.sv $gate_model --top svb_accept
hierarchy -top svb_accept
proc; flatten; memory -nomap; async2sync; opt_clean
rename svb_accept gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
" > /dev/null 2>&1 || fail "yosys stopped, see $log"

grep -q "Executing EQUIV_STATUS" "$log" || fail "no equivalence status in $log"
unproven=$(sed -n 's/^ *Unproven \$equiv [^ ]* \\\([^ ]*\)_gold.*/\1/p' "$log" | sed 's/ *\[[0-9]*\]$//' | sort -u)
total=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1 \2/p' "$log")
[ -n "$total" ] || fail "cannot read the proof count in $log"
echo "changed: proven and unproven points: $total"
echo "changed: unproven signals: ${unproven:-none}"
[ "$unproven" = "$expected" ] || fail "expected only $expected to differ"
echo "changed: PASS only $expected differs"
