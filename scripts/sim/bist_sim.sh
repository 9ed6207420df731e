#!/bin/bash
# usage: scripts/sim/bist_sim.sh [--fault SLICE,MACRO,ADDRESS,BIT,VALUE] [--expect SLICE,MACRO,ADDRESS,BIT,VALUE] TOP_NETLIST|rtl SLICE_NETLIST|rtl
set -uo pipefail
source "$(dirname "$0")/common.sh"

fault=5,9,200,17,1
expect=
while [ $# -gt 2 ]; do
    case $1 in
        --fault) fault=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done
[ $# -eq 2 ] || fail "usage: $0 [--fault S,M,A,B,V] [--expect S,M,A,B,V] TOP_NETLIST|rtl SLICE_NETLIST|rtl"
expect=${expect:-$fault}

# a fault or an expected record as plusargs
record_args() {
    local prefix=$1 slice macro address bit value
    IFS=, read -r slice macro address bit value <<< "$2"
    for number in "$slice" "$macro" "$address" "$bit" "$value"; do
        [[ $number =~ ^[0-9]+$ ]] || fail "$prefix record $2 is not five numbers"
    done
    [ "$slice" -lt 8 ] && [ "$macro" -lt 12 ] && [ "$address" -lt 256 ] && [ "$value" -lt 2 ] \
        || fail "$prefix record $2 is out of range"
    [ "$bit" -lt $([ "$macro" -lt 4 ] && echo 32 || echo 34) ] || fail "$prefix record $2: no bit $bit in macro $macro"
    echo "+${prefix}_slice=$slice +${prefix}_macro=$macro +${prefix}_address=$address +${prefix}_bit=$bit +${prefix}_value=$value"
}
fault_args=$(record_args fault "$fault") || { echo "$fault_args"; exit 1; }
expect_args=$(record_args expect "$expect") || { echo "$expect_args"; exit 1; }

gate_model "$1" "$2"
dir=$model_dir

# good memories, then one stuck cell
status=0
for run in good fault; do
    plusargs="+test=bist +expect_none"
    [ $run = fault ] && plusargs="+test=bist $fault_args $expect_args"
    start=$(date +%s)
    "$dir/obj/sim" $plusargs > "$dir/bist_$run.log" 2>&1
    echo "bist $run run: $(( $(date +%s) - start )) s, log $dir/bist_$run.log"
    grep -E "^(fault|record|BIST done|TEST FAIL)" "$dir/bist_$run.log" | head -20
    if [ "$(grep -E '^TEST (PASS|FAIL)' "$dir/bist_$run.log" | tail -1)" != "TEST PASS" ]; then
        status=1
        reason="$run run: $(grep -m1 -E '^TEST FAIL|%Error' "$dir/bist_$run.log" || echo 'no verdict')"
    fi
done

[ $status -eq 0 ] || fail "$reason"
echo PASS
