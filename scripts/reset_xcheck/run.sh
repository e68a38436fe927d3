#!/usr/bin/env bash
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 BUILD_DIR [RTL_DIR]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
rtl=${2:-$root/rtl}
mkdir -p "$build" || { echo "FAIL"; exit 1; }
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" && pwd) || { echo "FAIL"; exit 1; }

fail() {
    echo "$1"
    echo "FAIL"
    exit 1
}

# sources of DESIGN_JSON, taken from RTL_DIR
design=${DESIGN_JSON:-$root/design.json}
sources=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); do
    sources+=("$rtl/${file##*rtl/}")
done
[ ${#sources[@]} -gt 0 ] || fail "no sources in $design"
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done

models=("$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x32.sv")
bench=$root/scripts/reset_xcheck/reset_xcheck_tb.sv

# Icarus reads the SystemVerilog directly. It prints a "sorry" line for every
# constant select inside an always_comb, which only widens the sensitivity.
simulate() {
    local name=$1
    shift
    echo "$name:"
    iverilog -g2012 -o "$build/$name.vvp" -s reset_xcheck_tb "$@" "${models[@]}" "$bench" > "$build/$name.compile.log" 2>&1 \
        || { grep -v 'constant selects in always_\* processes' "$build/$name.compile.log" | tail -n 20; fail "$name: compile failed ($build/$name.compile.log)"; }
    timeout 300 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
    local status=$?
    cat "$build/$name.log"
    [ $status -eq 0 ] || fail "$name: vvp exited with $status ($build/$name.log)"
    grep -qx 'checks passed' "$build/$name.log" || fail "$name: checks did not pass ($build/$name.log)"
}

echo "rtl: $rtl"
simulate rtl "${sources[@]}"

# an if on an unknown condition takes its else branch in the RTL and can hide
# an X. after proc every if is a ?: mux, which passes the X on where the two
# branches differ, so the same bench runs a second time on that netlist.
yosys -q -l "$build/proc.log" -p "read_slang --top bergelmir_dms ${sources[*]} ${models[*]}; proc -noopt; write_verilog -noattr $build/bergelmir_dms_proc.v" \
    > /dev/null 2>&1 || fail "conversion by yosys failed ($build/proc.log)"
simulate proc "$build/bergelmir_dms_proc.v"
echo "PASS"
