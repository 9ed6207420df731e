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

signoff_step top_function signoff/vbc_top.toml --only lock,design,bench,mutants
signoff_step slice_function signoff/vbc_slice.toml --only lock,design,bench

step slice_gpl make LEVEL=vbc_slice THREADS=$THREADS gpl
signoff_step slice_early signoff/vbc_slice.toml --early build/vbc_slice/7_global_place.odb

# the top reads the slice's abstract and timing views
step slice_views make LEVEL=vbc_slice THREADS=$THREADS views
step top_synth make LEVEL=vbc_top THREADS=$THREADS synth
signoff_step top_early signoff/vbc_top.toml --early build/vbc_top/1_synth.v

step slice_floorplan env LEVEL=vbc_slice FLOORPLAN_DB=build/vbc_slice/2_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
step slice_placed_targets env LEVEL=vbc_slice PLACED_DB=build/vbc_slice/7_global_place.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
step bad_floorplan_made env PLACED_DB=build/vbc_slice/7_global_place.odb BAD_DB=$out/bad_floorplan.odb \
    openroad -no_init -exit tests/cases/bad_floorplan.tcl
step bad_floorplan_rejected expect_failure env LEVEL=vbc_slice PLACED_DB=$out/bad_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl

echo "check: $passed passed, $failed failed"
[ $failed -eq 0 ]
