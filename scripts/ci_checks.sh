#!/bin/bash
# Checks run at every landing: sign-off's function and early checks, the flow
# through global placement of the slice, and the floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
out=build/ci
mkdir -p $out
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > $out/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -25 $out/$name.log
    fi
}

# sign-off's verdict line decides; PARTIAL is the best an --only run gives
signoff_step() {
    local name=$1
    shift
    step $name bash -c "signoff run $* --out $out/signoff_$name | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PARTIAL'"
}

# a check of our own must reject a bad input
expect_failure() {
    ! "$@"
}

# The function checks of both levels run beside the flow, each on a share
# of the cores, and are collected at the end.
FUNCTION_CORES=${FUNCTION_CORES:-5}
signoff run signoff/vbc_top.toml -j $FUNCTION_CORES --only lock,design,bench,coverage,mutants \
    --out $out/signoff_top_function > $out/top_function.log 2>&1 &
top_function=$!
signoff run signoff/vbc_slice.toml -j $FUNCTION_CORES --only lock,design,bench,coverage,mutants \
    --out $out/signoff_slice_function > $out/slice_function.log 2>&1 &
slice_function=$!

step slice_gpl make LEVEL=vbc_slice THREADS=$THREADS gpl
signoff_step slice_early signoff/vbc_slice.toml --early build/vbc_slice/7_global_place.odb

# The top reads the slice's abstract and timing views, here those of the
# placed slice, because the routed slice takes too long for a landing.
step slice_placed_views make LEVEL=vbc_slice THREADS=$THREADS placed_views
step top_synth make LEVEL=vbc_top THREADS=$THREADS synth
signoff_step top_early signoff/vbc_top.toml -D slice_views=build/vbc_slice/placed_views --early build/vbc_top/1_synth.v

step slice_floorplan env LEVEL=vbc_slice FLOORPLAN_DB=build/vbc_slice/2_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
step slice_placed_targets env LEVEL=vbc_slice PLACED_DB=build/vbc_slice/7_global_place.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
step bad_floorplan_made env PLACED_DB=build/vbc_slice/7_global_place.odb BAD_DB=$out/bad_floorplan.odb \
    openroad -no_init -exit tests/cases/bad_floorplan.tcl
step bad_floorplan_rejected expect_failure env LEVEL=vbc_slice PLACED_DB=$out/bad_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl

# bad inputs of our own checks that need no layout
step slvt_rejects_bad expect_failure env LEVEL=vbc_slice NETLIST=tests/cases/slvt_heavy.v DESIGN=slvt_heavy \
    sta -no_init -exit scripts/check_slvt.tcl

# sign-off's verdict line decides; PARTIAL is the best an --only run gives
function_result() {
    local name=$1 pid=$2
    echo "=== $name"
    if wait $pid && tail -1 $out/$name.log | grep -q '^SIGNOFF PARTIAL'; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
    fi
    grep -v '^signoff ' $out/$name.log | tail -25
}
function_result top_function $top_function
function_result slice_function $slice_function

echo "check: $passed passed, $failed failed"
[ $failed -eq 0 ]
