.. ============================================================================
.. r18_full_pass.rst  Full pass of the frozen RTL
.. ============================================================================

=======================================
Run r18: Full Pass of the Frozen RTL
=======================================

1. Placement
============

Run r18 placed the frozen RTL (commit ``d641da1``) from an empty build
folder with eight threads, on the flow of commit ``0cd199b``. Synthesis gave
201,760 cells by the size check's count, against 201,636 for the logically
identical RTL of run r17h. The flow sized the die to 2,963.04 x 1,988.28 µm
(54.7% at the start, 60.5% with the placement's buffers, by
``scripts/check_floorplan.tcl``, which passed).

The placed setup slack at 7.8125 ns (``scripts/placed_timing.tcl``) is given
in the following table beside run r17h. The worst paths are of the same
classes in both: the third feedback lanes, the slicer's terms, the residual
parts and the domain steer, all in the trellis loop.

=====================  ==============  ==============  ===========
Placement              WNS (ns)        TNS (ns)        Hold (ns)
=====================  ==============  ==============  ===========
r17h (``0d73ac1``)     -0.362          -54             -0.429
r18 (``d641da1``)      -0.773          -220            -0.377
=====================  ==============  ==============  ===========

The two netlists differ only in the names and order that the changed block
form gives, so the 0.41 ns between them is the spread of timing-driven
placement on this loop, not a change of logic. The bar of -0.39 ns was met
by run r17h and is missed by this placement. The pass went on from it, so
that the database of record is of the frozen commit.

2. Clock tree
=============

Three trial trees were built on the r17h placement with the flow's tree
script and no timing repair (``clock_tree_synthesis`` with the script's
arguments, then the branch chains), and read with placement parasitics.

The committed tree left the first engine's latest register at 3.415 ns.
Two causes were read from its clock path. Legalization had left the engine's
gate 280 µm from its drive buffer, so the gate's weak output drove 71 fF (0.42
ns in the gate and 0.24 ns in the buffer). And the gate stood at the centre
of the engine's registers, 1,300 µm south of the root, while the registers
that came latest (the sequence registers beside the register file, at y =
1,850 µm) were reached by the engine's tree 1,200 µm north again.

The fixes were tried in turn, as given in the following table.

===========================================  ============  ============  ============
Tree (r17h placement)                        Engine max    Trellis max   Latest
===========================================  ============  ============  ============
committed tree                               3.415 ns      2.631 ns      3.415 ns
drive buffer beside its gate                 3.083 ns      2.626 ns      3.083 ns
gates at the root, regions of 600 µm         2.652 ns      2.567 ns      2.652 ns
===========================================  ============  ============  ============

The flow now moves each drive buffer beside its gate after legalization
(``flow/gate_drive.tcl``), places every unit gate at the root, and splits
the registers of a unit narrower than half the core into up to eight
regions of at most 600 µm, each with a buffer at the drive and a trunk of
its own (``flow/clock_tree.tcl``). Splitting the trellis into eight regions
too made its latest register 0.11 ns later, so a unit wider than half the
core keeps one tree. The branch chains count each region as a branch.

The gates at the root put their enables across the die: in the third
trial the traceback gate's enable was one ``nand4_1`` over 1.7 mm with 6.2
ns of slew. The tree stage therefore repairs design before timing.

