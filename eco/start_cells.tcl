# ==============================================================================
# start_cells.tcl  Cell list of the round's start database
# ==============================================================================
# Writes one line per instance of WEQ_ECO_START (name, master, x, y), which
# eco/round_route.tcl compares with the round's result.

read_db $::env(WEQ_ECO_START)
set file [open $::env(WEQ_ECO_START_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
}
close $file
