#!/usr/bin/env bash
# Flat timing of the assembled top

set -u

project=$(cd "$(dirname "$0")/.." && pwd)
sta=/usr/local/bin/sta
sdc=$project/constraints/svb.sdc

fail_now() {
    echo "flat_timing: FAIL $*"
    exit 1
}

usage() {
    echo "usage: scripts/flat_timing.sh --top-netlist FILE --top-spef FILE --tile-netlist FILE --tile-spef FILE --out DIR [--threads N] [--cpus LIST] [--timeout SECONDS]"
    echo "       with --judge-only, the sessions already in DIR are judged again and no sta runs"
    fail_now "$1"
}

# Read the arguments
top_netlist=
top_spef=
tile_netlist=
tile_spef=
out=
threads=4
cpus=11-14
time_limit=1800
judge_only=0
while [ $# -gt 0 ]; do
    if [ "$1" = --judge-only ]; then
        judge_only=1
        shift
        continue
    fi
    [ $# -ge 2 ] || usage "$1 needs a value"
    case $1 in
        --top-netlist) top_netlist=$2 ;;
        --top-spef) top_spef=$2 ;;
        --tile-netlist) tile_netlist=$2 ;;
        --tile-spef) tile_spef=$2 ;;
        --out) out=$2 ;;
        --threads) threads=$2 ;;
        --cpus) cpus=$2 ;;
        --timeout) time_limit=$2 ;;
        *) usage "unknown argument $1" ;;
    esac
    shift 2
done
for name in top_netlist top_spef tile_netlist tile_spef out; do
    [ -n "${!name}" ] || usage "--${name/_/-} is required"
done
[[ $threads =~ ^[1-9][0-9]*$ ]] || usage "--threads must be a positive number"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || usage "--timeout must be a positive number of seconds"

# Check the tools and the inputs
for tool in "$sta" taskset timeout awk grep; do
    command -v "$tool" > /dev/null || fail_now "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail_now "FLOW_HOME is not set"
for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef" "$sdc" "$project/scripts/flat_timing.tcl" \
    "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib"; do
    [ -s "$file" ] || fail_now "$file does not exist or is empty"
done
taskset -c "$cpus" true || fail_now "cannot pin to cores $cpus"
top_netlist=$(realpath "$top_netlist")
top_spef=$(realpath "$top_spef")
tile_netlist=$(realpath "$tile_netlist")
tile_spef=$(realpath "$tile_spef")
mkdir -p "$out" || fail_now "cannot create $out"
out=$(realpath "$out")
sessions="slow_func fast_func slow_shift fast_shift"
if [ "$judge_only" = 0 ]; then
    for session in $sessions; do
        rm -rf "${out:?}/$session"
    done
fi
rm -f "$out/summary.csv"

# Take one copy of the SDC for every session
cp "$sdc" "$out/svb.sdc" || fail_now "cannot copy $sdc"
sdc=$out/svb.sdc

# Run one sta session of a corner and a mode, and follow its progress lines
run_session() {
    local corner=$1 mode=$2 session_threads=$3
    local dir=$out/${corner}_$mode
    local begin=$SECONDS
    mkdir -p "$dir"
    : > "$dir/session.log"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$dir FLAT_SDC=$sdc \
        FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
        FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
        timeout "$time_limit" taskset -c "$cpus" "$sta" -no_init -no_splash -threads "$session_threads" \
        -exit "$project/scripts/flat_timing.tcl" > "$dir/session.log" 2>&1 &
    local session=$!
    echo "$session" > "$dir/pid"
    tail --pid="$session" -n +1 -f "$dir/session.log" | grep --line-buffered "^flat_timing:"
    wait "$session"
    echo $? > "$dir/status"
    echo $((SECONDS - begin)) > "$dir/seconds"
}

