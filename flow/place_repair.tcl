# ==============================================================================
# place_repair.tcl  Setup repair on the global placement
# ==============================================================================

# The floorplan's constraints were written before scan stitching added the
# lockup latch, so they are read again for the latch's exception
source $::env(WEQ_SDC)
estimate_parasitics -placement

# Bounded, because the repair stops gaining on the loop long before it stops
# trying: run r12 held its figure from about 700 iterations on
repair_timing_helper -setup -max_iterations $::env(WEQ_PLACE_REPAIR_ITERATIONS)
