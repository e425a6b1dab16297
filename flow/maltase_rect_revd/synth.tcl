# ============================================================================
# synth.tcl    Yosys synthesis of revision D of maltase_rect to SG13G2 cells
# ============================================================================

# Revision A's synthesis (flow/synth.tcl, which stays as it is), with two
# steps added after elaboration. The f_valid registers of u_issue and of both
# spline units are kept apart, so that each eye's position load enable is
# built from its own register and can be placed beside that eye's position
# registers. Merged, one NAND2 and inverter drove 70 gate inputs across
# the block on release 1.1's worst setup path.

yosys -import

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top         maltase_rect
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set out_dir     [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/maltase_rect_revd"}]
set lib_root    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib    $lib_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set design   [exec python3 -c "import json, sys; d = json.load(open(sys.argv\[1\])); print(' '.join(d\['files'\])); print(' '.join(d\['macros'\] or \[\])); print(d\['clocks'\]\[0\]\['period_ns'\])" $design_json]
lassign [split $design "\n"] rtl_files macros period_ns
set period_ps [expr {round($period_ns * 1000)}]
file mkdir $out_dir

# Kit cells that the wrappers instantiate, and the SRAMs, stay black boxes
read_liberty -lib $cell_lib
foreach macro $macros {
    read_liberty -lib $lib_root/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# WEIGHT_BITS lives in the package, which every unit and the testbench
# import. A trial size is synthesized from a copy of the package with the
# value changed.
if {[info exists ::env(WEIGHT_BITS)] && $::env(WEIGHT_BITS) ne ""} {
    set package [lindex $rtl_files 0]
    set channel [open $package]
    set text [read $channel]
    close $channel
    if {![regsub {(parameter\s+int\s+WEIGHT_BITS\s*=\s*)[0-9]+} $text "\\1$::env(WEIGHT_BITS)" text]} {
        error "WEIGHT_BITS not found in $package"
    }
    set trial_package $out_dir/[file tail $package]
    set channel [open $trial_package w]
    puts -nonewline $channel $text
    close $channel
    set rtl_files [lreplace $rtl_files 0 0 $trial_package]
}
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Registers kept apart
# ----------------------------------------------------------------------------

# A register cell with the keep attribute is not merged with an equal one
yosys proc
select -assert-count 3 w:*f_valid %ci1 w:*f_valid %d
setattr -set keep 1 w:*f_valid %ci1 w:*f_valid %d

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -flatten -run :fine
# The four first-difference adders of the horizontal spline units
# (delta1 + delta2) carry through 31 bits in one cycle, and their ripple
# carry of sg13g2_nand3_1 took 7.9 ns of the 9.43 ns period (revision C's
# first chain, run R23). They get Han-Carlson prefix carries ahead of the
# generic mapping.
select -assert-count 4 t:\$alu a:src=*spline_horizontal.sv:225.* %i
techmap -map +/techmap.v -map +/choices/han-carlson.v t:\$alu a:src=*spline_horizontal.sv:225.* %i
synth -top $top -run fine:check
chformal -remove
opt -purge

# One-bit register names, so that sign-off and the scan step can find them
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Scan twins are swapped in after the floorplan. The gates are for the RTL's
# wrappers only, and the second-strength flop is the platform's own exclusion.
set dont_use {}
foreach cell {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dl*} {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Area-recovery script with delay targets, which maps faster logic on SG13G2
# than ABC's default script
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 10.0"
close $channel
abc -D $period_ps -liberty $cell_lib {*}$dont_use -constr $constraints \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge
tee -o $out_dir/synth_cells_abc.txt stat -liberty $cell_lib

# ----------------------------------------------------------------------------
# ABC buffers
# ----------------------------------------------------------------------------

# Buffers that ABC placed for fanout are taken out again, because placement
# repair buffers with real wire loads. Buffers of the RTL stay.
set bypass $out_dir/bypass_buffers.v
set channel [open $bypass w]
foreach strength {1 2 4 8 16} {
    puts $channel "module sg13g2_buf_$strength (input A, output X); assign X = A; endmodule"
}
close $channel
select -set abc_buffers t:sg13g2_buf_* {n:$abc$*} %i
techmap -map $bypass @abc_buffers
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and output
# ----------------------------------------------------------------------------

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $out_dir/synth_cells.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
