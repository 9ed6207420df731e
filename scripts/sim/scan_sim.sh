#!/bin/bash
# usage: scripts/sim/scan_sim.sh [--top-chains FILE] [--slice-chains FILE] TOP_NETLIST SLICE_NETLIST
# (the chain files default to scan_chains.txt beside each netlist)
set -uo pipefail
source "$(dirname "$0")/common.sh"

top_chains=
slice_chains=
while [ $# -gt 2 ]; do
    case $1 in
        --top-chains) top_chains=$2; shift 2 ;;
        --slice-chains) slice_chains=$2; shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done
[ $# -eq 2 ] || fail "usage: $0 [--top-chains FILE] [--slice-chains FILE] TOP_NETLIST SLICE_NETLIST"
top=$1
slice=$2
need_file "$top" "top netlist"
need_file "$slice" "slice netlist"
top_chains=${top_chains:-$(dirname "$top")/scan_chains.txt}
slice_chains=${slice_chains:-$(dirname "$slice")/scan_chains.txt}
need_file "$top_chains" "top chain file"
need_file "$slice_chains" "slice chain file"

# chains in the netlists
mkdir -p "$SIM_BUILD"
cell_models
trace=$SIM_BUILD/scan_trace_$(build_key "$top" "$slice" "$top_chains" "$slice_chains").txt
$PYTHON "$ROOT/scripts/sim/scan_trace.py" --top "$top" --slice "$slice" \
    --cells "$cell_file" "$ROOT/tb/gate/fakeram7_256x32.sv" \
    "$ROOT/tb/gate/fakeram7_256x34.sv" --top-chains "$top_chains" --slice-chains "$slice_chains" \
    --out "$trace" > "${trace%.txt}.log" 2>&1
trace_status=$?
echo "chain elements resized after stitching: $(grep -c '^resized' "${trace%.txt}.log")"
grep -E "^(resized|problem)" "${trace%.txt}.log" | head -20
[ $trace_status -eq 0 ] || fail "chain trace: $(grep -m1 '^problem' "${trace%.txt}.log" || tail -1 "${trace%.txt}.log")"
longest=$(awk '!/^#/ && $2 > max { max = $2 } END { print max + 0 }' "$trace")
[ "$longest" -gt 0 ] || fail "no chain traced"

# shift through all 36 chains at once
gate_model "$top" "$slice"
flush=$((longest + 16))
cycles=$((flush + longest + 512))
start=$(date +%s)
"$model_dir/obj/sim" +test=scan +flush=$flush +cycles=$cycles > "$model_dir/scan.log" 2>&1
echo "scan run: $cycles shift cycles in $(( $(date +%s) - start )) s, log $model_dir/scan.log"
grep -m5 "^TEST FAIL" "$model_dir/scan.log"
[ "$(grep -E '^TEST (PASS|FAIL)' "$model_dir/scan.log" | tail -1)" = "TEST PASS" ] \
    || fail "scan shift: $(grep -m1 -E '^TEST FAIL|%Error' "$model_dir/scan.log" || echo 'no verdict')"

# simulated length and inversion against the trace
printf "%-6s %8s %8s %8s\n" chain flops latches inverted
mismatch=
while read -r chain flops latches inverted clocks; do
    [[ $chain == \#* ]] && continue
    read -r length polarity < <(awk -v c="$chain" '$1 == "chain" && $2 == c { print $4, $6 }' "$model_dir/scan.log")
    printf "%-6s %8s %8s %8s\n" "$chain" "$flops" "$latches" "$inverted"
    if [ "${length:-none}" != "$flops" ] || [ "${polarity:-none}" != "$inverted" ]; then
        mismatch="chain $chain shifts at length ${length:-none}, inverted ${polarity:-none}; the netlist has $flops flops, inverted $inverted"
        echo "$mismatch"
    fi
done < "$trace"
[ -z "$mismatch" ] || fail "$mismatch"
[ "$(grep -c '^chain .* length' "$model_dir/scan.log")" -eq 36 ] || fail "not every chain was reported by the bench"
echo PASS
