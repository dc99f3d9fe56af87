#!/bin/sh
# ============================================================================
# xprop.sh  Four-state reset check of control outputs (Icarus)
# ============================================================================
set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
out=${XPROP_OUT:-build/xprop}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
rm -f "$out/xprop.vvp" "$out/run.log"
cd "$repo"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Kit models in place, the SRAMs in their functional form
iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s xprop_tb \
    $rtl tests/xprop/xprop_tb.sv \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "XPROP FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true
grep "XPROP" "$out/run.log" | tail -5

# Pass only on the bench's own verdict, with no failure before it
if grep -q "XPROP FAIL" "$out/run.log" || ! grep -q "^XPROP PASS$" "$out/run.log"; then
    echo "XPROP FAIL: see $out/run.log"
    exit 1
fi
