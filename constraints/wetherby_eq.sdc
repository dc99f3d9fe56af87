# ==============================================================================
# wetherby_eq.sdc  Wetherby-EQ constraints, functional and scan shift
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {![info exists SIGNOFF_MODE]} {
    set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $SIGNOFF_MODE"
}

# The flow leaves scan_en and test_mode free, so that one run repairs
# functional paths and scan shift hold together.
set scan_controls_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {![info exists CORE_PERIOD]} {
    set CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.8125}]
}

if {$SIGNOFF_MODE eq "func"} {
    set core_period $CORE_PERIOD
    set hclk_period 20.0
} else {
    set core_period 40.0
    set hclk_period 40.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

if {$SIGNOFF_MODE eq "func" && !$scan_controls_free} {
    # Functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: clock gates and reset synchronizer in use
    set_case_analysis 0 [get_ports test_mode]
}

if {$SIGNOFF_MODE eq "shift" && !$scan_controls_free} {
    # Shift mode: every register shifts
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: clock gates open, reset synchronizer bypassed
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: resets held inactive while the chains shift
    set_case_analysis 1 [get_ports core_rst_n]
    # Shift mode: resets held inactive while the chains shift
    set_case_analysis 1 [get_ports hresetn]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set port_driver sg13g2_buf_4
set port_load   0.010

# The block's Liberty views are written without the driving cell, so that
# their arcs are the block's own (flow/write_view.tcl sets VIEW_NO_DRIVER)
if {![info exists VIEW_NO_DRIVER] || !$VIEW_NO_DRIVER} {
    set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
}
set_load $port_load [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Sample input (core_clk)
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set sample_inputs  [get_ports {smp_valid smp_data[*] smp_sob smp_timeslot[*] smp_tsc[*] smp_carrier[*]}]
set sample_outputs [get_ports smp_ready]

set_input_delay  {*}$core_outside -max 2.8 $sample_inputs
set_input_delay  {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 2.8 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# ------------------------------------------------------------------------------
# Soft output (core_clk)
# ------------------------------------------------------------------------------

set soft_inputs  [get_ports soft_ready]
set soft_outputs [get_ports {soft_valid soft_data[*] soft_mod[*] soft_sob soft_eob soft_timeslot[*] soft_carrier[*] soft_lowq}]

set_input_delay  {*}$core_outside -max 3.0 $soft_inputs
set_input_delay  {*}$core_outside -min 0.0 $soft_inputs
set_output_delay {*}$core_outside -max 3.0 $soft_outputs
set_output_delay {*}$core_outside -min 0.0 $soft_outputs

# ------------------------------------------------------------------------------
# AHB-Lite (hclk)
# ------------------------------------------------------------------------------

set hclk_outside [at_mean_arrival hclk]

# hresetn is released synchronously to hclk, so it is timed like a bus input
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]

set_input_delay  {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Scan ports get a fixed budget from the tester or the chip's scan
# controller: 2 ns in functional mode, where only scan_out toggles with its
# last register, and a quarter of the 40 ns period in shift mode. Chain 7
# starts with hclk registers, so its input is on hclk.
set scan_budget [expr {$SIGNOFF_MODE eq "func" ? 2.0 : 10.0}]

set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_hclk_inputs [get_ports {scan_in[7]}]
set scan_outputs     [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max $scan_budget $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_core_inputs
set_input_delay  {*}$hclk_outside -max $scan_budget $scan_hclk_inputs
set_input_delay  {*}$hclk_outside -min 0.0 $scan_hclk_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# scan_en is timed in shift mode, test_mode only where the flow leaves it free
if {$SIGNOFF_MODE eq "shift" || $scan_controls_free} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
if {$scan_controls_free} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports test_mode]
    set_input_delay {*}$core_outside -min 0.0 [get_ports test_mode]

    # Flow only: scan_en and test_mode change only between shift and capture,
    # and their setup is timed in shift mode at the 40 ns period. Against
    # core_clk at the functional period, and against the unrelated hclk, they
    # have no setup relation, so only their hold is kept here.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_bound 5.0

# core_rst_n is asserted asynchronously. It reaches the reset synchronizer and
# the core-reset flag of the hclk half, and in test mode every core register
# through the synchronizer's bypass. Its arrival is bounded instead of timed
# against a clock; release is synchronized, so removal is not checked.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion: no hold or removal relation to either clock
set_false_path -hold -from [get_ports core_rst_n]

# hresetn also resets the bridge's core half through a two-register core_clk
# synchronizer, so into core_clk it is asynchronous. Its arrival counts from
# the hclk edge, so the bound adds the AHB input budget to the reset bound.
set_max_delay [expr {9.0 + $reset_bound}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
# hresetn into core_clk: a synchronizer's data input, with no hold relation
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Crossings between hclk and core_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a four-phase handshake, a held
# register read after its handshake has passed a synchronizer, or a
# synchronized level. Each is bounded by one core period at 7.5 ns, so that
# held data settles before the request is seen, and has no hold relation.
set crossing_bound 7.5

# Synchronizers. The first stage of every two-register synchronizer receives
# a crossing: the bridge request into core_clk, the bridge acknowledge and the
# interrupt level into hclk.
set synchronizer_inputs [get_pins {*.first_stage*/D}]

# Request and core-reset flag synchronizer inputs: asynchronous, bounded.
# Only the core_clk first stages are named, because u_ready_sync on hclk
# samples u_flag_sync on hclk, an ordinary path with its own hold.
set core_synchronizer_inputs [get_pins {u_bridge.u_req_sync.first_stage*/D u_bridge.u_flag_core_sync.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $core_synchronizer_inputs
# Request and core-reset flag synchronizer inputs: no hold relation
set_false_path -hold -from [get_clocks hclk] -to $core_synchronizer_inputs

# Acknowledge and interrupt synchronizer inputs: asynchronous, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $synchronizer_inputs
# Acknowledge and interrupt synchronizer inputs: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $synchronizer_inputs

# Held registers. Address, size, direction and write data are held by the
# hclk half (u_ahb.request_*) and read by the core half only after the
# request has passed its synchronizer. Read data and error are held by the
# core half (u_bridge.response_*) and read by the hclk half only after the
# acknowledge has.
set hclk_held [get_cells {u_ahb.request_*}]
set core_held [get_cells {u_bridge.response_*}]

# Held hclk registers: stable while read, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $hclk_held -to [get_clocks core_clk]
# Held hclk registers: no hold relation
set_false_path -hold -from $hclk_held -to [get_clocks core_clk]

# Held core registers: stable while read, bounded
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks hclk]
# Held core registers: no hold relation
set_false_path -hold -from $core_held -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Scan lockup
# ------------------------------------------------------------------------------

# Chain 7 passes from hclk to core_clk registers through a lockup latch that
# scan stitching adds. The latch drives only the scan input of the first
# core_clk register of the chain. In the functional mode scan_en is low, so the
# path carries no data, yet the library's scan-input checks carry no
# scan-enable condition and time it as an ordinary hclk to core_clk path. There
# it is bounded like every crossing, without a hold relation. The path starts
# at the latch itself, so the exceptions name the latch as their start. In the
# shift mode both clocks shift the chain together and the path keeps its
# checks; the latch gives it half an hclk period of hold.
if {$SIGNOFF_MODE eq "func" && [llength [get_cells -quiet scan_lockup_latch]]} {
    # Lockup path, functional mode: no data while scan_en is low, bounded like a crossing
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells scan_lockup_latch] -to [get_clocks core_clk]
    # Lockup path, functional mode: no hold relation while scan_en is low
    set_false_path -hold -from [get_cells scan_lockup_latch] -to [get_clocks core_clk]
}
