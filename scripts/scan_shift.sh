#!/bin/sh
# ============================================================================
# scan_shift.sh  Scan shift simulation of every chain (Verilator)
# ============================================================================
set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
results=$repo/build/flow/results/ihp-sg13g2/wetherby_eq/base
netlist=${1:-${SCAN_NETLIST:-$results/6_final.v}}
chains=${2:-${SCAN_CHAINS:-$results/scan_chains.txt}}
out=${SCAN_OUT:-$repo/build/scan_shift}
jobs=${SCAN_JOBS:-4}
extra_bits=${SCAN_EXTRA_BITS:-512}
seed=${SCAN_SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

for file in "$netlist" "$chains"; do
    [ -r "$file" ] || fail "cannot read $file"
done
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
chains=$(cd "$(dirname "$chains")" && pwd)/$(basename "$chains")

mkdir -p "$out"
rm -rf "$out/obj" "$out/cells.v" "$out/macros.v" "$out/plusargs.txt" "$out/build.log" "$out/run.log"
echo "Netlist     $netlist"
echo "Chain file  $chains"

# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------

# Functions only, so that the clock tree adds no delay. The SRAMs are empty
# shells because no chain passes through them.
yosys -q -l "$out/models.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    write_verilog -noattr $out/cells.v
    write_verilog -noattr -blackboxes $out/macros.v
" > /dev/null 2>&1 || fail "cell models from Liberty, see $out/models.log"

models="$out/cells.v $out/macros.v $repo/tests/scan/sg13g2_slgcp_1.sv"

# ----------------------------------------------------------------------------
# Chain trace and rules
# ----------------------------------------------------------------------------

trace_status=0
python3 "$repo/tests/scan/scan_chains.py" --netlist "$netlist" --chains "$chains" \
    --models $models --plusargs "$out/plusargs.txt" || trace_status=$?
case $trace_status in
    0|1) ;;
    *) fail "chain trace could not run" ;;
esac

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs "$jobs" --verilate-jobs "$jobs" --top-module scan_shift_tb \
    --Mdir "$out/obj" -o scan_shift_sim \
    $models "$netlist" "$repo/tests/scan/scan_shift_tb.sv" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "simulation build, see $out/build.log"; }
echo "Simulation built in $(( $(date +%s) - start )) s, $(grep -c '^%Warning' "$out/build.log" || true) warnings"

sim_status=0
timeout 600 "$out/obj/scan_shift_sim" $(cat "$out/plusargs.txt") +extra_bits="$extra_bits" +seed="$seed" \
    > "$out/run.log" 2>&1 || sim_status=$?
grep -E "^chain |^    first|^SHIFT |Error|Fatal" "$out/run.log" || true

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

[ "$sim_status" -eq 0 ] || fail "simulator exit status $sim_status, see $out/run.log"
grep -q "^SHIFT PASS" "$out/run.log" || fail "chains do not shift, see $out/run.log"
[ "$trace_status" -eq 0 ] || fail "chain rules broken, see the trace above"
echo "SCAN SHIFT PASS: 8 chains shift intact"
