.. ============================================================================
.. r13_eco.rst  Scripted ECO on the routed run r10 database
.. ============================================================================

==============================================
Run r13: Timing, Clock and Scan ECO on Run r10
==============================================

1. What was run
===============

``make eco`` (``flow/eco.tcl``, then ``flow/eco_antenna.tcl``) took the
routed and filled database of run r10 (RTL ``19d1947``) and wrote the
variant ``eco``, on which the flow's own final report and GDS stages then
ran. The RTL is unchanged. Every edit answers a miss that the sign-off of
run r10 reported:

=====================================  ==============================================
Sign-off miss of run r10               ECO edit
=====================================  ==============================================
hold -1.803 ns into ``u_traceback``,   the clock gate drive buffers that placement
core_clk insertion 4.154 ns            had left far from their gates go back beside
                                       them
16 clock buffers at fanout 16 (8)      a sibling buffer takes half of the loads
clock slew 190 ps at ``record_ready``  a clock sink over 0.15 ns of slew (slow
                                       corner, base extraction) gets its own buffer
crossings: chain 7's lockup latch fed  the last register of chain 7's hclk part
by a synchronizer's first stage        that is no first stage moves behind them
2 nets over the antenna rule           diodes on the routed wires
258 slew, 119 capacitance misses       ``repair_design`` with 20% margins
=====================================  ==============================================

A bounded setup repair (300 iterations, the worst tenth of the endpoints)
and hold repair followed. The touched nets lost their wires and were routed
again inside one incremental global route; the other nets kept theirs.

2. Diagnosis
============

The hold miss of run r10 was a clock-tree fault, not a data path. The
sign-off's hold report shows the capture clock of ``u_traceback``::

     1  376.6519    2.3708    1.6912    2.7387 ^ u_traceback.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
     1   20.0666    0.1159    0.8350    3.5737 ^ u_traceback_u_clock_gate_u_cell_drive/X (sg13g2_buf_16)

The clock gate (``sg13g2_slgcp_1``) drove 377 fF: its drive buffer, which
``flow/clock_tree.tcl`` places beside the gate, stood 359 µm away on the
routed database (``u_detect``'s stood 531 µm away). 2.5 ns of the gate's
branch went on that one wire, and the traceback registers were clocked
2.4 ns after the registers that feed them.

The ECO script of commit ``6df8242`` made the database (its output, then
named ``6_1_fill.odb``, is what ``5_4_eco.odb`` now is), and the antenna
stage of commit ``110fd67`` filled it again with no round (section 5).

The first two attempts at the ECO failed, and the script changed with each:

* The first read the base extraction and repaired on it after the edits. A
  net keeps its extracted parasitics after its pins change: moving the drive
  buffer left the hold miss at -1.797 ns, and hold repair then inserted 450
  buffers for a miss the edit had removed. A probe on the base database
  showed it: with the buffer moved, the hold slack of ``u_traceback.busy``
  stayed at 0.201 ns until ``estimate_parasitics`` ran, and was 1.274 ns
  after. The script now writes the edited nets to a file,
  ``estimate_parasitics -placement`` replaces every parasitic, and the base
  extraction is read again without the edited nets
  (``flow/spef_drop_nets.py``). The first run also named the edited nets
  only of the fanout splits, not of the moved drive buffers.
* The second took every net from a global route of its own. ``repair_design``
  then stopped with ``EST-0104 inconsistent parasitics state``: on a routed
  database the resizer expects the routed parasitics.

3. ECO figures
==============

The following table gives the figures that the ECO session printed, on the
base extraction with the edited and repaired nets estimated from placement,
at the worse of the flow's slow and fast corners.

==============================  ========  ============  =========  =============
Step                            WNS (ns)  TNS (ns)      Hold (ns)  Slew, cap and
                                                                   fanout misses
==============================  ========  ============  =========  =============
before                          -4.817    -4,401.7      -1.571     316
after clock and scan edits      -5.173    -4,801.0      -0.453     299
after ``repair_design``         -4.157    -5,437.4      -0.639     108
after setup repair              -2.481    -3,685.5      -0.639     108
after hold repair               -2.481    -3,685.8      0.050      108
==============================  ========  ============  =========  =============

``repair_design`` inserted 124 buffers and resized 40 cells; the setup
repair removed 8 buffers, inserted 86, resized 369 cells and swapped pins
on 169, and stopped at its iteration limit on the trellis loop
(``RSZ-0062``); hold repair inserted 168 buffers. In all 1,373 cells were
new, resized or moved, and 2,792 nets were routed again. The worst setup
after the edits grew by 0.36 ns because the traceback registers are now
clocked 2 ns earlier. Of the 108 misses left in the session's report, 49
are SRAM data and address inputs (slew limit 0.595 ns) and the rest long
wires whose placement estimate is short, so that ``repair_design`` saw no
miss on them (``_808781_`` drives a 333 µm net that the base extraction
gives 401 fF).

4. Routing
==========

Detailed routing of the touched nets converged in four iterations and 39
minutes on eight threads (7,582, 1,556, 1,429, 16 and 0 violations), after
20 minutes of pin access::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 13085525 um.
    Total number of vias = 1731214.
    [INFO ANT-0002] Found 36 net violations.

The rerouted nets broke the antenna rule on 36 nets, against 2 before, so
an antenna stage of its own (``flow/eco_antenna.tcl``) repeats diode
insertion and routing until no net is over the rule or for two rounds.

5. Antenna stage
================

The first round of ``flow/eco_antenna.tcl`` (``repair_antennas`` on the
36 nets, then detailed routing) was at its second routing iteration after
35 minutes, with 822 violations after the first, when it was stopped so
that the whole sign-off run could finish in the session. Run r13's final
database is therefore the ECO's route filled again with no antenna round
(``make eco ECO_ANTENNA_ROUNDS=0``); the default stays at two rounds.

6. Own checks on the final database
===================================

All three were run on the final database of the variant ``eco``::

    check_floorplan: 0 failed
    pass  chain 7 feeds the lockup latch from u_bridge.u_flag_sync.second_stage$_DFF_PN0_, not a synchronizer's first stage
    pass  utilization with buffers 67.4%, at most 70%

    SCAN SHIFT PASS: 8 chains shift intact     (13,756 registers, lengths 1,719 to 1,720)

    Insertion delay, max     2.636 ns  u_regs.long_count[24]$_DFFE_PN0P_/CLK
    Insertion delay, min     1.626 ns  u_detect.g_engine[0].u_engine.reference_delay_i[0][31]$_DFF_P_/CLK
    Skew                     1.010 ns
    pass  insertion delay 2.636 ns within 2.7 ns

The insertion delay was 4.154 ns (skew 2.453 ns) on run r10's tree.

7. Sign-off
===========

A whole run on run r10's database (``-j 6 --record``) was started first;
it was stopped after 71 minutes, at the end of its timing checks, to free
memory for the ECO's detailed routing (one of its processes had already
been killed for want of memory). It had reproduced run r10's group figures.

