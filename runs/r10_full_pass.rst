.. ============================================================================
.. r10_full_pass.rst  Full pass of the frozen RTL to GDS
.. ============================================================================

=========================================
Run r10: Full Pass to GDS and Sign-Off
=========================================

1. What was run
===============

The flow took the frozen RTL (commit ``19d1947``, unchanged since) through
synthesis, floorplan, scan replacement, power grid, placement with scan
stitching, the own clock tree with hold repair, global routing with antenna
repair, detailed routing with one antenna round, fill, the final report and
GDS, with twelve threads, from an empty build folder. The antenna margin of
commit ``ae3389a`` was new; everything else was as in run r07. Setup repair
stayed off after the tree and at global routing, so the run shows the
design's misses as they stand. The sign-off command then ran in seven groups
side by side (section 6), together with the project's own checks.

The following table gives the time of each stage.

=====================  =========
Stage                  Time
=====================  =========
synthesis              11 min
floorplan and grid     2 min
placement              37 min
clock tree and hold    5 min
global routing         22 min
detailed routing       2 h 5 min
fill                   1 min
final report           18 min
GDS                    2 min
=====================  =========

2. Synthesis and placement
==========================

Synthesis gave 419,980 cells, 204,480 of them without buffers and ties by
the sign-off size check. The core came out at 2,918 x 1,947 µm as in run
r09, and placement gave the same worst setup slack (-4.414 ns) and TNS
(-3,843.118 ns) with ideal clocks as run r09 did on six threads::

    [INFO GPL-1005] Routability final weighted congestion: 1.1896
    [INFO GPL-1014] Final placement area: 4071131.23 (+34.43%)
    Scan chain 0:  1720 registers, u_trellis.u_front.product_qq\[0\]\[0\]$_DFF_P_ to ...
    Scan chain 7:  1719 registers, u_ahb.hrdata\[12\]$_DFFE_PN0P_ to u_surv_ram_0.rdata\[3\]$_DFF_P_

