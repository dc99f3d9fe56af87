.. ============================================================================
.. r21_eco_signoff.rst  Rebuild to the ECO database and its sign-off run
.. ============================================================================

=========================================================
Run r21: Rebuild to the ECO Database and its Sign-off Run
=========================================================

1. Start
========

The machine was replaced again between sessions and the build folder of run
r20 was gone. Run r21 is ``make eco NUM_CORES=14 SIGNOFF_CORES=14`` from an
empty build folder on commit ``2d401e4`` (RTL of the frozen commit
``d641da1``), started at 17:27 of its session: the base flow, the sign-off
command's extraction of the base database, the ECO session, the ECO's
detailed routing and antenna rounds, and the flow's final report and GDS of
the variant ``eco``. Every stage ran on 14 threads.

2. Base database
================

The base flow repeated runs r18 and r20: 316 hold buffers at global route,
detailed-route violations 56,078, 16,280, 15,520, 472, 42, 1, 1, 0, and the
antenna repair route 1,224, 105, 40, 0. Its stages ended at these times of
the session:

==============================  ======
Stage                           Ended
==============================  ======
Synthesis and floorplan         17:32
Placement                       17:57
Clock tree                      18:07
Global route                    18:30
Detailed route with antennas    19:17
Fill, final report, GDS         19:29
==============================  ======

``make check-insertion`` on the base database reads 2.639 ns at
``u_trellis.tr_rd_slot[1]`` (passes the 2.7 ns bar), as in run r18.

DRC and LVS of the base GDS by the sign-off command (``signoff run
signoff/wetherby_eq.toml -D variant=base --only drc,lvs -j 3``, its own
folder, beside the ECO session) both passed, for the first time on any
database of the frozen RTL::

    PASS  lvs          11 of 11 items passed, 2268 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2319 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

The command left the kit's extra rules and the density rules out by its own
setting for a design of this size; they were not run by the project either.

3. ECO
======

The ECO session (``flow/eco.tcl``, 19:50 to 20:06) read the sign-off
extraction of the base database and repeated runs r19 and r20 in every
figure: start -1.708 ns (TNS -776.1 ns), hold -0.020 ns; 22 clock fanout
splits; hold -0.629 ns after the clock edits; 2,177 slew, 49 fanout and 19
capacitance violations found by design repair (1,644 cells resized, 1,048
buffers), -1.126 ns (TNS -572.8 ns) after it; 1,863 endpoints at the start of
setup repair; no endpoint delay cell; 3,532 cells new, resized or moved, 8,120
nets to route again; eight scan chains of 1,859 or 1,860 cells.

Its detailed routing (``flow/eco_route.tcl``, 20:06 to 20:23) met no pin
without an access point and ended with no violation (36,939, 4,563, 4,005,
61, 3, 3, 0). The router's check then found 98 nets over the antenna rule;
the first antenna round put 212 diodes and routed again to no violation
(1,918, 339, 293, 2, 0), one net was still over; the second put one diode
(68, 2, 1, 0), after which no net was over the rule (20:23 to 20:50). The
final report and GDS followed at 21:02. From an empty build folder to the ECO
database's GDS took 3 hours 35 minutes.

4. Insertion delay
==================

``make check-insertion`` on the ECO database fails, as in run r19::

    Sinks                    14782
    Insertion delay, max     2.924 ns  u_reorder_ram_1.rdata[5]$_DFF_P_/CLK
    Insertion delay, min     1.743 ns  u_burst_ram_0.u_macro/A_CLK
    SRAM clock pins, max     1.995 ns
    Skew                     1.181 ns
    FAIL  insertion delay 2.924 ns exceeds 2.7 ns

