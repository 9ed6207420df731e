# Steps shared by the netlist simulations, sourced by each script

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
SIM_BUILD=${SIM_BUILD:-$ROOT/build/sims}
THREADS=${THREADS:-2}
PYTHON=${PYTHON_EXE:-python3}
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
    echo "FAIL: $*"
    exit 1
}

need_file() {
    [ -s "$1" ] || fail "$2 $1 is missing or empty"
}

rtl_files() {
    $PYTHON -c "import json; print(' '.join('$ROOT/' + f for f in json.load(open('$ROOT/design.json'))['files']))"
}

# Behavioural models of every standard cell, from the kit's typical Liberty.
# The integrated clock gates come out empty there, so ours replace them.
cell_models() {
    cell_file=$SIM_BUILD/cell_models_$(build_key "$ROOT/tb/gate/icg_cells.v").v
    [ -s "$cell_file" ] && return 0
    hold_lock "$cell_file"
    [ -s "$cell_file" ] && { release_lock; return 0; }
    local script=""
    for file in $NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*; do
        script+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
    done
    script+="read_verilog $ROOT/tb/gate/icg_cells.v; proc; write_verilog -noattr $cell_file.tmp"
    yosys -q -p "$script" > "$cell_file.log" 2>&1 || fail "cell models from Liberty, see $cell_file.log"
    grep -q "^module SDFHx1_ASAP7_75t_R" "$cell_file.tmp" || fail "no scan flop among the cell models"
    grep -q "^module ICGx1_ASAP7_75t_R" "$cell_file.tmp" || fail "no clock gate among the cell models"
    mv "$cell_file.tmp" "$cell_file" || fail "cell models not written"
    release_lock
}

# Folds the cell models into a netlist, which Verilator compiles several
# times faster than 50,000 small module instances. A cell without a model
# stops here. Physical-only cells have no pins and are dropped.
flatten_netlist() {
    local netlist=$1 top=$2 out=$3 blackbox=${4:-}
    local script="read_verilog $cell_file; "
    script+="read_liberty -lib $NLDM/fakeram7_256x32.lib; read_liberty -lib $NLDM/fakeram7_256x34.lib; "
    [ -n "$blackbox" ] && script+="read_verilog -lib $blackbox; "
    script+="read_verilog $netlist; delete t:TAPCELL* t:FILLER* t:DECAP*; hierarchy -check -top $top; "
    script+="proc; flatten; opt_clean -purge; write_verilog -noattr $out.tmp"
    yosys -q -p "$script" > "$out.log" 2>&1 || fail "reading $netlist with the cell models, see $out.log"
    mv "$out.tmp" "$out" || fail "flat netlist $out not written"
}

# Key of a build: the content of every input file and the options.
build_key() {
    cat "$@" | sha256sum | cut -c1-16
}

# Make runs these scripts side by side, and they share the cell models, the
# flat netlists and the netlist bench. Each of those is built under a lock,
# so a second script waits for the first one's result instead of writing
# the same files at the same time.
hold_lock() {
    exec {build_lock}> "$1.lock"
    flock "$build_lock" || fail "no lock on $1"
}

release_lock() {
    exec {build_lock}>&-
}

# Verilator build of a bench, kept while its inputs are unchanged. The C++
# is compiled without optimisation, which halves the build of the full
# netlist and costs less in the short runs than it saves.
verilate() {
    local dir=$1 top=$2
    shift 2
    [ -x "$dir/obj/sim" ] && return 0
    rm -rf "$dir/obj"
    mkdir -p "$dir"
    verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module "$top" --Mdir "$dir/obj" -o sim "$@" > "$dir/build.log" 2>&1 \
        || fail "Verilator build of $top, see $dir/build.log"
}

# Both netlists with the cell models folded in, once for each pair
flat_netlists() {
    local top=$1 slice=$2
    need_file "$top" "top netlist"
    need_file "$slice" "slice netlist"
    mkdir -p "$SIM_BUILD"
    cell_models
    flat_dir=$SIM_BUILD/netlists/$(build_key "$top" "$slice" "$cell_file")
    mkdir -p "$flat_dir"
    hold_lock "$flat_dir/flatten"
    [ -s "$flat_dir/vbc_slice.v" ] || flatten_netlist "$slice" vbc_slice "$flat_dir/vbc_slice.v"
    [ -s "$flat_dir/vbc_top.v" ] || flatten_netlist "$top" vbc_top "$flat_dir/vbc_top.v" "$slice"
    release_lock
}

# The slice netlist alone, for a bench with the top as RTL
flat_slice_netlist() {
    local slice=$1
    need_file "$slice" "slice netlist"
    mkdir -p "$SIM_BUILD"
    cell_models
    flat_dir=$SIM_BUILD/netlists/slice_$(build_key "$slice" "$cell_file")
    mkdir -p "$flat_dir"
    hold_lock "$flat_dir/flatten"
    [ -s "$flat_dir/vbc_slice.v" ] || flatten_netlist "$slice" vbc_slice "$flat_dir/vbc_slice.v"
    release_lock
}

# The netlist bench of BIST and scan, built once for each pair of netlists.
# "rtl" in place of both netlists builds it on the RTL instead, and "rtl"
# for the top alone puts the slice netlist under the RTL top.
gate_model() {
    local top=$1 slice=$2
    local bench=("$ROOT/tb/gate/vbc_gate_fault.sv" "$ROOT/tb/gate/fakeram7_256x32.sv"
                 "$ROOT/tb/gate/fakeram7_256x34.sv")
    local tail=("$ROOT/tb/vbc_tb_ahb.sv" "$ROOT/tb/vbc_tb_tap.sv" "$ROOT/tb/gate/vbc_gate_tb.sv")
    local sources

    if [ "$top" = rtl ] && [ "$slice" = rtl ]; then
        sources=($(rtl_files))
    elif [ "$top" = rtl ]; then
        flat_slice_netlist "$slice"
        sources=($(rtl_files | tr ' ' '\n' | grep -v '/rtl/vbc_slice\.sv$') "$flat_dir/vbc_slice.v")
    elif [ "$slice" = rtl ]; then
        fail "a top netlist needs the slice netlist that it was built with"
    else
        flat_netlists "$top" "$slice"
        sources=("$flat_dir/vbc_slice.v" "$flat_dir/vbc_top.v")
    fi

    model_dir=$SIM_BUILD/gate/$(build_key "${bench[@]}" "${sources[@]}" "${tail[@]}")
    mkdir -p "$model_dir"
    hold_lock "$model_dir/build"
    if [ ! -x "$model_dir/obj/sim" ]; then
        local start=$(date +%s)
        verilate "$model_dir" vbc_gate_tb "${bench[@]}" "${sources[@]}" "${tail[@]}"
        echo "bench built in $(( $(date +%s) - start )) s: $model_dir"
    fi
    release_lock
}
