#!/usr/bin/env bash
# Tile argmax clear equivalence

set -u

project=$(cd "$(dirname "$0")/.." && pwd)
build=$project/build/checks/tile_argmax_equiv
if [ "${1:-}" = "--out" ]; then
    build=${2:?--out needs a folder}
fi

fail() {
    echo "tile_argmax_equiv: FAIL $*"
    exit 1
}

# Check the tools and the kit's library
for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
[ -f "$library" ] || fail "$library does not exist"
mkdir -p "$build" || fail "cannot create $build"

failed=0

# Run one task and compare its verdict with the expected one
run_task() {
    local task=$1 expected=$2 start verdict
    echo "tile_argmax_equiv: $task running, expecting $expected"
    start=$(date +%s)
    (cd "$project" && timeout 3600 sby -f -d "$build/$task" scripts/tile_argmax_equiv.sby "$task") \
        > "$build/$task.log" 2>&1
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$build/$task.log" | tail -1)
    grep -E "successful proof|Temporal induction|reached cover|failed assertion|counterexample trace" \
        "$build/$task.log" | sed 's/^.*summary: */    /; s/^.*engine_0[^#]*## *[0-9:]* */    /'
    echo "tile_argmax_equiv: $task ${verdict:-no verdict} in $(($(date +%s) - start)) s"
    if [ "$verdict" != "$expected" ]; then
        echo "tile_argmax_equiv: $task should give $expected, see $build/$task.log"
        failed=$((failed + 1))
    fi
}

# Prove the copies alike under the rules, from zeros and from reset
run_task prove PASS
run_task prove_reset PASS

# Show that the rules admit a whole LM head pass and a real difference inside
run_task cover PASS

# Drop one rule at a time and expect a counterexample at the ports
run_task no_count FAIL
run_task word_zero_only FAIL

[ "$failed" -eq 0 ] || fail "$failed tasks gave the wrong verdict"
echo "tile_argmax_equiv: PASS"
