# ============================================================================
# synth.tcl
# Yosys synthesis to RVT cells
# ============================================================================

yosys -import
source flow/settings.tcl

set top      [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set out_dir  [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : $results}]
set netlist  [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$out_dir/1_synth.v"}]
# Flat by default. Alone, fusion_layer met 889 ps with 55 ps to spare flat and
# 9 ps kept hierarchical (2,900 against 3,026 um2), since ABC then optimizes
# the requantizers together with the sums that feed them.
set flat     [expr {[info exists ::env(SYNTH_FLAT)] ? $::env(SYNTH_FLAT) : 1}]
set sources  $::env(RTL_FILES)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set libs       [cell_libs $synth_vt SS]
set flop_lib   [lindex $libs end]
set lib_args   [concat {*}[lmap lib $libs { list -liberty $lib }]]
set avoid_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# Cells and macros stay black boxes, so the clock gate's ICG and both
# memories pass through synthesis as instances
foreach lib [concat $libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
if {!$flat} { lappend slang_args --keep-hierarchy }
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Coarse and fine synthesis
# ----------------------------------------------------------------------------

# Kogge-Stone carry chains: the ripple default misses 889 ps on the sums
set synth_args [list -top $top -noabc -booth -extra-map +/choices/kogge-stone.v]
if {$flat} {
    synth -flatten {*}$synth_args
} else {
    synth {*}$synth_args
}

chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Register names survive into the netlist, so equivalence and the scan
# stitching can find every flop by its RTL name
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$avoid_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle

set abc_constr $out_dir/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell $input_driver\nset_load [expr {4 * $output_load}]"
close $handle

abc -D $clock_period -script $abc_script -constr $abc_constr {*}$lib_args {*}$avoid_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check
check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $netlist
