#!/usr/bin/env bash
# Stand-alone SDCs of one level

set -u

project=$(cd "$(dirname "$0")/.." && pwd)
script=$project/scripts/views_sdc.tcl

fail_now() {
    echo "views_sdc: FAIL $*"
    exit 1
}

usage() {
    echo "usage: scripts/views_sdc.sh --level svb_tile|svb --odb FILE --netlist FILE --spef FILE --sdc FILE --out DIR"
    echo "       [--tile-views DIR] [--corners 'slow typ fast'] [--modes 'func shift'] [--threads N] [--cpus LIST] [--tolerance PS]"
    fail_now "$1"
}

# Read the arguments
level=
odb=
netlist=
spef=
sdc=
out=
tile_views=
corners="slow typ fast"
modes="func shift"
threads=1
cpus=0
tolerance=1.0
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage "$1 needs a value"
    case $1 in
        --level) level=$2 ;;
        --odb) odb=$2 ;;
        --netlist) netlist=$2 ;;
        --spef) spef=$2 ;;
        --sdc) sdc=$2 ;;
        --out) out=$2 ;;
        --tile-views) tile_views=$2 ;;
        --corners) corners=$2 ;;
        --modes) modes=$2 ;;
        --threads) threads=$2 ;;
        --cpus) cpus=$2 ;;
        --tolerance) tolerance=$2 ;;
        *) usage "unknown argument $1" ;;
    esac
    shift 2
done
for name in level odb netlist spef sdc out; do
    [ -n "${!name}" ] || usage "--$name is required"
done
[[ $level =~ ^(svb_tile|svb)$ ]] || usage "--level must be svb_tile or svb"
[ "$level" = svb_tile ] || [ -n "$tile_views" ] || usage "--tile-views is required for svb"
[[ $threads =~ ^[1-9][0-9]*$ ]] || usage "--threads must be a positive number"
for corner in $corners; do
    [[ $corner =~ ^(slow|typ|fast)$ ]] || usage "unknown corner $corner"
done
for mode in $modes; do
    [[ $mode =~ ^(func|shift)$ ]] || usage "unknown mode $mode"
done

# Check the tools and the inputs
for tool in openroad sta taskset awk sha256sum; do
    command -v "$tool" > /dev/null || fail_now "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail_now "FLOW_HOME is not set"
inputs="$odb $netlist $spef $sdc $script"
if [ "$level" = svb ]; then
    for corner in $corners; do
        inputs="$inputs $tile_views/svb_tile_$corner.lib"
    done
fi
for file in $inputs; do
    [ -s "$file" ] || fail_now "$file does not exist or is empty"
done
taskset -c "$cpus" true || fail_now "cannot pin to cores $cpus"
odb=$(realpath -s "$odb")
netlist=$(realpath -s "$netlist")
spef=$(realpath -s "$spef")
sdc=$(realpath -s "$sdc")
[ -z "$tile_views" ] || tile_views=$(realpath -s "$tile_views")
mkdir -p "$out" || fail_now "cannot create $out"
out=$(realpath -s "$out")
sdc_sum=$(sha256sum "$sdc" | cut -d' ' -f1)

echo "views_sdc: $level from $sdc (sha256 ${sdc_sum:0:12})"
echo "views_sdc: layout $odb, netlist $netlist, parasitics $spef"

# Run one tool and stop at its failure
# $1 tool, $2 log, then the environment of views_sdc.tcl
run_tool() {
    local tool=$1 log=$2
    shift 2
    env -u SVB_MODE VIEWS_LEVEL="$level" VIEWS_SPEF="$spef" "$@" \
        taskset -c "$cpus" "$tool" -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
    local status=$?
    grep "^views_sdc:" "$log" | grep -v "^views_sdc: slack"
    if [ "$status" -ne 0 ]; then
        grep -m 5 -E "^(Error|\[ERROR)" "$log" | sed "s/^/views_sdc: /"
        fail_now "$tool exited with $status, see $log"
    fi
}

require_slack() {
    grep -q -E "^views_sdc: slack hold" "$1" || fail_now "no slack in $1"
}

