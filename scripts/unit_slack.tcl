# ==============================================================================
# unit_slack.tcl  Worst placed setup slack into each unit's registers
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set SIGNOFF_MODE func
set ::env(FLOW_SCAN_FREE) 0
source $::env(WEQ_SDC)

estimate_parasitics -placement

set units {u_detect u_trellis u_traceback u_out u_intake u_sched u_burst_read u_regs u_bridge u_ahb
           u_burst_ram_0 u_burst_ram_1 u_burst_ram_2 u_surv_ram_0 u_surv_ram_1 u_reorder_ram_0 u_reorder_ram_1}

foreach unit $units {
    set pins [get_pins -quiet "$unit.*/D"]
    if {![llength $pins]} {
        utl::error FLW 930 "no register data pins under $unit"
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    puts [format "%-16s worst setup slack %8.3f ns" $unit [get_property [lindex $path 0] slack]]
}
