#!/usr/bin/env bash
# Four-state reset check

set -u

project=$(cd "$(dirname "$0")/.." && pwd)
root=$project
design=
build=$project/build/checks/reset_x
run_limit=600

fail() {
    echo "reset_x: FAIL $*"
    exit 1
}

# Read the options
while [ $# -gt 0 ]; do
    case $1 in
        --root) root=$(cd "${2:?}" && pwd) || fail "cannot enter $2"; shift 2 ;;
        --out) build=${2:?}; shift 2 ;;
        --design) design=${2:?}; shift 2 ;;
        *) fail "unknown argument $1 (use --root DIR, --design FILE and --out DIR)" ;;
    esac
done

# Check the tools and the kit's macro model
for tool in iverilog vvp python3 timeout sed; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v
[ -f "$sram_model" ] || fail "$sram_model does not exist"
grep -q "^module fakeram7_256x256" "$sram_model" || fail "$sram_model holds no fakeram7_256x256"

# Read the top's file list
design=${design:-$root/design.json}
[ -f "$design" ] || fail "$design does not exist"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "cannot read the file list of $design"
sources=()
while read -r file; do
    [ -f "$root/$file" ] || fail "$root/$file does not exist"
    sources+=("$root/$file")
done <<< "$files"
echo "reset_x: ${#sources[@]} RTL files from $root"

# Build the bench
# Icarus rejects the edge-sensitive path without a data source in the macro
# model's specify block, so that block is dropped as the file is read. It
# holds zero delays and timing check placeholders only.
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/svb_reset_x_tb.vvp"
echo "reset_x: building with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$build/svb_reset_x_tb.vvp" -s svb_reset_x_tb \
        "${sources[@]}" \
        "$project/tb/ICGx1_ASAP7_75t_L.sv" \
        "$project/tb/svb_reset_x_tb.sv" \
        <(sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$sram_model") \
        > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    fail "build failed, see $build/build.log"
fi

# Run each power-up order
failed=()
for order in core_first apb_first; do
    echo "reset_x: running the $order power-up"
    log=$build/$order.log
    timeout "$run_limit" vvp -n "$build/svb_reset_x_tb.vvp" +order="$order" > "$log" 2>&1
    status=$?
    grep "^reset_x_tb:" "$log" | sed "s/^reset_x_tb:/reset_x: $order:/"
    if [ "$status" -eq 124 ]; then
        failed+=("$order timed out after $run_limit s")
    elif [ "$status" -ne 0 ]; then
        failed+=("$order exited with $status")
    elif ! tail -5 "$log" | grep -q "^reset_x_tb: PASS"; then
        verdict=$(grep "^reset_x_tb: FAIL" "$log" | tail -1 | sed "s/^reset_x_tb: FAIL //")
        failed+=("$order: ${verdict:-no verdict, see $log}")
    fi
done

if [ ${#failed[@]} -ne 0 ]; then
    fail "$(IFS=';'; echo "${failed[*]}" | sed 's/;/; /g')"
fi
echo "reset_x: PASS"
