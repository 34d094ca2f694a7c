#!/usr/bin/env bash
# Top timed with the tiles' models against flat timing

set -u

project=$(cd "$(dirname "$0")/.." && pwd)
sta=/usr/local/bin/sta
script=$project/scripts/model_vs_flat.tcl

fail_now() {
    echo "model_vs_flat: FAIL $*"
    exit 1
}

usage() {
    echo "usage: scripts/model_vs_flat.sh --top-netlist FILE --top-spef FILE --tile-views DIR --flat DIR --out DIR"
    echo "       [--corners 'slow fast'] [--threads N] [--cpus LIST] [--timeout SECONDS]"
    fail_now "$1"
}

# Read the arguments
top_netlist=
top_spef=
tile_views=
flat=
out=
corners="slow fast"
threads=1
cpus=0
time_limit=3600
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage "$1 needs a value"
    case $1 in
        --top-netlist) top_netlist=$2 ;;
        --top-spef) top_spef=$2 ;;
        --tile-views) tile_views=$2 ;;
        --flat) flat=$2 ;;
        --out) out=$2 ;;
        --corners) corners=$2 ;;
        --threads) threads=$2 ;;
        --cpus) cpus=$2 ;;
        --timeout) time_limit=$2 ;;
        *) usage "unknown argument $1" ;;
    esac
    shift 2
done
for name in top_netlist top_spef tile_views flat out; do
    [ -n "${!name}" ] || usage "--${name/_/-} is required"
done
[[ $threads =~ ^[1-9][0-9]*$ ]] || usage "--threads must be a positive number"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || usage "--timeout must be a positive number of seconds"

# Check the tools and the inputs
# Flat timing has only the slow and the fast corner, so no other can be compared.
for tool in "$sta" taskset timeout awk; do
    command -v "$tool" > /dev/null || fail_now "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail_now "FLOW_HOME is not set"
for corner in $corners; do
    [[ $corner =~ ^(slow|fast)$ ]] || usage "flat timing has no corner $corner"
done
sdc=$flat/svb.sdc
summary=$flat/summary.csv
inputs="$top_netlist $top_spef $sdc $summary $script $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"
for corner in $corners; do
    inputs="$inputs $tile_views/svb_tile_$corner.lib"
done
for file in $inputs; do
    [ -s "$file" ] || fail_now "$file does not exist or is empty"
done
[ "$(head -1 "$summary")" = "corner,mode,kind,item,value,limit,result" ] || fail_now "$summary has an unknown header"
taskset -c "$cpus" true || fail_now "cannot pin to cores $cpus"
mkdir -p "$out" || fail_now "cannot create $out"

echo "model_vs_flat: top $top_netlist with $top_spef, tiles by $tile_views/svb_tile_*.lib"
echo "model_vs_flat: flat figures from $summary, constraints $sdc"

# Time the top with the models, one corner after the other
for corner in $corners; do
    dir=$out/$corner
    rm -rf "$dir"
    mkdir -p "$dir"
    begin=$SECONDS
    : > "$dir/sta.log"
    MODEL_CORNER=$corner MODEL_OUT=$dir MODEL_SDC=$sdc MODEL_TOP_NETLIST=$top_netlist MODEL_TOP_SPEF=$top_spef \
        MODEL_TILE_LIB=$tile_views/svb_tile_$corner.lib \
        timeout "$time_limit" taskset -c "$cpus" "$sta" -no_init -no_splash -threads "$threads" -exit "$script" \
        > "$dir/sta.log" 2>&1 &
    run=$!
    tail --pid="$run" -n +1 -f "$dir/sta.log" | grep --line-buffered "^model_vs_flat:" \
        | grep --line-buffered -v -E "(setup|hold) +worst slack .* endpoints"
    wait "$run"
    status=$?
    echo "model_vs_flat: $corner took $((SECONDS - begin)) s"
    if [ "$status" -ne 0 ]; then
        grep -m 5 "^Error" "$dir/sta.log" | sed "s/^/model_vs_flat: /"
        fail_now "$corner: sta exited with $status, see $dir/sta.log"
    fi
    for cell in $(grep -o "module [^ ]* not found" "$dir/sta.log" | awk '{print $2}' | sort -u); do
        [[ $cell =~ ^(FILLER|TAPCELL|DECAP) ]] || fail_now "$corner: cell $cell has no Liberty or netlist"
    done

    # Require every SPEF line to find its net and pins in the netlist
    mismatches=$(grep -E "^Warning [0-9]+: .* line [0-9]+, " "$dir/sta.log" | grep -c -F "$top_spef")
    [ "$mismatches" -eq 0 ] || fail_now "$corner: $mismatches SPEF lines do not match the netlist"
    [ "$(tail -1 "$dir/figures.csv")" = "end,run,1" ] || fail_now "$corner: $dir/figures.csv ends early"