``make clock-path`` (``scripts/clock_path.tcl``, new; each database with the
flow's own extraction) expands the clock path to that register on both
databases. Up to ``clkbuf_2_2_0_clock_east_trunk_3_net_regs`` the two agree
within 5 ps; the last three stages differ:

================================================  ==========================  ==========================
Stage (slow corner)                               Base (r21 base)             ECO (r21)
================================================  ==========================  ==========================
``clkbuf_2_2_0_...`` output: loads, load          2, 0.135 pF                 5, 0.459 pF
``clkbuf_3_5__f_...`` input: slew, wire delay     0.079 ns, 0.017 ns          0.276 ns, 0.119 ns
``clkbuf_3_5__f_...`` output: loads, load         8, 0.264 pF                 7, 0.452 pF
``clkbuf_leaf_9_...`` input: slew, wire delay     0.163 ns, 0.058 ns          0.683 ns, 0.355 ns
Arrival at ``u_reorder_ram_1.rdata[5]``/CLK       2.287 ns                    2.924 ns
================================================  ==========================  ==========================

The ECO's clock edits gave each sink whose clock slew was over 0.15 ns at the
slow corner a buffer of its own, driven from the net one level up. Three of
them (``eco_clock_sink_21``, ``_23`` and ``_24``, the last two for
``u_trellis.second_word`` and ``u_trellis.record_ready``) hang on the net of
``clkbuf_2_2_0_clock_east_trunk_3_net_regs``, one of them about 630 µm from
its driver, which more than tripled that net's load. The sink that left the leaf net
below (``u_trellis.record_ready``) changed its pins, so the ECO destroyed its
wires and routed it again among the routed signal nets: the new route has four
times as many path segments as the base's (75 against 19, mostly on Metal4
and Metal5) and carries 0.452 pF for seven loads where the base's carried
0.264 pF for eight. The slew at ``clkbuf_leaf_9`` then rose to 0.683 ns and
its wire and cell delays by 0.43 ns. The cause is therefore the sink-buffer
edit itself on a routed tree, through the loads it adds one level up and the
reroute of the nets whose pins it changes, not legalization; the edit was
made for the clock-pin slew of a few sinks (section 4 of run r19) and costs
0.64 ns of insertion at this register. A cure keeps the tree's nets as routed:
a sink buffer driven from the sink's own leaf net, placed beside the sink, or
a larger leaf buffer in place of new loads. It has not been run.

5. Project's own checks on the ECO database
===========================================

============================  =======  ==============================================
Check                         Result   Figure
============================  =======  ==============================================
``make check-floorplan``      pass     0 failed; 14,875 of 14,875 scan registers on a
                                       chain, eight chains of 1,859 to 1,860
``make check-insertion``      FAIL     2.924 ns against 2.7 ns (section 4)
``make scan-shift``           pass     8 chains shift intact, 2,372 shift cycles
``make xprop``                pass     XPROP PASS (RTL, four-state reset check)
============================  =======  ==============================================

6. Sign-off
===========

The whole sign-off run on the ECO database (``signoff run
signoff/wetherby_eq.toml -j 14 --record``, commit ``8fedfe2``, whose only
change from ``2d401e4`` is ``make clock-path``) ran from 21:07 to 22:13 of
the session and ended::

    SIGNOFF FAIL wetherby_eq (not signed off): 24 passed; failed: antenna;
    open: size, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

It wrote its figures to ``runs/signoff.csv``.

============  =========  ==================================================================
Check         Verdict    Figure
============  =========  ==================================================================
lock          pass       2 of 2
design        pass       14 of 14
bench         pass       14 of 14
coverage      pass       3 of 3; 99.7% of lines, 99.3% of branches
mutants       pass       2 of 2; 93.3% of all, 80.0% of control mutants
size          open       201,759 logic cells against 180,000 (pending)
structure     pass       7 of 7
equiv         pass       6 of 6, the routed netlist against the frozen RTL
rtl           pass       7 of 7; 114 of 48,217 compare points rest on 20,000 random cycles
gatesim       pass       20 of 20
crossings     pass       8 of 8
placement     pass       3 of 3
grid          pass       7 of 7
antenna       fail       1 of 2: no net over the rule; the pending row must go (it is
                         removed with this record)
