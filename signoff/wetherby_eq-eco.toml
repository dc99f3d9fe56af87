# ============================================================================
# wetherby_eq-eco.toml  Sign-off configuration of the 133.3 MHz revision
# ============================================================================

include = ["signoff/wetherby_eq.limits.toml", "signoff/wetherby_eq.common.toml"]

[vars]
variant = "eco133"             # the functional ECO's database after the 133.3 MHz ECO round (eco/round.tcl)
start   = "mend128"            # the functional ECO's database (eco/mend.tcl), where the round starts; the 128 MHz revision of record is its second 128 MHz round

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/ihp-sg13g2/wetherby_eq/mend128/mend_synth.v"   # the frozen synthesis with the functional ECO (eco/mend_netlist.tcl)
odb   = "build/flow/results/ihp-sg13g2/wetherby_eq/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/wetherby_eq/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes, with the core clock at 7.5 ns
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wetherby_eq.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/wetherby_eq.sdc"]
vars = { CORE_PERIOD = "7.5" }

# ----------------------------------------------------------------------------
# Late change: the revision's own period, and what the round keeps
# ----------------------------------------------------------------------------
[[goal]]
figure = "period_core_clk_ns"
max = 7.5

[frozen]
start  = "build/flow/results/ihp-sg13g2/wetherby_eq/$start/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the late change keeps the floorplan, macros, pins, clock tree and scan chains of the 128 MHz database, and changes no function"

# The round may change 3% of the cells and move 2%
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_resized + cells_removed) / placed_cells"
max    = 3.0

[[goal]]
figure = "eco_moved_pct"
value  = "100.0 * cells_moved / placed_cells"
max    = 2.0

# ----------------------------------------------------------------------------
# Power: the workload's run with the core clock at this revision's period
# (the bench reads the first +period_ns; run r26's sign-off run, without it,
# ran the workload at 7.8125 ns and failed power and ir on the period)
# ----------------------------------------------------------------------------
[power]
workload = "test=workload +period_ns=7.5"
