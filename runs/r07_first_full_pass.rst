.. ============================================================================
.. r07_first_full_pass.rst  First pass of the block to GDS
.. ============================================================================

======================================
Run r07: First Full Pass to GDS
======================================

1. What was run
===============

The flow took the RTL of commit ``1dbb886`` (``ENGINES = 1``, the trellis of
run r05, the soft values from the runner-up predecessor) through synthesis,
floorplan, scan replacement, power grid, placement with scan stitching, the
clock hook of run r06 with the tree builder, hold repair, global and
detailed routing, fill and GDS, with eight threads for the stages up to
global routing. The project's own checks and the sign-off command then read
the results. The run was made to find every remaining miss, with the trellis
loop known to be open, so setup repair was left out after the clock tree and
at global routing.

2. Synthesis and placement
==========================

Synthesis and core sizing::

    Cells                        420338   (204867 without buffers)
    Scan registers                14093
    Core                    2944 x 1966 um, aspect 1.50

Placement::

    [INFO GPL-1005] Routability final weighted congestion: 1.1772
    [INFO GPL-1014] Final placement area: 3794731.80 (+24.30%)
    Scan chain 0:  1762 registers, u_burst_ram_0.rdata\[12\]$_DFF_P_ to ...
    Scan chain 7:  1761 registers, u_ahb.hrdata\[25\]$_DFFE_PN0P_ to ...

Synthesis took 30 minutes and global placement 23, with 74 minutes for the
whole of ``make place``. The floorplan and scan check passed (``0 failed``:
starting utilization 54.3%, 63.1% placed, 14,093 of 14,093 scan registers on
a chain, chains of 1,761 and 1,762), and so did the constraint check in both
modes and the early sign-off (``lock``, ``constrained``, ``exceptions``,
``sdc``).

The first written floorplan SDC of this run was broken: scan replacement
destroys and rebuilds every register, and the constraints that named a
register still pointed at the destroyed one, so ``write_sdc`` wrote
``-from`` and ``-through`` with no objects and the next stage stopped
(``STA-0562``). The replacement script now clears the constraints and reads
them again by name (commit ``ce56016``).

The placed worst setup slack was -3.752 ns (TNS -5,344 ns), all in the
trellis. Every other unit met the clock at placement: detector +0.164 ns,
intake +0.512 ns, registers +0.645 ns, scheduler +0.770 ns, output +1.005
ns, SRAM read registers +1.24 to +1.80 ns. The trellis's worst path started
at ``u_front.symbol_valid`` and spent 6.1 ns in a chain of nine buf_1 and
buf_2 repeaters that placement repair had built on a select with hundreds of
loads, ahead of 4.7 ns of loop logic.

3. Clock tree and repair
========================

The first repair after the tree stopped at -6.148 ns on the scan enable
pins: in the flow's mode with ``scan_en`` and ``test_mode`` free, those
ports had a setup relation to ``core_clk`` at the functional period and to
the unrelated ``hclk``. They now keep only their hold in that mode. The next
repair took the worst slack from -3.867 to -2.679 ns in 540 iterations and
then held there for 300 more, past its iteration limit, so setup repair was
left out and hold repaired alone (1,007 endpoints, 1,070 hold buffers, 55 s).

The tree of run r06, with the branch delays counted on the run r03
placement, measured::

    Sinks                    14000
    Insertion delay, max     2.833 ns  u_detect.g_engine[0].u_engine.delayed_q[0][57]$_DFF_P_/CLK
    Insertion delay, min     1.897 ns  u_out.ro1_addr[3]$_DFFE_PN0P_/CLK
    SRAM clock pins, max     2.202 ns
    Skew                     0.936 ns
    FAIL  insertion delay 2.833 ns exceeds 2.7 ns

with placement parasitics at the slow corner.

The database after the tree and hold repair, timed with placement
parasitics and propagated clocks (``scripts/placed_timing.tcl`` with
``CLOCK_TREE_BUILT=1`` on the global-route database), gave a worst setup
slack of -3.865 ns (TNS -6,067 ns) and a worst hold slack of -0.228 ns over
both corners.

4. Global routing
=================

Global routing on Metal2 to Metal5, with the capacity adjustments of
``flow/fastroute.tcl`` (0.65, 0.5, 0.15, 0.15), ended with no overflow after
eleven extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          465877        308845           66.29%             0 /  0 /  0
    Metal3          861194        585189           67.95%             0 /  0 /  0
    Metal4         1141863        410364           35.94%             0 /  0 /  0
    Metal5         1453668        387929           26.69%             0 /  0 /  0
    Total          3922602       1692327           43.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 16432423 um
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

The stage took 24 minutes, most of it in pin access, which the detailed
router repeats. The placer's routability estimate of 1.18 did not turn into
overflow: Metal2 and Metal3 are two-thirds used after their adjustments, and
Metal4 and Metal5 about a third.

5. Scan shift
=============

The netlist of the global-route database, with the clock tree and the hold
buffers, passed the project's scan shift simulation (``scripts/scan_shift.sh``,
Verilator, build 283 s)::

    chain 7  registers  1761  hclk 100, lockup latch, core_clk 1661  ok
    SCAN TRACE PASS: 8 chains, 14093 registers, lengths 1761 to 1762
    chain 0  length  1762  compared   512  mismatches     0  trace ok      PASS
    chain 7  length  1761  compared   513  mismatches     0  trace ok      PASS
    SCAN SHIFT PASS: 8 chains shift intact

6. Detailed routing
===================

Detailed routing ran with eight threads after the global route and ended
with no violation after nine iterations, in 2 hours 17 minutes (pin access
about 15 minutes, iterations 0 and 1 about 35 and 28 minutes, the stubborn
tiles of iteration 7 about 14)::

    [INFO DRT-0199]   Number of violations = 54429.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 15786.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 14554.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 479.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 56.        (iteration 4)
    [INFO DRT-0199]   Number of violations = 25.        (iterations 5 and 6)
    [INFO DRT-0199]   Number of violations = 3.         (iteration 7)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 8)
    Total wire length = 12230876 um.
    Total number of vias = 1698202.
    [INFO GRT-0012] Found 47 antenna violations.
    [INFO GRT-0015] Inserted 72 diodes.

The wire splits into 2.44 m on Metal2, 4.13 m on Metal3, 2.91 m on Metal4
and 2.75 m on Metal5. The flow's antenna repair then inserted 72 diodes for
47 violations and routed again. That repair was still running when this
record was written, so the routed
database, fill, GDS, the final report and the sign-off were not reached in
this run.

7. Not checked
==============

Gate-level simulation, equivalence, crossings, timing with extracted
parasitics, power, IR drop, DRC and LVS were not run, because no final
database exists. The RTL of this run (commit ``1dbb886``) predates the
bridge fix of commit ``d42b597`` and the trellis of commit ``19d1947``, so the
next full pass starts from a new synthesis.
