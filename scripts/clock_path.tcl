# ==============================================================================
# clock_path.tcl  core_clk launch path, buffer by buffer, to named sinks
# ==============================================================================
# Run by 'make clock-path CHECK_ODB=... CLOCK_PATH_SINKS="inst/CLK ..."'. It
# loads the database as scripts/check_insertion.tcl does (the flow's
# extraction of the database where it has one, else placement estimates) and
# prints, for each named clock pin, the latest path that starts there with its
# clock path expanded (every buffer with its load, slew, fanout and wire), so
# that insertion delays of two databases can be compared stage by stage. A
# named pin that the database does not hold fails the script.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(WEQ_SDC)

if {[file exists [file rootname $::env(CHECK_ODB)].spef]} {
    read_spef -corner slow [file rootname $::env(CHECK_ODB)].spef
    puts "parasitics: [file rootname $::env(CHECK_ODB)].spef"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
}

set missing 0
foreach name $::env(CLOCK_PATH_SINKS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "FAIL  no pin $name in [file tail $::env(CHECK_ODB)]"
        incr missing
        continue
    }
    puts "=== launch clock path of $name"
    report_checks -from $pin -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 3
}
if {$missing > 0} {
    exit 1
}
