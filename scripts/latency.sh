#!/usr/bin/env bash
# Weight latency check

set -u

project=$(cd "$(dirname "$0")/.." && pwd)
build=$project/build/checks/latency
design=$project/design.json

fail() {
    echo "latency: FAIL $*"
    exit 1
}

# Read the options; the rest are the bench's plusargs
while [ $# -gt 0 ]; do
    case $1 in
        --design) design=${2:?}; shift 2 ;;
        --out) build=${2:?}; shift 2 ;;
        *) break ;;
    esac
done

# Check the tools and the macro model
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
sram_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram7_256x256.v
[ -f "$sram_model" ] || fail "$sram_model does not exist"

# List the top's sources
mapfile -t sources < <(python3 -c '
import json, os, sys
root = sys.argv[1]
for name in json.load(open(sys.argv[2]))["files"]:
    print(os.path.join(root, name))
' "$project" "$design") || fail "cannot read $design"
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file does not exist"
done

# Build the bench, dropping the macro model's specify block, which Icarus rejects
mkdir -p "$build" || fail "cannot create $build"
echo "latency: building ${#sources[@]} RTL files and tb/svb_latency_tb.sv"
iverilog -g2012 -o "$build/svb_latency_tb.vvp" -s svb_latency_tb \
    "${sources[@]}" "$project/tb/ICGx1_ASAP7_75t_L.sv" "$project/tb/svb_latency_tb.sv" \
    <(sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$sram_model") \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build failed, see $build/build.log"; }

# Run it with any plusargs given and read its verdict
echo "latency: running"
timeout 600 vvp -n "$build/svb_latency_tb.vvp" "$@" > "$build/run.log" 2>&1
status=$?
grep "^latency_tb:" "$build/run.log" | grep -v "^latency_tb: PASS" | sed "s/^latency_tb:/latency:/"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $build/run.log"
tail -3 "$build/run.log" | grep -q "^latency_tb: PASS" || fail "no pass verdict, see $build/run.log"
echo "latency: PASS"
