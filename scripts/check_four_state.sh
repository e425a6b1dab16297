#!/usr/bin/env bash
# ============================================================================
# check_four_state.sh    Icarus four-state reset check of the RTL
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
# An RTL folder other than rtl/ may be given as the only argument
rtl=${1:-$root/rtl}
build=${FOUR_STATE_DIR:-$root/build/tb/four_state}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [ ! -f "$rtl/rect_pkg.sv" ] || [ ! -f "$rtl/maltase_rect.sv" ]; then
  echo "check_four_state: RTL not found in $rtl"
  exit 1
fi
sources=("$rtl/rect_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/rect_pkg.sv" ] || sources+=("$file")
done

# The kit's cell models use edge-sensitive ifnone paths, which Icarus
# reports and ignores; they carry no function.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
     "${sources[@]}" "$root/tb/tb_drivers.sv" "$root/tb/four_state_tb.sv" \
     "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
     "$macros/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
     "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "$macros/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
     "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | head -20
  echo "check_four_state: FAIL, Icarus could not build the simulation"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 900 vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1
status=$?
grep -v "sorry: ifnone" "$build/run.log" | tail -12

if [ $status -ne 0 ]; then
  echo "check_four_state: FAIL, simulation ended with status $status"
  exit 1
fi
if grep -q "^ERROR\|Assertion\|FOUR STATE FAIL" "$build/run.log"; then
  echo "check_four_state: FAIL"
  exit 1
fi
if ! grep -q "^FOUR STATE PASS" "$build/run.log"; then
  echo "check_four_state: FAIL, no verdict from the simulation"
  exit 1
fi
echo "check_four_state: PASS"
