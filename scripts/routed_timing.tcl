# ==============================================================================
# routed_timing.tcl  Timing of a routed database on the flow's own extraction
# ==============================================================================
# Run by 'make routed-timing ROUTED_ODB=... ROUTED_SDC=...'. Extracts the
# routed database as the flow's final report does (OpenRCX with the
# platform's rules, one extraction read for every corner) and reports setup,
# hold and the electrical violators at the slow and fast corners. It is the
# flow's estimate, to judge a routed ECO before its fill, GDS and sign-off
# run; the sign-off command's own extraction is scaled per corner and gives
# other figures. A database without wires fails the script.

source $::env(SCRIPTS_DIR)/load.tcl
set routed_dir [file dirname $::env(ROUTED_ODB)]
set ::env(RESULTS_DIR) $routed_dir
load_design [file tail $::env(ROUTED_ODB)] [file tail $::env(ROUTED_SDC)]
set_propagated_clock [all_clocks]

set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
        break
    }
}
if {$wired == 0} {
    puts "FAIL  [file tail $::env(ROUTED_ODB)] has no routed wire"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(REPORTS_DIR) routed_timing.spef]
write_spef $spef
read_spef $spef

puts "== all corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
foreach corner {slow fast} {
    puts "== corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
