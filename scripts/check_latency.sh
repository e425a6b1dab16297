#!/usr/bin/env bash
# ============================================================================
# check_latency.sh    Source register to matcher port latency
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
# An RTL folder other than rtl/ may be given as the only argument
rtl=${1:-$root/rtl}
build=${LATENCY_DIR:-$root/build/tb/latency}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Edge-0 register
# ----------------------------------------------------------------------------

if ! grep -qw "src_valid" "$rtl/spline_unit.sv" 2>/dev/null; then
  echo "check_latency: FAIL, no src_valid in $rtl/spline_unit.sv"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

sources=("$rtl/rect_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/rect_pkg.sv" ] || sources+=("$file")
done

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL --top-module latency_tb -Mdir "$build/obj" \
     "${sources[@]}" "$root/tb/tb_drivers.sv" "$root/tb/latency_tb.sv" \
     "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
     "$macros/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
     "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "$macros/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
     "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     > "$build/compile.log" 2>&1; then
  grep "%Error" "$build/compile.log" | head -20
  echo "check_latency: FAIL, Verilator could not build the simulation"
  exit 1
fi

timeout 300 "$build/obj/Vlatency_tb" > "$build/run.log" 2>&1
status=$?
grep "FIGURE\|latency\|LATENCY\|%Error\|Assertion" "$build/run.log"

if [ $status -ne 0 ] || ! grep -q "^LATENCY PASS" "$build/run.log"; then
  echo "check_latency: FAIL"
  exit 1
fi
echo "check_latency: PASS"