On the r18 placement the tree came to the branch figures below (placement
parasitics, before the tree stage's repair), and ``scripts/check_insertion.tcl``
read the stage's database at 2.750 ns, against 2.7 ns, latest at
``u_out.skid_entry[3][28]`` in the output stage's first region::

    Clock branch u_detect_g_engine0_u_clock_gate_u_cell_region_1   sinks    602  mean  2.583  max  2.652  stages  0
    Clock branch u_out_u_clock_gate_u_cell_region_0                sinks    161  mean  2.492  max  2.751  stages  0
    Clock branch u_trellis_u_clock_gate_u_cell_drive               sinks   8862  mean  2.424  max  2.640  stages  1
    Clock branch clock_west                                        sinks   1762  mean  2.285  max  2.460  stages  2

    Insertion delay, max     2.750 ns  u_out.skid_entry[3][28]$_DFFE_PP_/CLK
    SRAM clock pins, max     2.238 ns

The tree stage's setup repair, now bounded (400 iterations), took the
worst slack from -1.356 ns to about -0.75 ns in 731 s; hold repair added
1,090 buffers.

3. Global routing
=================

Global routing left no overflow (Metal2 65.8%, Metal3 68.2%, Metal4 36.1%,
Metal5 29.0% of the adjusted resources; 16.4 m of wire).

The stage's own timing repair has no iteration bound. On global route
parasitics it read -1.48 ns, where the tree stage had left about -0.75 ns
on placement parasitics, and it gained nothing in its first 220 iterations,
so it was stopped. A repair in the stage's last hook, after the antenna
diodes, then stopped with ``EST-0104`` (inconsistent parasitics state) in
its first ``repair_design``. The stage's own repair is kept, with its timing
repair bounded through the helper that it calls (``flow/pre_grt.tcl``: 300
iterations, 0.1 ns margin).

Its design repair found 57 slew and 20 capacitance violations and inserted
79 buffers. Setup repair ended at -1.396 ns (TNS -928 ns) on global route
parasitics. Hold repair inserted 316 buffers and left one endpoint,
``u_out.skid_entry[1][27]`` (scan input), at -0.343 ns (``RSZ-0064``). The
antenna repair inserted diodes in three rounds (321, 16 and 2 violations,
then none), and the repair with a 30% ratio margin found nothing more.

4. Detailed routing
===================

Detailed routing took 77 minutes on 14 threads and reached no violation in
its eighth iteration, as given in the following table. The router's own
check then found 63 nets over the antenna rule, and the flow's one repair
round followed (``MAX_REPAIR_ANTENNAS_ITER_DRT`` = 1).

=========  =======  =======  =======  =====  ====  ===  ===  ===
Iteration  0        1        2        3      4     5    6    7
=========  =======  =======  =======  =====  ====  ===  ===  ===
Violations 56,078   16,280   15,520   472    42    1    1    0
=========  =======  =======  =======  =====  ====  ===  ===  ===

    Total wire length = 12456090 um.
    Total number of vias = 1656561.

The repair round inserted 83 diodes and routed again to no violation (1,224,
105, 40, 0) in 25 minutes. Four nets still break the rule by the router's
check, the worst at a cumulative ratio of 280.46 against 200::

    _176609_   Metal4  Cumulative area ratio:  207.44
    _176781_   Metal3  Cumulative area ratio:  279.66
    _176781_   Metal4  Cumulative area ratio:  280.46
    net102658  Metal3  Cumulative area ratio:  261.39
    net78753   Metal3  Cumulative area ratio:  253.41

The finishing stages filled the rows, wrote the final database with the
flow's extraction (``6_final.spef``) and streamed the GDS. On that database
``scripts/check_insertion.tcl`` reads the ``core_clk`` insertion delay
within the limit::

    Sinks                    14782
    Insertion delay, max     2.639 ns  u_trellis.tr_rd_slot[1]$_DFFE_PN0P_/CLK
    Insertion delay, min     1.726 ns  u_burst_ram_0.u_macro/A_CLK
    SRAM clock pins, max     1.970 ns
    pass  insertion delay 2.639 ns within 2.7 ns

The flow's static drop analysis, with its default supply points on the
TopMetal2 straps, its default activity and 1.2 V, reads 1.43 W at the slow
corner, an average drop of 1.7 mV on ``VDD`` and 1.8 mV on ``VSS``, and
worst drops of 84.6 mV (7.05%) and 127.4 mV (10.61%). The worst spots
(``runs/r18_ir_drop.png``) are small and scattered over the rows, most of
them near the north edge, where the clock root, the unit gates, their
drive buffers and the branch delay chains (``sg13g2_buf_16``) stand close
together. The sign-off command's own drop check has not read this
database.

5. Scan lockup exception
========================

The functional-mode exception for the lockup latch's path was written in
run r17 with ``-through scan_lockup_latch/Q``, and the sign-off command's
early run found it matching no path in either mode. The command's timing
audit lists the latch's output as the start of that path, so a ``-through``
on it matches nothing. Written from the latch cell to ``core_clk``, in the
functional mode only, the early run on the r17h placement passes
``exceptions`` (3 of 3 items), ``constrained`` and ``sdc``.
``scripts/check_constraints.tcl`` shows that the exception reaches one scan
input, bounded without hold, in the functional mode, that the register's
data input keeps its own check, and that the shift mode keeps the path's
setup and hold. On a copy of the constraints that applies the exception in
both modes it fails as it must::

    pass  func: the lockup latch's path to u_trellis.u_acs.metric[0][5]$_DFFE_PP_/SCD is bounded as a crossing without hold, the register's data input keeps its own check
    FAIL  shift: the lockup latch's path lost its ordinary checks (bounded 1, hold paths 0)

6. Sign-off, first part
=======================

The sign-off command was started on the routed base database
(``signoff run signoff/wetherby_eq.toml -D variant=base``, twelve jobs) and
stopped after 26 minutes, at the end of the session, with its layout and
timing checks unfinished. The checks that had ended are given in the
following table.

===========  =========  ==========================================================
Check        Verdict    Note
===========  =========  ==========================================================
lock         pass       2 of 2
design       pass       14 of 14
bench        pass       14 of 14, on the frozen RTL
coverage     pass       3 of 3
size         open       201,760 cells against 180,000 (pending)
structure    pass       7 of 7
equiv        pass       6 of 6, the routed netlist against the frozen RTL
mutants      pass       2 of 2, survivors as argued in ``tb/README.rst``
antenna      open       the four nets of section 4 (pending)
grid         pass       7 of 7
gatesim      pass       20 of 20
placement    pass       3 of 3
crossings    pass       8 of 8
===========  =========  ==========================================================

Macros, routing, power, drop, DRC, LVS, corners, parasitics, slack, clocks,
electrical, the constraint checks and the record did not finish, so no
figure of theirs is claimed. The scripted 128 MHz ECO (``make eco``) was
written for the earlier database and has not run on this one, so the
global route's setup and hold misses and the four antenna nets stand as
listed.

7. Sign-off, second part
========================

The layout and timing checks were run again on the routed base database in
two runs with folders of their own, ``--only timing,routing,antenna`` on
seven jobs and ``--only macros,drc,lvs,power,ir`` on six. The second run
was stopped by the machine's memory limit (out-of-memory kill of the
command's own process, while two ECO sessions and the first run's timing
ran beside it) after its power, macro and drop checks had passed and
before DRC and LVS had reported, so no DRC or LVS figure of this database
is claimed.