# Read the worst slack of one check from a log into slack
read_slack() {
    slack=$(awk -v check="$2" '$1 == "views_sdc:" && $2 == "slack" && $3 == check { print $4 }' "$1")
    [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail_now "cannot read the $2 slack in $1: '$slack'"
}

# Read how far the two SDCs' reference registers lie apart at one corner
# into apart: for each clock, the larger of the differences between the
# written SDC's register and the project SDC's in late and in early clock
# arrival, both measured in the one single-corner session of the log, the
# largest over the clocks
read_apart() {
    apart=$(awk -v corner="$2" '$1 == "views_sdc:" && $2 == "edges" && $4 == corner {
            if ($5 == "written") { wl[$3] = $6; we[$3] = $7 } else if ($5 == "project") { ol[$3] = $6; oe[$3] = $7 } }
        END {
            for (c in wl) {
                if (!(c in ol)) exit 1
                d = wl[c] - ol[c]; if (d < 0) d = -d
                e = we[c] - oe[c]; if (e < 0) e = -e
                if (e > d) d = e
                if (d > m) m = d; n++
            }
            for (c in ol) if (!(c in wl)) exit 1
            if (n) printf "%.3f", m
        }' "$1")
    [[ $apart =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail_now "cannot pair the reference registers at $2 in $1"
}

# List the messages that a stand-alone read may not give
# Fillers, taps and decaps have no Liberty and stay black boxes. STA-1212
# is the kit's own Liberty warning.
stray_messages() {
    grep -E "^(Warning|Error|\[WARNING|\[ERROR)" "$1" \
        | grep -v -E "STA-1212|^Warning 1212|^Warning 198: .* module (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* not found"
}

compare=$out/compare_$level.csv
echo "level,mode,corner,check,original_ps,standalone_ps,difference_ps,allowed_ps,result" > "$compare"
failures=0
for mode in $modes; do
    written=$out/${level}_$mode.sdc
    rm -f "$written"

    # Write the stand-alone SDC with every corner loaded
    echo "views_sdc: $mode mode, writing $written at $corners"
    run_tool openroad "$out/${level}_$mode.write.log" VIEWS_CORNERS="$corners" VIEWS_ODB="$odb" \
        VIEWS_TILE_VIEWS="$tile_views" VIEWS_SDC="$sdc" SVB_MODE="$mode" VIEWS_SDC_OUT="$written"
    [ -s "$written" ] || fail_now "$written was not written"
    if grep -n -E "at_mean_arrival|mean_clock_arrival|SVB_MODE|::env|^ *source |/opt/signoff" "$written"; then
        fail_now "$written still needs the project's environment"
    fi

    for corner in $corners; do
        stem=$out/${level}_${mode}_$corner

        # Time the project's SDC at one corner, as sign-off does
        echo "views_sdc: $mode mode at $corner, project SDC in openroad"
        run_tool openroad "$stem.original.log" VIEWS_CORNERS="$corner" VIEWS_ODB="$odb" \
            VIEWS_TILE_VIEWS="$tile_views" VIEWS_SDC="$sdc" SVB_MODE="$mode" VIEWS_WRITTEN_SDC="$written"
        require_slack "$stem.original.log"

        # Time the written SDC alone on the hand-off netlist
        echo "views_sdc: $mode mode at $corner, stand-alone SDC in sta"
        run_tool sta "$stem.standalone.log" VIEWS_CORNERS="$corner" VIEWS_NETLIST="$netlist" \
            VIEWS_TILE_VIEWS="$tile_views" VIEWS_SDC_IN="$written"
        require_slack "$stem.standalone.log"
        stray=$(stray_messages "$stem.standalone.log")
        if [ -n "$stray" ]; then
            echo "$stray" | head -5 | sed "s/^/views_sdc: /"
            echo "views_sdc: FAIL $mode $corner: the stand-alone SDC gave $(echo "$stray" | wc -l) messages"
            failures=$((failures + 1))
        fi

        # Compare the worst slacks
        # The written SDC names one reference register for all its corners,
        # and sign-off picks the one nearest the mean at each corner, so the
        # two may differ by the clock arrivals of the two registers at this
        # corner, late or early as the budgets use them, with a margin of a
        # tenth, plus the tolerance. The tolerance covers the two tools: the project's SDC is
        # timed in openroad on the database and the written one in sta on the
        # hand-off netlist, and on top-route-4 they differed by 0.49 ps where
        # both SDCs' registers were 0.14 ps apart. Both registers' arrivals
        # come from the project SDC's single-corner session. On make-signoff-8
        # the midpoints of the two registers' early and late arrivals at FF
        # lay 0.6 ps apart, but the written register, behind a clock gate,
        # had a late arrival 2.1 ps after the other's, and the comparison on
        # the midpoints failed by 0.3 ps.
        read_apart "$stem.original.log" "$corner"
        allowed=$(awk -v a="$apart" -v t="$tolerance" 'BEGIN { printf "%.3f", 1.1 * a + t }')
        for check in setup hold; do
            read_slack "$stem.original.log" $check
            original=$slack
            read_slack "$stem.standalone.log" $check
            standalone=$slack
            row=$(awk -v a="$original" -v b="$standalone" -v limit="$allowed" 'BEGIN {
                d = b - a
                printf "%.3f,%s", d, (d <= limit && d >= -limit) ? "within" : "over"
            }')
            echo "$level,$mode,$corner,$check,$original,$standalone,${row%,*},$allowed,${row#*,}" >> "$compare"
            echo "views_sdc: $mode $corner $check: project SDC $original ps, stand-alone $standalone ps," \
                "difference ${row%,*} ps, ${row#*,} $allowed ps (reference registers $apart ps apart)"
            if [ "${row#*,}" != within ]; then
                failures=$((failures + 1))
            fi
        done
    done
done

# Fail if the constraints changed under the run
[ "$(sha256sum "$sdc" | cut -d' ' -f1)" = "$sdc_sum" ] || fail_now "$sdc changed during the run"

if [ "$failures" -gt 0 ]; then
    fail_now "$failures finding(s), see $compare"
fi
echo "views_sdc: PASS, the stand-alone SDCs are in $out"
