#!/usr/bin/env bash
# usage: scripts/scan_shift/run.sh NETLIST BUILD_DIR
set -u

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST BUILD_DIR" >&2
    exit 2
fi
netlist=$(realpath "$1")
build=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "SCAN SHIFT FAIL: $1"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $1"
mkdir -p "$build" || fail "cannot create $build"
build=$(realpath "$build")
cd "$build" && rm -rf obj cells.v cells.log trace.log chains.txt chain_table.svh cell_stubs.v verilator.log sim.log

chain_count=$(sed -n 's/^export SCAN_CHAIN_COUNT *= *\([0-9]*\).*/\1/p' "$root/flow/config.mk")
[ -n "$chain_count" ] || fail "no SCAN_CHAIN_COUNT in flow/config.mk"

# cell models from the Liberty files
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT RVT SLVT; do
    libraries+=("$lib/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib"
                "$lib/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz"
                "$lib/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz"
                "$lib/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz"
                "$lib/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz")
done
# the ICG cells have no output function in Liberty, so -ignore_miss_func
# skips them and clock_gate_latch.sv stands in
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $build/cells.v" \
    > /dev/null 2>&1 || fail "Yosys could not read the Liberty files ($build/cells.log)"

# chains
python3 "$here/trace_chains.py" "$netlist" "$build/cells.v" "$chain_count" "$build" | tee "$build/trace.log"
[ "${PIPESTATUS[0]}" = 0 ] || fail "the chains do not trace cleanly ($build/trace.log)"

# shift simulation
# the C++ is compiled without optimization because the compile of a flat
# netlist takes minutes at -Os, and the run is only a few thousand cycles
verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir "$build/obj" \
    -I"$build" "$build/cells.v" "$build/cell_stubs.v" "$here/clock_gate_latch.sv" \
    "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x32.sv" \
    "$netlist" "$here/scan_shift_tb.sv" > "$build/verilator.log" 2>&1 \
    || fail "Verilator could not build the simulation ($build/verilator.log)"
"$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$build/sim.log" 2>&1
status=$?
grep -v '^- ' "$build/sim.log"

summary=$(grep '^shift done:' "$build/sim.log")
chains=$(grep -c '^chain .* mismatches ' "$build/sim.log")
[ "$status" = 0 ] && [ -n "$summary" ] || fail "the simulation did not finish ($build/sim.log)"
[ "$chains" = "$chain_count" ] || fail "$chains chains reported, not $chain_count"
case $summary in
    *", 0 mismatches, 0 chains unchecked") echo "SCAN SHIFT PASS: $chain_count chains" ;;
    *) fail "${summary#shift done: }" ;;
esac
