#!/bin/sh
# ============================================================================
# trellis_probe.sh  GMSK survivor record check on the RTL
# ============================================================================
set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"

out=${TRELLIS_PROBE_OUT:-build/trellis_probe}
rtl_dir=${TRELLIS_PROBE_RTL:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Tools
for tool in verilator python3 timeout; do
    if ! command -v $tool > /dev/null; then
        echo "TRELLIS PROBE FAIL: $tool not found"
        exit 1
    fi
done

mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/*.log

# Design and bench lists, rtl/ taken from TRELLIS_PROBE_RTL when it is set
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in json.load(open("design.json"))["files"]))' "$rtl_dir")
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Kit models in place, the SRAMs in their functional form
timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DWEQ_TRELLIS_PROBE --top-module wetherby_eq_tb \
    --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" -o bench \
    $rtl $bench \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "TRELLIS PROBE FAIL: build, see $out/build.log"; exit 1; }

# Runs
failed=0
for args in "+test=cases" "+test=stalls +seed=1"; do
    log=$out/$(echo "$args" | sed 's/+test=//; s/ +seed=/_seed/').log
    status=0
    timeout 600 "$out/obj/bench" $args > "$log" 2>&1 || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    records=$(sed -n 's/.*  \([0-9][0-9]*\) GMSK survivor records checked$/\1/p' "$log" | tail -1)
    echo "$args: ${verdict:-no verdict}, ${records:-no count of} GMSK records, exit $status"
    if [ $status -eq 124 ]; then
        echo "$args: timed out after 600 s"
    fi

    # Pass only on the bench's own verdict and a probe that saw records
    if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log" \
        || [ "${records:-0}" -eq 0 ]; then
        grep "BENCH FAIL" "$log" | head -5 || true
        echo "TRELLIS PROBE FAIL: $args, see $log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "TRELLIS PROBE PASS"