done

# Join every figure of the models with its flat one
# A positive difference means that the models give more slack than flat
# timing, which is the optimistic side.
table=$out/compare.csv
echo "corner,check,group,model_ps,flat_ps,difference_ps" > "$table"
for corner in $corners; do
    awk -F, -v corner="$corner" '
        FNR == 1 { file++; next }
        file == 1 {
            if ($1 == corner && $2 == "func")
                flat[$3 "," $4] = $5
            next
        }
        NF != 3 { print "UNPARSED " FILENAME " line " FNR ": " $0; bad = 1; next }
        $1 == "end" { next }
        $1 !~ /^(setup|hold|group_setup|group_hold)$/ { next }
        $3 !~ /^-?[0-9]+(\.[0-9]+)?$/ { print "UNPARSED " FILENAME " line " FNR ": " $0; bad = 1; next }
        {
            check = $1
            sub(/^group_/, "", check)
            if (!(($1 "," $2) in flat)) {
                print "MISSING flat " corner " " $1 " " $2
                bad = 1
                next
            }
            printf "%s,%s,%s,%s,%s,%.1f\n", corner, check, $2, $3, flat[$1 "," $2], $3 - flat[$1 "," $2] >> table
            rows++
        }
        END {
            if (!bad && rows < 66)
                print "MISSING only " rows " figures at " corner
        }
    ' table="$table" "$summary" "$out/$corner/figures.csv" > "$out/$corner/join.txt"
    if [ -s "$out/$corner/join.txt" ]; then
        sed "s/^/model_vs_flat: /" "$out/$corner/join.txt" | head -10
        fail_now "$corner: figures could not be joined"
    fi
done

# Print the table and the largest differences
awk -F, '
    NR == 1 { next }
    {
        key = $3
        if (!(key in seen)) { seen[key] = 1; order[++count] = key }
        value[key "," $1 "," $2] = $4
        reference[key "," $1 "," $2] = $5
        difference = $6 + 0
        if (largest == "" || (difference < 0 ? -difference : difference) > largest) {
            largest = (difference < 0 ? -difference : difference)
            largest_at = $3 " " $2 " at " $1 " (" $6 " ps)"
        }
        if (optimistic == "" || difference > optimistic) {
            optimistic = difference
            optimistic_at = $3 " " $2 " at " $1
        }
    }
    function cell(key) { return (key in value) ? sprintf("%7s %7s", value[key], reference[key]) : sprintf("%7s %7s", "-", "-") }
    END {
        printf "%-18s %-15s %-15s %-15s %-15s\n", "", "setup slow", "hold slow", "setup fast", "hold fast"
        printf "%-18s %-15s %-15s %-15s %-15s\n", "group (ps)", "model   flat", "model   flat", "model   flat", "model   flat"
        for (i = 1; i <= count; i++)
            printf "%-18s %s %s %s %s\n", order[i], cell(order[i] ",slow,setup"), cell(order[i] ",slow,hold"),
                cell(order[i] ",fast,setup"), cell(order[i] ",fast,hold")
        printf "\nlargest difference: %.1f ps, %s\n", largest, largest_at
        printf "most optimistic model: %+.1f ps, %s\n", optimistic, optimistic_at
    }
' "$table" | tee "$out/compare.txt" | sed "s/^/model_vs_flat: /"
echo "model_vs_flat: table in $out/compare.txt and $table"
