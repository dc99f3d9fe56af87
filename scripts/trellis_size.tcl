# ==============================================================================
# trellis_size.tcl  Trellis cell count by submodule, flow's mapping
# ==============================================================================
# Run from the repository root: yosys -c scripts/trellis_size.tcl
# SIZE_MODE is hier (submodules kept) or flat; SIZE_OUT is the report prefix.

yosys -import

set lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode     [expr {[info exists ::env(SIZE_MODE)] ? $::env(SIZE_MODE) : "hier"}]
set out      [expr {[info exists ::env(SIZE_OUT)] ? $::env(SIZE_OUT) : "build/trellis_size/$mode"}]
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2}
set adders   "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
file mkdir [file dirname $out]

# Read
read_liberty -lib $lib
yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top weq_trellis {*}[glob rtl/*.sv]
setattr -unset init
hierarchy -check -top weq_trellis
opt_clean -purge

# Coarse synthesis
if {$mode eq "flat"} {
    synth -flatten -run :fine -noabc {*}$adders
} else {
    synth -run :fine -noabc {*}$adders
}
synth -top weq_trellis -run fine: -noabc {*}$adders

# Mapping as the flow maps with ABC_AREA = 1
chformal -remove
delete t:\$print
renames -wire
opt -purge
techmap -map $platform/cells_latch.v
dfflibmap -liberty $lib {*}$dont_use
opt
setundef -zero
set constraints [open $out.abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $lib {*}$dont_use -constr $out.abc.constr -D 7500
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Report
tee -o $out.stat.txt stat -liberty $lib