The floorplan and scan check passed on the placement and again on the final
database (``check_floorplan: 0 failed``: 54.6% starting and 64.0% placed
utilization, chains of 1,719 to 1,720 registers, 13,756 of 13,756 scan
registers on a chain, none ending on a synchronizer's first stage).

3. Clock tree
=============

Hold repair after the tree inserted 1,258 buffers (``RSZ-0032``) and met the
0.05 ns margin. With placement parasitics, the tree measured::

    Sinks                    13663
    Insertion delay, max     3.020 ns  u_trellis.step[3]$_DFFE_PN0P_/CLK
    Insertion delay, min     1.975 ns  u_burst_ram_2.u_macro/A_CLK
    SRAM clock pins, max     2.215 ns
    Skew                     1.045 ns
    FAIL  insertion delay 3.020 ns exceeds 2.7 ns

The latest sink hangs on the middle region's tree, behind the fourteen
delay buffers that ``flow/clock_tree.tcl`` puts ahead of it to meet the
trellis tree. Those counts were taken on the run r03 placement and are too
many on this one. The timing after the tree, with propagated clocks and
placement parasitics, was -4.739 ns (TNS -4,637 ns) for setup and -0.146 ns
for hold (``scripts/placed_timing.tcl``).

4. Routing
==========

Global routing ended with no overflow::

    Metal2          455045        304820           66.99%             0 /  0 /  0
    Metal3          843729        591858           70.15%             0 /  0 /  0
    Metal4         1114083        407219           36.55%             0 /  0 /  0
    Metal5         1423029        494127           34.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 17214134 um

The flow's antenna repair there found 303 violations and inserted 408
diodes in three rounds. The second repair with a 30% ratio margin found
nothing more (``GRT-0012 Found 0 antenna violations``).

Detailed routing reached no violation in its fifth iteration (55,562,
16,653, 15,395, 387, 6, 0), in 75 minutes against 2 h 17 min for run r07 on
eight threads. Its check then found 37 antenna violations, and the one
repair round inserted 44 diodes and routed again to no violation (550, 47,
32, 0). Two nets still break the rule::

    Net: net103212   Metal4  Cumulative area ratio:  296.36  Required ratio:  200.00 (VIOLATED)
    Net: net85331    Metal3  Cumulative area ratio:  279.86  Required ratio:  200.00 (VIOLATED)

    Total wire length = 13030502 um.
    Total number of vias = 1725241.
    Design area 3811114 um^2 67% utilization.

5. Own checks on the final database
===================================

The project's own checks read the final database and netlist::

    SCAN TRACE PASS: 8 chains, 13756 registers, lengths 1719 to 1720
    SCAN SHIFT PASS: 8 chains shift intact

    Sinks                    13663
    Insertion delay, max     4.154 ns  u_traceback.ro_wdata[23]$_SDFFCE_PN0P_/CLK
    Insertion delay, min     1.701 ns  u_burst_ram_0.u_macro/A_CLK
    SRAM clock pins, max     2.295 ns
    Skew                     2.453 ns
    FAIL  insertion delay 4.154 ns exceeds 2.7 ns

The routed and extracted tree is 1.1 ns later than its placement estimate,
and its latest sinks are now the traceback's registers behind their unit
gate. The floorplan and scan check passed on the final database as it stood
during the run. The crossing check of the sign-off (section 6) then showed
that chain 7 feeds its lockup latch from ``u_bridge.u_flag_sync.first_stage``,
a rule that the check tested only at chain ends. The check now also tests
the register ahead of the lockup latch, and on the same database it fails::

    FAIL  chain 7 feeds the lockup latch from u_bridge.u_flag_sync.first_stage$_DFF_PN0_, not a synchronizer's first stage
    check_floorplan: 1 failed

``flow/scan_stitch.tcl`` now keeps first stages off the end of the hclk part
of chain 7 as it already did at chain ends. No run has used it yet.

6. Sign-off
===========

The sign-off command ran on the final database, GDS and netlists in seven
groups, each with ``--only`` and a folder of its own, so that one slow check
would not hold up the rest. The following table gives each check's result
in this run. "Passes" means that every item passed apart from the pending
row that still named the check from run r07.

===========  ================================================================
Check        Result
===========  ================================================================
lock         passes
design       passes
bench        14 of 14 runs, 494 cycles a burst
coverage     99.5% of lines, 98.9% of branches
mutants      29 of 30 and 15 of 20, survivors 2, 90, 94, 97, 106, 109
gatesim      passes (20 items, synthesized and final netlists)
size         204,480 cells, buffers and ties aside, against 93,000
equiv        passes
rtl          passes, run again after design.json's hresetn entry was corrected from
             ``"sync": true`` (its registers reset asynchronously); the first attempt
             failed on that item alone
structure    passes
crossings    7 of 8 items; the lockup latch loads ``u_bridge.u_flag_sync.first_stage``
placement    passes
macros       passes
grid         passes
routing      5 of 6 items; the rules item was killed for want of memory (exit -9)
             and was started again alone. When this record was written, that
             run had checked its first tiles and listed 183 Metal spacing
             markers (148 on Metal2, 24 on Metal3, 11 on Metal4) and one
             minimum-width marker, though the router reported none and the
             kit's DRC deck passes. The router had skipped the technology LEF's
             LEF58_ENCLOSURE rules without a cut class (``DRT-0349``); whether
             the markers come from such rules was not checked
antenna      2 nets over the rule (ratios 296.36 and 279.86 against 200)
power        passes, 192.8 mW on the workload (clock tree 74.0 mW)
ir           passes, 0.21% (2.5 mV)
drc          passes: the kit's deck without its extra rules found nothing; the
             density rules were not run and the SRAMs are black boxes
lvs          passes
corners      passes
parasitics   net124590 has no or partial parasitics at all three corners
slack        27 of 36 items, below
electrical   0 of 19 items, below
clocks       14 of 16 items; ``u_trellis.record_ready`` sees 190.31 ps of clock slew at
             the typical corner in both modes, against 150 ps
sdc          passes
constrained  passes
exceptions   passes, with a note that the hold false path at
             ``constraints/wetherby_eq.sdc:204`` covers a path inside hclk; that
             exception now names only the core_clk synchronizers
goals        passes in a run with the bench (``--only bench,goals``)
record       not written: runs/signoff.csv needs a whole run
===========  ================================================================

The slack items that fail, with the tool's lines::

    setup/func/slow_1p08V_125C: -5.5511 ns, u_trellis.prestep_2$_DFF_PN0_/Q to
        u_trellis.u_acs.feedback_i[3][64]$_DFFE_PP_/D; 3639 of 27887 endpoints miss
    hold/func/slow_1p08V_125C: -1.8028 ns, u_trellis.u_acs.scaled_i[2][16]$_DFF_P_/Q to
        u_traceback.ro_wdata[23]$_SDFFCE_PN0P_/SCD; 288 of 27880 endpoints miss
    setup/func/typ_1p20V_25C: -0.20231 ns, same path as the slow corner; 5 endpoints
    setup/func/fast_1p32V_m40C: -0.046704 ns, scan_lockup_latch/Q to
        u_trellis.u_setup.quintuple_i[18]$_DFFE_PP_/SCD; 1 endpoint
    hold at the typical and fast corners and in the shift mode: the same
        traceback endpoints (-1.1045 and -0.6979 ns)

The setup miss is the trellis loop, 0.8 ns worse than its estimate after
the tree. The hold misses all end in the traceback, whose clock branch is
the latest after routing (4.154 ns, section 5). Hold repair after the tree
worked with placement parasitics, with which no sink was later than
3.020 ns. The
fast-corner setup miss is the lockup path of scan chain 7, which the
functional mode times from the hclk latch to the core_clk register.

The electrical misses at the slow corner are 258 pins over the slew limit
(worst ``_808785_/A2``, 6.717 ns against 2.507), 119 over the capacitance
limit (worst ``place137169/X``, 571.7 fF against 300), and 16 buffers of the
trellis clock tree that drive 16 loads against the kit's fanout of 8. At the
fast corner, 18 pins are over the slew limit and 58 over the capacitance
limit, the worst of them SRAM data pins (``A_DIN[46]``, 0.603 ns against
0.38, and ``A_DOUT[37]``, 227.5 fF against 64).

The static IR drop was computed with ideal supplies at all 26 supply pin
shapes of each rail on TopMetal2, so it shows the grid inside the block and
not the drop from real bumps or pads.

7. Not checked
==============

- The groups ran side by side; no single whole ``signoff run`` was made,
  so ``record`` has no runs/signoff.csv, and ``goals`` was judged in a
  separate run with the bench.
- The routing check's rules item was killed for want of memory in the first
  attempt and was run again alone (section 6).
- The views of ``make views`` (abstract and one Liberty per corner) were not
  written.
- No ECO was made: the two antenna nets, the traceback hold misses and the
  electrical misses are left as found.
- The parasitics of net124590 were not traced further than its pins (one
  buf_1 and eight loads, with a wire in the database); LVS passed.
