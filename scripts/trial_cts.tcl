# ==============================================================================
# trial_cts.tcl  Trial core_clk and hclk trees on the placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Same tree settings as the flow's clock stage, without timing repair
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

estimate_parasitics -placement
detailed_placement

write_db $::env(RESULTS_DIR)/4_trial_cts.odb
