# ==============================================================================
# mend_netlist.tcl  Functional ECO on the synthesized netlist
# ==============================================================================
# Run by 'make eco-mend'. Takes the same edit as eco/mend.tcl to the
# synthesized netlist of the start database (WEQ_ECO_SOURCE), and writes it
# as mend_synth.v of the variant, the synthesized netlist of both revisions.

source $::env(SCRIPTS_DIR)/load.tcl
set mend_results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(WEQ_ECO_SOURCE)
load_design 1_2_yosys.v 1_2_yosys.sdc
set ::env(RESULTS_DIR) $mend_results

source $::env(WEQ_FLOW_DIR)/../eco/mend_edit.tcl

write_verilog $::env(RESULTS_DIR)/mend_synth.v
