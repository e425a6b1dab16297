#!/usr/bin/env bash
# ============================================================================
# decap_cap.sh    Supply capacitance of the kit's decap cells
# ============================================================================

set -u

fail() {
  echo "decap_cap: $*" >&2
  exit 1
}

supply=${1:-1.2}
[[ $supply =~ ^[0-9]*\.?[0-9]+$ ]] || fail "supply '$supply' is not a voltage"

# Kit files
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
netlist=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
liberty=$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
corners=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
osdi=$kit/libs.tech/ngspice/osdi
for file in "$netlist" "$liberty" "$corners" "$osdi/psp103.osdi" "$osdi/psp103_nqs.osdi"; do
  [[ -r $file ]] || fail "missing $file"
done
command -v ngspice > /dev/null || fail "ngspice is not on PATH"

work=$(mktemp -d "${TMPDIR:-/tmp}/decap_cap.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT

cells="sg13g2_decap_4 sg13g2_decap_8"

# Deck
{
  echo "* decap cells between VDD and VSS, mos_tt, $supply V, 25 C"
  echo ".lib $corners mos_tt"
  echo ".include $netlist"
  echo ".temp 25"
  for cell in $cells; do
    size=${cell##*_}
    echo "vdd$size vdd$size 0 dc $supply ac 1"
    echo "x$size vdd$size 0 $cell"
  done
  echo ".control"
  echo "pre_osdi $osdi/psp103.osdi"
  echo "pre_osdi $osdi/psp103_nqs.osdi"
  echo "op"
  for cell in $cells; do
    size=${cell##*_}
    echo "let leak$size = -i(vdd$size)"
    echo "set leak$size = \$&leak$size"
  done
  echo "ac dec 1 1meg 100meg"
  echo "let freq = real(frequency)"
  echo "let flow = freq[0]"
  echo "let fhigh = freq[2]"
  for cell in $cells; do
    size=${cell##*_}
    echo "let cap$size = -imag(i(vdd$size))/(2*pi*freq)"
    echo "let low$size = cap$size[0]"
    echo "let high$size = cap$size[2]"
    echo "echo result $cell \$&flow \$&fhigh \$leak$size \$&low$size \$&high$size"
  done
  echo ".endc"
  echo ".end"
} > "$work/decap.cir"

# Simulation
# The user's own .spiceinit is skipped (-n), because it may load the kit's
# OSDI models a second time.
if ! ngspice -b -n "$work/decap.cir" > "$work/decap.log" 2>&1; then
  tail -n 20 "$work/decap.log" >&2
  fail "ngspice failed"
fi
if grep -q -i '^error' "$work/decap.log"; then
  grep -i '^error' "$work/decap.log" | head -n 10 >&2
  fail "ngspice reported errors"
fi

# Results
printf '%-16s %9s %11s %11s %10s %9s %9s %11s\n' \
  cell area_um2 C_1MHz_fF C_100MHz_fF fF_per_um2 leak_nA leak_pW lib_1.2V_pW
for cell in $cells; do
  line=$(grep "^result $cell " "$work/decap.log")
  [[ $(grep -c . <<< "$line") -eq 1 ]] || fail "no result for $cell in the ngspice log"
  cell_block=$(awk -v cell="$cell" '
    $0 ~ "cell \\(\"?" cell "\"?\\)" { inside = 1 }
    inside && /^  }/ { exit }
    inside' "$liberty")
  area=$(awk '/^ *area :/ { gsub(";", "", $3); print $3 }' <<< "$cell_block")
  lib_leak=$(awk '/^ *cell_leakage_power :/ { gsub(";", "", $3); print $3 }' <<< "$cell_block")
  awk -v area="$area" -v lib_leak="$lib_leak" -v supply="$supply" '
    function number(x) { return x ~ /^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$/ }
    {
      if (NF != 7 || !number(area) || !number(lib_leak)) exit 1
      for (i = 3; i <= 7; i++) if (!number($i)) exit 1
      if ($3 != 1e6 || $4 != 1e8 || $6 <= 0 || $7 <= 0 || area <= 0) exit 1
      printf "%-16s %9.4f %11.3f %11.3f %10.3f %9.4f %9.1f %11.1f\n", \
        $2, area, $6 * 1e15, $7 * 1e15, $6 * 1e15 / area, \
        $5 * 1e9, $5 * supply * 1e12, lib_leak
    }' <<< "$line" || fail "cannot parse the result of $cell: '$line' (area '$area', leakage '$lib_leak')"
done
