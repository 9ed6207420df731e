#!/bin/bash
# usage: scripts/sim/reset_sim.sh [--core-reset-cycles N] [--ahb-reset-cycles N] [--tap-reset-ns T] rtl | TOP_NETLIST SLICE_NETLIST
set -uo pipefail
source "$(dirname "$0")/common.sh"

plusargs=()
while [ $# -gt 0 ] && [[ $1 == --* ]]; do
    case $1 in
        --core-reset-cycles) plusargs+=("+core_reset_cycles=$2"); shift 2 ;;
        --ahb-reset-cycles) plusargs+=("+ahb_reset_cycles=$2"); shift 2 ;;
        --tap-reset-ns) plusargs+=("+tap_reset_ns=$2"); shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done

bench=$ROOT/tb/gate/vbc_gate_reset_tb.v
mkdir -p "$SIM_BUILD"
if [ $# -eq 1 ] && [ "$1" = rtl ]; then
    label=rtl
    sources=($(rtl_files) "$ROOT/tb/models/fakeram7_256x32.sv" "$ROOT/tb/models/fakeram7_256x34.sv")
elif [ $# -eq 2 ]; then
    flat_netlists "$1" "$2"
    label=netlist
    sources=("$ROOT/tb/models/fakeram7_256x32.sv" "$ROOT/tb/models/fakeram7_256x34.sv"
             "$flat_dir/vbc_slice.v" "$flat_dir/vbc_top.v")
else
    fail "usage: $0 [--core-reset-cycles N] [--ahb-reset-cycles N] [--tap-reset-ns T] rtl | TOP_NETLIST SLICE_NETLIST"
fi

# four-state simulation in Icarus
key=$(build_key "${sources[@]}" "$bench")
dir=$SIM_BUILD/reset/$label-$key
mkdir -p "$dir"
start=$(date +%s)
if [ ! -s "$dir/sim.vvp" ]; then
    echo "building the $label in Icarus"
    iverilog -g2012 -o "$dir/sim.vvp.tmp" -s vbc_gate_reset_tb "${sources[@]}" "$bench" > "$dir/build.log" 2>&1 \
        || fail "Icarus build, see $dir/build.log"
    mv "$dir/sim.vvp.tmp" "$dir/sim.vvp"
fi
log=$dir/run$(printf "_%s" "${plusargs[@]#+}").log
vvp -n "$dir/sim.vvp" "${plusargs[@]}" > "$log" 2>&1
echo "reset run on the $label: $(( $(date +%s) - start )) s, log $log"
grep -E "^(reset lengths|IDCODE|ERROR)" "$log" | head -12

# each kind of failure once, with its count and first time
grep "^RESET FAIL .* at " "$log" | sed 's/ at \([0-9.]*\) ns$/|\1/' \
    | awk -F'|' '!($1 in first) { first[$1] = $2; order[++kinds] = $1 } { count[$1]++ }
                 END { for (i = 1; i <= kinds; i++) printf "%s, %d times from %s ns\n", order[i], count[order[i]], first[order[i]] }'
! grep -q "^ERROR" "$log" || fail "an assertion failed: $(grep -m1 '^ERROR' "$log")"
[ "$(grep -E '^RESET (PASS|FAIL)' "$log" | tail -1)" = "RESET PASS" ] \
    || fail "$(grep -m1 -E '^RESET FAIL|error' "$log" || echo "no verdict in $log") ($(grep -c '^RESET FAIL .* at ' "$log") failed checks)"
echo PASS