routing       pass       6 of 6; 0 router violations, 12.70 m of wire, 1,674,616 vias
drc           pass       3 of 3 (the kit's extra rules and density not run: the command's
                         own setting for a design of this size)
lvs           pass       11 of 11 (the SRAMs as black boxes)
macros        pass       11 of 11
power         pass       4 of 4; 207.3 mW, 81.4 mW of it in the clock
ir            pass       2 of 2; 2.06 mV (0.17%)
corners       pass       12 of 12
parasitics    pass       3 of 3
slack         open       29 of 36; setup -2.151 ns at the slow corner in the functional
                         mode (1,642 of 30,123 endpoints, 516.5 ns);
                         hold -0.340 (slow), -0.353 (typical), -0.351 ns (fast) in both
                         modes, 18 to 42 endpoints
electrical    open       6 of 19; 19 slew pins (4.207 ns against 2.507), 9 capacitance
                         pins (722.5 fF against 600), 3 fanout pins (20 loads against 8)
clocks        open       14 of 16; clock-pin slew at the typical corner 591.64 ps against
                         150 at 4 pins; insertion 2.191 ns, skew 1.107 ns, port skew
                         0.442 ns (the command's figures)
constrained   pass       19 of 19
sdc           pass       21 of 21
exceptions    pass       3 of 3
goals         pass       1 of 1
============  =========  ==================================================================

Against run r18's base database the ECO took the total setup miss from 777.2
to 516.5 ns and the failing endpoints from 2,006 to 1,642, passed the
antenna check (four nets before), and passed DRC and LVS; it made the worst
setup path, hold, the clock-pin slew and the fanout worse. The sign-off
reports give two causes:

- The worst setup path (-2.151 ns, ``u_detect.g_engine[0]`` lane 0,
  ``iq_high[0]`` to ``product_q[22]``) loses 3.13 ns in ``_440433_``
  (``sg13g2_xnor2_1``) driving 328 fF at 4.185 ns of slew into
  ``wire113672``, a ``sg13g2_buf_4`` that the ECO's design repair put by the
  net's far loads. The two cells stand 336 µm apart, but the guides of the
  incremental global route for that net span 634 µm in x (244.8 to 878.4 µm,
  with both pins near x = 250 µm), and the detailed route followed them. The
  ECO session had timed the net by its placement estimate, so its repair saw
  none of this. The same holds for every net that the ECO edits: its
  timing before routing is an estimate that the congested, routed die need
  not give.
- Hold (-0.351 ns at ``u_trellis.sv_wdata[17]``'s scan input, from
  ``u_traceback.fetch_valid[1]``) comes from the capture clock's path through
  ``clkbuf_2_2_0_clock_east_trunk_3_net_regs`` (425.5 fF at the fast corner)
  and ``clkbuf_3_4__f`` (0.476 ns), the subtree of section 4. The fanout and
  clock-pin slew misses lie under u_out's clock: 21 of the ECO's 25 sink
  buffers hang on u_out's level-0 net and its split nets, which then drive
  20, 13 and 12 loads, against the 8 that the split edit had left. The
  sink-buffer edit thus undid the split edit and caused the insertion,
  hold, fanout and clock-slew misses.

7. ECO with the cures, to its global route (r21g)
=================================================

``flow/eco.tcl`` now leaves the clock sink buffers out unless
``ECO_CLOCK_SLEW`` is set above 0 (section 3), and adds section 9: after the
incremental global route it times the edited nets by the global route's
estimate (the rest by the sign-off extraction), repairs slew, capacitance,
setup and hold on that estimate, legalizes, and routes the changed nets
globally again (``ECO_GRT_ROUNDS``, 1 by default). The trial ran this ECO
session on run r21's base database with its sign-off extraction, 14
threads, as the variant ``eco_grt`` (22:01 to 22:37), and was not routed in
detail. Its session's timing, slow and fast corners together:

=============================================  ========  ========  =========  ==========
Step                                           WNS (ns)  TNS (ns)  Hold (ns)  Electrical
=============================================  ========  ========  =========  ==========
Before (sign-off extraction)                   -1.708    -776.1    -0.020     128
After clock and scan edits (no sink buffers)   -1.708    -774.7    -0.529     119
After design, setup and hold repair            -0.583    -312.3    +0.050     10
After the incremental global route             -0.635    -241.0    -0.325     10
After the round's repairs                      -1.052    -315.5    +0.051     2
After the round's global route                 -0.553    -179.9    -0.353     2
=============================================  ========  ========  =========  ==========

The electrical column counts the violators of the session's own report
against its 1.0 ns transition target. Run r21's ECO, with sink buffers, had
hold +0.050 ns at the same step before its global route, and its routed
database missed hold by 0.351 ns under the loaded subtree. Without them,
the fanout splits alone change the hold picture by -0.509 ns before repair
(against -0.609 ns with the sink buffers in run r21), and the hold repair
closes it on placement estimates.

The global route's estimate shows what the placement estimate hid: hold
misses at SRAM data inputs (``u_reorder_ram_1.u_macro/A_DIN[21]`` -0.325
ns, ``u_burst_ram_2.u_macro/A_DIN[44]`` -0.353 ns after the round) and a
setup miss at -0.635 ns. The round's repairs were timed with the resized and
new cells' nets estimated afresh and the rest on the earlier global route, so
the figures between its repair and its global route are not comparable; after
its global route the round leaves setup 0.08 ns and TNS 61 ns better, the
electrical violators at 2, and hold 0.028 ns worse, at an SRAM data input,
for 3,950 cells changed and 8,793 nets to route (3,507 and 8,088 before the
round). The repair round changes 13% more cells than the session without it;
a hold repair after the round's own global route is the next step the
figures call for. The sign-off command has not judged this ECO.

The trial's database was then routed in detail (``flow/eco_route.tcl``,
22:38 to 22:55): no pin without an access point, violations 37,487, 4,808,
4,305 ... 19, 1, 1, 0. It was not given antenna rounds, fill, GDS or a
sign-off run. ``make routed-timing`` (``scripts/routed_timing.tcl``, new: the
flow's own extraction, OpenRCX with the platform's rules, one extraction for
both corners; it fails on a database without wires, as it did on the base
``3_place.odb``) read the two routed databases, before their antenna rounds,
alike:

=====================================  ==================================  ==================================
Figure (flow's extraction)             Run r21 ECO, ``5_4_eco.odb``        Trial r21g, ``5_4_eco.odb``
=====================================  ==================================  ==================================
Setup WNS, worst corner                -2.224 ns, ``u_detect`` lane        -1.147 ns, ``u_trellis.u_lanes``
                                       product (the detoured net)          ``.third`` (the recursion)
Setup TNS                              -162.3 ns                           -104.0 ns
Hold, worst corner                     -0.398 ns                           -0.693 ns
Worst hold endpoints, slow corner      ``u_trellis.sv_wdata[17]`` SCD      ``u_out.ro0_wdata[20]`` SCD
                                       -0.286 ns                           -0.541 ns
=====================================  ==================================  ==================================

On the same extraction the round took the detoured net out of the worst
paths, so setup is the trellis recursion's again, 1.08 ns better, with a
third less TNS. Hold moved from the east-trunk subtree to scan inputs in
``u_out``, and is 0.30 ns worse. Its cause has not been read; u_out's clock
nets are the ones that the fanout splits edit. The flow's extraction reads
less capacitance than the sign-off command's (which scales it by 1.12 at the
slow corner), so these figures compare the two databases and are not the
sign-off command's.