============  =========  ==================================================================
Check         Verdict    Figure
============  =========  ==================================================================
antenna       open       4 nets, as section 4 (``_176781_`` 279.66 against 200 on Metal3)
power         pass       4 of 4 (activity from a run without cell delays: glitch power left out)
macros        pass       11 of 11
ir            pass       2 of 2, static, supplies on the 26 TopMetal2 pin shapes of each net
corners       pass       12 of 12
parasitics    fail       3 of 4: every net carries parasitics, so the pending row must go
slack         open       31 of 36; setup at the slow corner -1.708 ns, 2,006 of 30,123 endpoints, 777.2 ns in all; hold -0.018 ns (slow, ``u_reorder_ram_1`` address) and -0.020 ns (fast, the scan input ``u_out.skid_entry[1][27]``) in both modes
electrical    open       0 of 19; at the slow corner 42 pins over the slew limit (worst 3.445 ns against 2.507), 28 over capacitance (492.7 fF against 300), 10 over the fanout of 8 (six first buffers of region trees with 32 loads); an SRAM data input at 0.796 ns against 0.476 at the typical corner
clocks        fail       14 of 16; clock-pin slew at the typical corner 313.91 ps against 150 at 20 pins, all in ``u_out``
constrained   pass       19 of 19
sdc           pass       21 of 21
exceptions    fail       1 of 3: two exceptions read as without reason and 12 of 32 as matching no path; the constraints file was edited (four lines added for the views) while this run's timing sessions were starting, so the sessions read two versions whose line numbers differ, and this result is not taken as the constraints' own
============  =========  ==================================================================

The worst setup path shows the cause of most of the miss: the register
``u_trellis.g_state[1].u_slice.term[44]`` drives 335.6 fF with a slew of
2.112 ns (1.700 ns of delay), an inverter drives a ``sg13g2_buf_1`` that
drives 250.3 fF at 1.286 ns (1.119 ns), and a ``nor2_1`` follows at
0.937 ns (1.164 ns): four cells lose about 4 ns on long wires whose
placement and global route estimates were short, all inside the Liberty
slew limit of 2.507 ns, so no repair stage had acted on them. The ECO of
run r19 sets a transition target of 1.0 ns for its design repair for this
reason.
