# ==============================================================================
# repair_trial.tcl  Setup repair trial on the placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The placed SDC was written before scan stitching added the lockup latch, so
# it lacks the latch's exception; the constraints are read again by name
sta::clear_sta
read_sdc $::env(WEQ_SDC)

# Functional mode with ideal clocks, as at placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Bounded, so that the trial ends once the gains stop
repair_timing_helper -setup -max_iterations $::env(REPAIR_TRIAL_ITERATIONS)

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {fanout}
