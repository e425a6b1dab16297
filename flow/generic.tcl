# ============================================================================
# generic.tcl    Generic gate netlist for comparing two revisions
# ============================================================================

yosys -import

set top         maltase_rect
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set out_file    $::env(GENERIC_OUT)
set lib_root    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib    $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set design [exec python3 -c "import json, sys; d = json.load(open(sys.argv\[1\])); print(' '.join(d\['files'\])); print(' '.join(d\['macros'\] or \[\]))" $design_json]
lassign [split $design "\n"] rtl_files macros

read_liberty -lib $cell_lib
foreach macro $macros {
    read_liberty -lib $lib_root/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# The steps of flow/synth.tcl up to mapping, then plain flip-flops with the
# enables and synchronous resets as logic, so that each register's next
# state is the function of its D pin
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
chformal -remove
opt -purge
splitnets
dffunmap
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}
write_verilog -noattr -noexpr -nohex -nodec $out_file