The whole run on run r13's database (``signoff run
signoff/wetherby_eq.toml -j 10 --record``) gave, against run r10:

=====================  ==========================================  ==========================================
Check                  run r10                                     run r13
=====================  ==========================================  ==========================================
slack, setup (slow)    -5.551 ns, 3,639 endpoints                  -3.020 ns, 3,456 endpoints (TNS -4,604 ns)
slack, hold (slow)     -1.803 ns, 288 endpoints (traceback)        -0.163 ns, 1 endpoint (lockup path)
slack, typical         setup -0.202 ns                             setup -0.233 ns, lockup path only
electrical (slow)      258 slew, 119 capacitance, 16 fanout        131 slew, 47 capacitance
clocks                 one clock pin at 190 ps (150)               every item passes
crossings              lockup latch on a first stage               every crossing item passes
antenna                2 nets                                      36 nets (worst ratio 446)
insertion (own check)  4.154 ns                                    2.636 ns
=====================  ==========================================  ==========================================

The run's verdict line and recorded figures::

    SIGNOFF FAIL wetherby_eq (not signed off): 21 passed; failed: crossings, routing, clocks, record;
        open: size, antenna, parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, faults
    figures: bench_burst_cycles=494 synth_cells=4.1997e+05 ... wire_length_um=1.3086e+07
        power_mw=193.62 period_ns=7.8125 setup_slack_ns=-3.0195 hold_slack_ns=-0.21259

The four failed checks failed only on pending rows that the run itself made
stale: each reported ``nothing fails under the pending row ...: remove the
row``. Crossings, routing and clocks passed every item (the routing rules
item found no marker besides those at its tiles' edges, so run r10's 183
were such markers), and record wrote ``runs/signoff.csv`` (14 figures, the
first record). The four rows are removed from ``signoff/pending``. Run alone
afterwards with the row removed (``--only crossings``), crossings gave
``PASS  crossings    8 of 8 items passed, 301 s``; routing, clocks and
record have not been run again without their rows. The routing check notes that the
router's checker skips some LEF58_ENCLOSURE rules and holds nets with a
non-default rule to the LEF's spacing.

IR drop passed (0.21% on VDD) with every TopMetal2 supply pin shape an ideal
source. The flow's own analysis in the final report gives 11.87% on VDD with
its default supply points; the real pad or bump positions are not known to
the project, so neither figure is a measured drop.

8. Open after this run
======================

* The trellis loop misses setup by 3.020 ns at the slow corner; at the
  typical corner only the lockup path misses.
* The lockup latch's path into the core_clk domain is timed in the
  functional mode, where ``scan_en`` is held low and the path carries no
  data; the constraints give it its exception only where ``scan_en`` is
  free. It misses hold by up to 0.213 ns and setup by up to 0.233 ns.
* 36 antenna nets: the antenna stage must run its rounds.
* 131 slew and 47 capacitance misses on long wires that the placement
  estimate makes short; the ECO's ``repair_design`` needs a wire length
  bound to see them. 14 SRAM data inputs miss the fast corner's slew limit.
* net124590's partial parasitics, unchanged since run r10.
