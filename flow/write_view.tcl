# ==============================================================================
# write_view.tcl  Hand-off views of a routed database at one corner
# ==============================================================================
# Run by 'make views' once for each corner, each in a session of its own: with
# several corners loaded, OpenSTA gives the fast view the slow corner's clock
# to output, which hides hold misses at the top level.
#
# Environment:
#   VIEW_ODB     routed database (6_final.odb of a revision)
#   VIEW_SPEF    the sign-off command's extraction of it at this corner
#   VIEW_CORNER  slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   VIEW_PERIOD  core_clk period in ns (7.8125 or 7.5)
#   VIEW_OUT     folder for the views
#   FLOW_HOME, PDK_ROOT, WEQ_REPO
#
#   VIEW_TASK    liberty: wetherby_eq_CORNER.lib, functional mode, ports
#                without a driving cell, so that the arcs are the block's own
#                sdc: wetherby_eq_MODE.sdc of VIEW_MODE (func or shift), the
#                mode's constraints with the drivers, as the sign-off command
#                reads them, and with func the abstract wetherby_eq.lef

set corner $::env(VIEW_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                           fast_1p32V_m40C fast_1p32V_m55C} $corner]
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach lib $libs {
    if {![file exists $lib]} {
        error "write_view: no Liberty $lib"
    }
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
if {![file exists $::env(VIEW_SPEF)]} {
    error "write_view: no extraction $::env(VIEW_SPEF)"
}
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
set CORE_PERIOD $::env(VIEW_PERIOD)
set sdc $::env(WEQ_REPO)/constraints/wetherby_eq.sdc

if {$::env(VIEW_TASK) eq "sdc"} {
    # One mode's constraints with the drivers, as the sign-off command reads
    # them, and the abstract LEF
    set SIGNOFF_MODE $::env(VIEW_MODE)
    set VIEW_NO_DRIVER 0
    source $sdc
    write_sdc -no_timestamp $::env(VIEW_OUT)/wetherby_eq_$SIGNOFF_MODE.sdc
    if {$SIGNOFF_MODE eq "func"} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/wetherby_eq.lef
    }
    puts "write_view: wetherby_eq_$SIGNOFF_MODE.sdc written"
} elseif {$::env(VIEW_TASK) eq "liberty"} {
    set SIGNOFF_MODE func
    set VIEW_NO_DRIVER 1
    source $sdc
    # The block's clock latency is part of its arcs; no source latency is added
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name wetherby_eq_$corner -cell_name wetherby_eq \
        $::env(VIEW_OUT)/wetherby_eq_$corner.lib
    puts "write_view: wetherby_eq_$corner.lib written"
} else {
    error "write_view: VIEW_TASK must be sdc or liberty"
}
