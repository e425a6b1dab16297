#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh    Scan shift simulation of the layout netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
# The netlist may be given as the only argument; its chain report lies beside
# it unless SCAN_CHAINS names it (the grid ECO keeps the frozen build's chains)
netlist=$(realpath -ms "${1:-$root/build/maltase_rect_revd/final.v}")
chains=${SCAN_CHAINS:-$(dirname "$netlist")/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-$root/build/tb/scan_shift}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "check_scan_shift: FAIL, $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$chains" ]  || fail "chain report $chains not found"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# A lockup latch is open while the clock of the register ahead of it is low,
# so it passes each bit half a cycle later and adds no cycle to the shift.
# A group of falling-edge registers takes its bit half a cycle early and hands
# it on half a cycle early, so a chain shifts in one cycle fewer than it has
# registers for each such group. The flow puts them only at the head of a
# chain, where the tester's shift count allows for them.
lengths=()
while read -r chain length lockups first last domains; do
  [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || continue
  [ "$chain" -eq "${#lengths[@]}" ] || fail "chain $chain out of order in $chains"
  falling=$(grep -o '[A-Za-z0-9_]*_fall' <<< "$domains" | wc -l)
  if [ "$falling" -gt 0 ] && ! [[ $domains =~ ^[A-Za-z0-9_]+_fall ]]; then
    fail "chain $chain has falling-edge registers behind rising-edge ones ($domains)"
  fi
  shift_cycles=$((length - falling))
  lengths+=("$shift_cycles")
  echo "chain $chain: $length registers, $lockups lockup latches, $shift_cycles shift cycles"
done < "$chains"
[ "${#lengths[@]}" -eq 8 ] || fail "$chains lists ${#lengths[@]} chains, not 8"

plusargs=()
for k in "${!lengths[@]}"; do
  plusargs+=("+length$k=${lengths[$k]}")
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

source "$root/scripts/cell_models.sh"
write_cell_models "$work" "$cell_lib" || fail "Yosys could not write the cell models"

# The SRAMs are not scanned and stay empty, with their ports from Liberty
macros=$(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u)
macro_libs=()
for macro in $macros; do
  lib=$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  [ -f "$lib" ] || fail "no Liberty view for $macro"
  macro_libs+=("$lib")
done
: > "$work/macros.v"
if [ ${#macro_libs[@]} -gt 0 ]; then
  if ! yosys -q -l "$work/macros.log" -p "
      read_liberty -lib ${macro_libs[*]}
      write_verilog -noattr -blackboxes $work/macros.v" > /dev/null 2>&1; then
    tail -n 5 "$work/macros.log"
    fail "Yosys could not write the SRAM stubs"
  fi
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

echo "building $netlist"
if ! timeout 1200 verilator --binary --timing -j 4 --top-module scan_shift_tb \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
     --x-assign unique --x-initial unique \
     --Mdir "$work/obj" -o scan_shift \
     "$root/tb/tb_drivers.sv" "$root/tb/scan_shift_tb.sv" "$netlist" \
     "$work/cells.v" "$work/own_cells.v" "$work/macros.v" \
     > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  fail "Verilator could not build the simulation"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Registers start from random contents, so nothing passes on a reset value
timeout 600 "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" \
  > "$work/run.log" 2>&1
status=$?
grep -vE '^- ' "$work/run.log" | tail -n 12

[ $status -eq 0 ]                              || fail "simulation ended with status $status"
grep -q "^ERROR\|SCAN SHIFT FAIL" "$work/run.log" && fail "see $work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log"       || fail "no verdict from the simulation"
echo "check_scan_shift: PASS"
