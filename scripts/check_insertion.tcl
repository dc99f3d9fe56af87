# ==============================================================================
# check_insertion.tcl  core_clk insertion delay and skew at the slow corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(WEQ_SDC)

# Routed nets are read from their wires, the rest estimated from placement
if {[file exists [file rootname $::env(CHECK_ODB)].spef]} {
    read_spef -corner slow [file rootname $::env(CHECK_ODB)].spef
} else {
    estimate_parasitics -placement
}

set insertion_limit 2.7

# Clock pins of every core_clk register and SRAM. Clock gates are part of the
# tree, not sinks.
set sinks [all_registers -clock_pins -clock core_clk]
foreach macro_pin [get_pins -quiet */A_CLK] {
    foreach clock [get_property $macro_pin clocks] {
        if {[get_name $clock] eq "core_clk"} {
            lappend sinks $macro_pin
        }
    }
}

# Latest arrival of the rising edge at each sink, in the session's time unit
set latest ""
set earliest ""
set latest_pin ""
set earliest_pin ""
set macro_latest ""
foreach pin [lsort -unique $sinks] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {[string match */A_CLK [get_full_name $pin]]} {
        set macro_latest [expr {$macro_latest eq "" ? $arrival : max($macro_latest, $arrival)}]
    }
}

if {$latest eq ""} {
    puts "FAIL  no core_clk sink has an arrival"
    exit 1
}

puts [format "Sinks                 %8d" [llength [lsort -unique $sinks]]]
puts [format "Insertion delay, max  %8.3f ns  %s" $latest $latest_pin]
puts [format "Insertion delay, min  %8.3f ns  %s" $earliest $earliest_pin]
puts [format "SRAM clock pins, max  %8.3f ns" $macro_latest]
puts [format "Skew                  %8.3f ns" [expr {$latest - $earliest}]]

if {$latest > $insertion_limit} {
    puts [format "FAIL  insertion delay %.3f ns exceeds %.1f ns" $latest $insertion_limit]
    exit 1
}
puts [format "pass  insertion delay %.3f ns within %.1f ns" $latest $insertion_limit]
