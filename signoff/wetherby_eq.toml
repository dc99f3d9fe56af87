# ============================================================================
# wetherby_eq.toml  Sign-off configuration of the 128 MHz revision
# ============================================================================

include = ["signoff/wetherby_eq.limits.toml", "signoff/wetherby_eq.common.toml"]

[vars]
variant = "mend128t"           # the routed database after the scripted ECO (flow/eco.tcl), its 128 MHz round (eco/round.tcl), the functional ECO (eco/mend.tcl) and a second 128 MHz round (make eco-128m)

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/ihp-sg13g2/wetherby_eq/mend128/mend_synth.v"   # the frozen synthesis with the functional ECO (eco/mend_netlist.tcl)
odb   = "build/flow/results/ihp-sg13g2/wetherby_eq/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/wetherby_eq/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wetherby_eq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wetherby_eq.sdc"]