# Stop the running sessions when the check is interrupted
stop_sessions() {
    for file in "$out"/*/pid; do
        [ -f "$file" ] && kill "$(cat "$file")" 2> /dev/null
    done
    fail_now "interrupted"
}
trap stop_sessions INT TERM

# Run both corners side by side, one mode after the other
echo "flat_timing: top $top_netlist with $top_spef"
echo "flat_timing: tile $tile_netlist with $tile_spef in each copy"
[ "$judge_only" = 1 ] && echo "flat_timing: judging the sessions in $out again, no sta run"
for mode in func shift; do
    [ "$judge_only" = 1 ] && break
    if [ "$threads" -ge 2 ]; then
        echo "flat_timing: $mode mode, both corners side by side on $((threads / 2)) threads each, cores $cpus"
        run_session slow "$mode" $((threads / 2)) &
        run_session fast "$mode" $((threads / 2)) &
        wait
    else
        echo "flat_timing: $mode mode, one corner after the other on 1 thread, cores $cpus"
        run_session slow "$mode" 1
        run_session fast "$mode" 1
    fi
done

# Check each session's exit, its log and its figures
failures=0
fail() {
    echo "flat_timing: FAIL $*"
    failures=$((failures + 1))
}

for session in $sessions; do
    dir=$out/$session
    log=$dir/session.log
    status=$(cat "$dir/status" 2>/dev/null || echo missing)
    echo "flat_timing: $session took $(cat "$dir/seconds" 2>/dev/null || echo ?) s"
    if [ "$status" = 124 ]; then
        fail "$session timed out after $time_limit s, see $log"
    elif [ "$status" != 0 ]; then
        grep -m 5 "^Error" "$log" | sed "s/^/flat_timing: $session: /"
        fail "$session sta exited with $status, see $log"
    fi

    # Allow only physical cells as black boxes
    for cell in $(grep -o "module [^ ]* not found" "$log" | awk '{print $2}' | sort -u); do
        [[ $cell =~ ^(FILLER|TAPCELL|DECAP) ]] || fail "$session cell $cell has no Liberty or netlist"
    done

    # Require every SPEF line to find its net and pins in the netlists
    mismatches=$(grep -E "^Warning [0-9]+: .* line [0-9]+, " "$log" | grep -c -F -e "$top_spef" -e "$tile_spef")
    if [ "$mismatches" -gt 0 ]; then
        grep -E "^Warning [0-9]+: .* line [0-9]+, " "$log" | grep -m 3 -F -e "$top_spef" -e "$tile_spef" | sed "s/^/flat_timing: $session: /"
        fail "$session spef_mismatch $mismatches"
    fi
done

# List the rows that each session must write
expected() {
    local mode=$1
    printf '%s\n' unannotated,design unclocked,design setup,design setup_tns,design hold,design hold_tns,design
    [ "$mode" = func ] || return 0
    for name in block banks top u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3 u_tile_s4 u_tile_n0 u_tile_n1 u_tile_n2; do
        printf '%s\n' "skew,$name" "mean,$name"
    done
    for tile in s0 s1 s2 s3 s4 n0 n1 n2; do
        printf '%s\n' "offset,u_tile_$tile" "pin,u_tile_$tile" "insertion,u_tile_$tile"
    done
    for row in "s0 s1 s2 s3 s4" "n0 n1 n2"; do
        west=feeder
        for tile in $row; do
            for kind in group_setup group_hold group_endpoints_setup group_endpoints_hold; do
                printf '%s\n' "$kind,chain_${west}_$tile" "$kind,act_$tile" "$kind,result_$tile" "$kind,credit_$tile" "$kind,inside_$tile"
            done
            west=$tile
        done
    done
}

# Judge every figure against its limit
# Slack must not be negative, no group may be empty, and the skew limits
# bind at both corners. A tile's mean arrival more than 20 ps from the
# top's is a warning.
echo "corner,mode,kind,item,value,limit,result" > "$out/summary.csv"
for session in $sessions; do
    corner=${session%_*}
    mode=${session#*_}
    figures=$out/$session/figures.csv
    if [ ! -s "$figures" ]; then
        fail "$session wrote no figures"
        continue
    fi
    verdicts=$(awk -F, -v corner="$corner" -v mode="$mode" -v expected="$(expected "$mode")" '
        function verdict(limit, result) {
            printf "%s,%s,%s,%s,%s,%s,%s\n", corner, mode, $1, $2, $3, limit, result
            unit = ($1 ~ /^(group_endpoints_|unannotated|unclocked)/) ? "" : " ps"
            if (result == "fail" || result == "warn")
                printf "%s %s %s %s %s %s%s\n", toupper(result), corner, mode, $1, $2, $3, unit > "/dev/stderr"
        }
        BEGIN {
            count = split(expected, rows, "\n")
            for (i = 1; i <= count; i++)
                wanted[rows[i]] = 1
        }
        NR == 1 {
            if ($0 != "kind,item,value")
                print "UNPARSED " corner " " mode " header " $0 > "/dev/stderr"
            next
        }
        NF != 3 || $3 !~ /^-?[0-9]+(\.[0-9]+)?$/ {
            print "UNPARSED " corner " " mode " line " NR ": " $0 > "/dev/stderr"
            next
        }
        { seen[$1 "," $2] = 1 }
        $1 == "end" { next }
        $1 == "unannotated" || $1 == "unclocked" { verdict(0, $3 > 0 ? "fail" : "pass"); next }
        $1 == "setup" || $1 == "hold" || $1 ~ /^group_(setup|hold)$/ { verdict(0, $3 < 0 ? "fail" : "pass"); next }
        $1 ~ /^group_endpoints_/ { verdict(1, $3 < 1 ? "fail" : "pass"); next }
        $1 == "skew" && ($2 == "block" || $2 ~ /^u_tile_/) {
            limit = ($2 == "block") ? 100 : 80
            verdict(limit, $3 <= limit ? "pass" : "fail")
            next
        }
        $1 == "offset" { verdict(20, ($3 <= 20 && $3 >= -20) ? "pass" : "warn"); next }
        { verdict("", "info") }
        END {
            if (!seen["end,session"])
                print "INCOMPLETE " corner " " mode " figures end early" > "/dev/stderr"
            for (row in wanted)
                if (row != "" && !seen[row])
                    print "MISSING " corner " " mode " " row > "/dev/stderr"
        }
    ' "$figures" 2>&1 >> "$out/summary.csv")
    while read -r word detail; do
        case $word in
            WARN) echo "flat_timing: WARN $detail" ;;
            FAIL) fail "$detail" ;;
            UNPARSED) fail "unparsed figure $detail" ;;
            INCOMPLETE) fail "$detail" ;;
            MISSING) fail "$detail is missing" ;;
            "") ;;
            *) fail "unexpected judgement '$word $detail'" ;;
        esac
    done <<< "$verdicts"
done

# Print the summary
echo "flat_timing: summary (ps)"
awk -F, '
    NR == 1 { next }
    { value[$1 "," $2 "," $3 "_" $4] = $5; limit[$3 "_" $4] = $6 }
    function cell(key) { return (key in value) ? value[key] : "-" }
    END {
        printf "%-28s %10s %10s %10s %10s %6s\n", "whole design", "slow func", "slow shift", "fast func", "fast shift", "limit"
        split("setup_design setup_tns_design hold_design hold_tns_design unclocked_design unannotated_design", names, " ")
        for (i = 1; i <= 6; i++)
            printf "%-28s %10s %10s %10s %10s %6s\n", names[i], cell("slow,func," names[i]), cell("slow,shift," names[i]),
                cell("fast,func," names[i]), cell("fast,shift," names[i]), limit[names[i]]
        printf "\n%-28s %10s %10s %10s %10s\n", "neighbour group (func)", "setup slow", "hold fast", "endpoints", "hold slow"
        count = split("chain_feeder_s0 chain_s0_s1 chain_s1_s2 chain_s2_s3 chain_s3_s4 chain_feeder_n0 chain_n0_n1 chain_n1_n2 " \
            "act_s0 act_s1 act_s2 act_s3 act_s4 act_n0 act_n1 act_n2 result_s0 result_s1 result_s2 result_s3 result_s4 " \
            "result_n0 result_n1 result_n2 credit_s0 credit_s1 credit_s2 credit_s3 credit_s4 credit_n0 credit_n1 credit_n2 " \
            "inside_s0 inside_s1 inside_s2 inside_s3 inside_s4 inside_n0 inside_n1 inside_n2", groups, " ")
        for (i = 1; i <= count; i++)
            printf "%-28s %10s %10s %10s %10s\n", groups[i], cell("slow,func,group_setup_" groups[i]),
                cell("fast,func,group_hold_" groups[i]), cell("slow,func,group_endpoints_setup_" groups[i]),
                cell("slow,func,group_hold_" groups[i])
        printf "\n%-28s %10s %10s %10s %10s %6s\n", "core_clk arrival (func)", "slow skew", "slow mean", "fast skew", "fast mean", "limit"
        count = split("block top banks u_tile_s0 u_tile_s1 u_tile_s2 u_tile_s3 u_tile_s4 u_tile_n0 u_tile_n1 u_tile_n2", owners, " ")
        for (i = 1; i <= count; i++)
            printf "%-28s %10s %10s %10s %10s %6s\n", owners[i], cell("slow,func,skew_" owners[i]), cell("slow,func,mean_" owners[i]),
                cell("fast,func,skew_" owners[i]), cell("fast,func,mean_" owners[i]), limit["skew_" owners[i]]
        printf "\n%-28s %10s %10s %10s %10s %6s\n", "tile (func)", "slow pin", "slow tree", "fast pin", "fast tree", ""
        for (i = 4; i <= count; i++)
            printf "%-28s %10s %10s %10s %10s\n", owners[i], cell("slow,func,pin_" owners[i]), cell("slow,func,insertion_" owners[i]),
                cell("fast,func,pin_" owners[i]), cell("fast,func,insertion_" owners[i])
        printf "\n%-28s %10s %10s %6s\n", "tile mean less top mean", "slow", "fast", "limit"
        for (i = 4; i <= count; i++)
            printf "%-28s %10s %10s %6s\n", owners[i], cell("slow,func,offset_" owners[i]), cell("fast,func,offset_" owners[i]), 20
    }
' "$out/summary.csv"
echo "flat_timing: figures in $out/summary.csv, worst paths in $out/*/setup.rpt, hold.rpt and groups.rpt"

if [ "$failures" -gt 0 ]; then
    echo "flat_timing: FAIL $failures finding(s)"
    exit 1
fi
echo "flat_timing: PASS"
