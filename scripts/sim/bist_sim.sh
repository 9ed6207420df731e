#!/bin/bash
# usage: scripts/sim/bist_sim.sh [--fault S,M,A,B,V]... [--expect S,M,A,B,V[,E]]... [--tap-all] TOP_NETLIST|rtl SLICE_NETLIST|rtl
set -uo pipefail
source "$(dirname "$0")/common.sh"

usage="usage: $0 [--fault SLICE,MACRO,ADDRESS,BIT,VALUE]... [--expect SLICE,MACRO,ADDRESS,BIT,VALUE[,ELEMENT]]... [--tap-all] TOP_NETLIST|rtl SLICE_NETLIST|rtl"
faults=()
expects=()
tap_all=
while [ $# -gt 2 ]; do
    case $1 in
        --fault) faults+=("$2"); shift 2 ;;
        --expect) expects+=("$2"); shift 2 ;;
        --tap-all) tap_all=+tap_all; shift ;;
        *) fail "unknown option $1" ;;
    esac
done
[ $# -eq 2 ] || fail "$usage"

# list macro 9 (bank 2, rows 256 to 511) of slice 5 and draw-table copy 3 of slice 2
[ ${#faults[@]} -gt 0 ] || faults=(5,9,200,33,1 2,3,57,30,0)
[ ${#expects[@]} -gt 0 ] || expects=("${faults[@]}")
[ ${#faults[@]} -le 16 ] && [ ${#expects[@]} -le 16 ] || fail "at most 16 faults and 16 expected records"

# March C- from the interface's BIST section, element by element
march=("any w0" "up r0 w1" "up r1 w0" "down r0 w1" "down r1 w0" "any r0")

# A stuck cell spoils only the reads of its own word, and every element
# visits each address once, so the macro's first failing read is at the
# stuck address in the first element that reads the other value there.
# The address order of the elements does not matter for a single fault.
first_failing_element() {
    local value=$1 element operation
    for element in "${!march[@]}"; do
        for operation in ${march[$element]#* }; do
            [ "$operation" = "r$(( 1 - value ))" ] && { echo "$element"; return 0; }
        done
    done
    return 1
}

# Splits a fault or expectation into slice, macro, address, bit, value and
# element, and checks each against the macro's size.
parse_record() {
    local kind=$1 text=$2 extra
    IFS=, read -r slice macro address bit value element extra <<< "$text"
    for number in "$slice" "$macro" "$address" "$bit" "$value"; do
        [[ $number =~ ^[0-9]+$ ]] || fail "$kind $text is not five numbers"
    done
    [ -z "$extra" ] || fail "$kind $text has too many fields"
    [ "$slice" -lt 8 ] && [ "$macro" -lt 12 ] && [ "$address" -lt 256 ] && [ "$value" -lt 2 ] \
        || fail "$kind $text is out of range"
    [ "$bit" -lt $([ "$macro" -lt 4 ] && echo 32 || echo 34) ] || fail "$kind $text: no bit $bit in macro $macro"
    if [ -n "$element" ]; then
        [ "$kind" = expectation ] && [[ $element =~ ^[0-5]$ ]] || fail "$kind $text: element must be 0 to 5, in an expectation only"
    else
        element=$(first_failing_element "$value") || fail "no March C- element reads $(( 1 - value )) for $kind $text"
    fi
}

fault_args=()
declare -A faulty
for text in "${faults[@]}"; do
    parse_record fault "$text"
    [ -z "${faulty[$slice,$macro]:-}" ] || fail "two faults in slice $slice macro $macro"
    faulty[$slice,$macro]=1
    fault_args+=("+fault${#fault_args[@]}=$slice,$macro,$address,$bit,$value")
done

expect_args=()
declare -A expected
for text in "${expects[@]}"; do
    parse_record expectation "$text"
    [ -z "${expected[$slice,$macro]:-}" ] || fail "two expectations for slice $slice macro $macro"
    expected[$slice,$macro]=1
    expect_args+=("+expect${#expect_args[@]}=$slice,$macro,$address,$(printf %x $(( 1 << bit ))),$element")
    echo "expected record: slice $slice macro $macro address $address bits $(printf %09x $(( 1 << bit ))) element $element"
done

# Over the TAP we read every slice and macro that a fault or expectation
# names, crossed, so that a passing macro of each faulty slice and each
# faulty macro number in another slice is read as well. The good run reads
# the same ones.
slices=$(for key in "${!faulty[@]}" "${!expected[@]}"; do echo "${key%,*}"; done | sort -un)
macros=$(for key in "${!faulty[@]}" "${!expected[@]}"; do echo "${key#*,}"; done | sort -un)
tap_args=()
for slice in $slices; do
    for macro in $macros; do
        tap_args+=("+tap${#tap_args[@]}=$slice,$macro")
    done
done
tap_reads=${#tap_args[@]}
[ -z "$tap_all" ] || tap_reads=96

gate_model "$1" "$2"
log_dir=$model_dir/bist_$(echo "${fault_args[*]} ${expect_args[*]} $tap_all" | sha256sum | cut -c1-12)
mkdir -p "$log_dir"

# good memories, then the stuck cells
reason=
for run in good fault; do
    plusargs=(+test=bist $tap_all "${tap_args[@]}")
    [ $run = fault ] && plusargs+=("${fault_args[@]}" "${expect_args[@]}")
    log=$log_dir/$run.log
    start=$(date +%s)
    "$model_dir/obj/sim" "${plusargs[@]}" > "$log" 2>&1
    echo "bist $run run: $(( $(date +%s) - start )) s, log $log"
    shown="^(fault:|BIST done|summary|TEST FAIL)|^record .*(element|differs)"
    [ -n "$tap_all" ] || shown+="|^record TAP"
    grep -E "$shown" "$log" | head -40

    problem=
    if [ "$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1)" != "TEST PASS" ]; then
        problem=$(grep -m1 -E '^TEST FAIL|%Error' "$log" || echo 'no verdict')
        problem=${problem#TEST FAIL }
    elif [ $run = fault ] && [ "$(grep -c '^fault:' "$log")" -ne ${#faults[@]} ]; then
        problem="$(grep -c '^fault:' "$log") of ${#faults[@]} stuck cells were placed in a macro model"
    elif [ "$(grep -c '^record AHB-Lite ' "$log")" -ne 96 ] || [ "$(grep -c '^record TAP ' "$log")" -ne "$tap_reads" ]; then
        problem="the bench did not read 96 records over AHB-Lite and $tap_reads over the TAP"
    fi
    [ -z "$problem" ] || echo "$run run: $problem"
    [ -n "$reason" ] || [ -z "$problem" ] || reason="$run run: $problem"
done

[ -z "$reason" ] || fail "$reason"
echo "PASS: no macro fails on good memories, and ${#faults[@]} stuck bits are located over the TAP and AHB-Lite"
