.. ============================================================================
.. r22_eco_signoff.rst  ECO with its cures, and its sign-off run
.. ============================================================================

===============================================
Run r22: the ECO with its Cures, and Sign-off
===============================================

1. Start
========

The build folder of run r21 was still on the machine, with the base
database, the sign-off extraction of that database, run r21's ECO database
and run r21g's routed ECO database. Run r22 reruns only the ECO stages
(``make eco-stages NUM_CORES=14 SIGNOFF_CORES=14``) on run r21's base
database. Before it, run r21g was finished (its antenna rounds, final report
and GDS, 12 threads) and two of its open questions were read on its routed
database with the flow's own extraction (``make routed-timing``'s SPEF).

2. What run r21g's routed database showed
=========================================

Hold at u_out's scan inputs (-0.693 ns at ``u_out.ro0_wdata[20]``, fast
corner). The capture clock passes ``eco_clock_split_12``, one of the ECO's
fanout-split buffers, whose output net carried 0.787 pF and gave 0.718 ns of
wire delay to ``clkbuf_5_12__f_u_out_...``; in run r21 the same net carried
0.236 pF. Its loads lie within x 2,712 to 2,868 µm, but in run r21g its
global-route guides and its detailed wire reach west to x 1,735 and 1,742 µm
(run r21's wire: 2,723 to 2,869 µm). Run r21g's repair round had destroyed
and routed again every net edited since the start of the session (8,793), so
this clock net went through the incremental global route twice, the second
time with less room.

A detour report of the post-round database (the new ``eco_detour_report``:
guides' box against the pins' box, for each net routed again) listed 175
nets, two of them clock nets: ``eco_clock_split_12_net`` (pins 573 µm,
guides 1,656 µm) and ``clknet_0_u_out_u_clock_gate_u_cell_region_0_trunk_3_net``
(573 µm, 1,433 µm), and among the signal nets ``u_trellis.u_lanes.current``
nets of the recursion at 250 to 330 µm over their pins' box.

Setup in the recursion (-1.147 ns at ``u_trellis.u_lanes.third[3][106]``,
slow corner, from ``g_state[3].domain_steer[2]``). Of its 7.9 ns of data
path, a chain of six ``sg13g2_buf_1`` cells in series (``rebuffer111433`` to
``rebuffer111456`` of the base flow and ``rebuffer115286`` of the ECO), each
with one load a few µm away, takes 0.58 ns; ``_738217_`` (``nand3_1``)
drives 257 µm of wire (62 fF) in 0.744 ns and the ``xnor2_1`` after it takes
0.684 ns. None of this path's nets is detoured. The base database holds 15
such chains of three or more rebuffer cells (128 cells, up to 18 long), run
r21g's ECO database 26 (148 cells).

3. Changes to the ECO
=====================

``flow/eco.tcl``:

- Chains of three or more rebuffer cells in series are removed ahead of the
  first repairs, inside the incremental global route, and the nets on both
  sides are routed again (section 6).
- The ECO's incremental global route holds back less capacity (Metal2 0.45,
  Metal3 0.3, Metal4 and Metal5 0.1, against the flow's 0.65, 0.5, 0.15
  and 0.15).
- After each incremental global route, the detour report lists the routed
  nets whose guides reach beyond their pins' box (200 µm, 60 µm for clock
  nets).
- A repair round (section 9) routes again only the nets that it changes,
  holds every other cell, and routes the electrical repair's buffers before
  its timing repair. The rounds are off by default (below).

Three tries of the session stopped in the repair round before the session
that ran to the end:

========  ==========================================  ===================================================
Try       Round                                       Stop
========  ==========================================  ===================================================
1         chains removed at the round's start         ``remove_buffers`` outside the incremental route:
                                                      GRT-0013 (a net not in the router's structures)
2         both repairs on one estimate, round's       signal 11 in the setup repair, just after a missing
          nets alone routed again                     route to a new buffer's pin (EST-0026,
                                                      ``wire113709/X``, seen in run r21g too)
3         electrical repair routed before the         GRT-0013 on the setup repair's first buffer
          timing repair                               removal
========  ==========================================  ===================================================

The global router's structures hold only the nets of the incremental
routes once the routed database has been read, so a buffer removal on any
other net stops it; run r21g's round had routed every edited net again and
did not meet this. The rounds are therefore off by default since run r22
(``ECO_GRT_ROUNDS ?= 0``); ``repair_timing -skip_buffer_removal`` in the
round would avoid the removals and was not tried.

4. ECO session, routing and GDS
===============================

The session that ran to the end (commit ``83fa4f3``, ``make eco-stages
NUM_CORES=14 SIGNOFF_CORES=14``, 01:42 of the session) read the sign-off
extraction of the base database as run r21 did and gave, with slack at the
worst corner:

=======================================  =========  ==========  =========  ==========
Step                                     Setup, ns  TNS, ns     Hold, ns   Electrical
=======================================  =========  ==========  =========  ==========
Start                                    -1.708     -776.1      -0.020     128
After the clock and scan edits           -1.708     -774.7      -0.529     119
After the rebuffer chains (128 cells)    -1.708     -757.7      -0.529     5,195 [#]_
After design repair                      -1.126     -554.0      -0.529     13
After setup repair                       -0.528     -243.8      -0.529     13
After hold repair (126 buffers)          -0.528     -243.8      +0.050     10
After the incremental global route       -0.635     -183.2      -0.325     10
=======================================  =========  ==========  =========  ==========

.. [#] Counted against the ECO's own transition target of 1.0 ns, set just
   before; the rows above it count against the kit's limits.

Run r21's session reached -0.583 ns (TNS -312.3 ns) after its setup repair;
the same 22 clock fanout splits and no sink buffer. Design repair found 2,176
slew, 49 fanout and 19 capacitance violations (1,643 cells resized, 1,048
buffers); setup repair started from 1,848 endpoints; 3,470 cells were new,
resized or moved and 8,045 nets were routed again. The detour report after
the incremental global route lists 214 nets, one of them a clock net
(``clknet_0_u_out_u_clock_gate_u_cell_region_0_trunk_3_net``, pins 573 µm,
guides 994 µm, against 1,433 µm in run r21g). The eight scan chains traced
to 1,859 or 1,860 cells.

Detailed routing met no pin without an access point (34,173, 4,867, 4,158,
17, 1, 1, 0 violations). The router then found 115 nets over the antenna
rule; the first antenna round put 243 diodes (2,457, 353, 308, 1, 0), five
nets were still over, the second put seven (120, 13, 2, 0), after which no
net was over. The final report and GDS followed at 02:46: the ECO stages
took 63.6 minutes.

5. Own checks and the flow's extraction
=======================================

============================  =======  ==============================================
Check                         Result   Figure
============================  =======  ==============================================
``make check-floorplan``      pass     0 failed; 14,875 of 14,875 scan registers on a
                                       chain, eight chains of 1,859 to 1,860
``make check-insertion``      pass     2.641 ns at ``u_trellis.tr_rd_slot[1]``
                                       against 2.7 ns (run r21: 2.924 ns); skew
                                       0.900 ns
``make scan-shift``           pass     8 chains shift intact, 2,372 shift cycles
``make routed-timing``        -        setup -2.040 ns, TNS -78.6 ns; hold +0.001 ns
============================  =======  ==============================================

On the flow's own extraction (``make routed-timing``, worst over the slow
and fast corners) run r22 has the smallest total setup miss and the only
met hold of the three routed ECO databases:

==========  =========  ========  =========  ===========================================
Run         Setup, ns  TNS, ns   Hold, ns   Worst setup endpoint
==========  =========  ========  =========  ===========================================
r21         -2.224     -162.3    -0.398     ``u_detect`` lane product
r21g        -1.147     -104.0    -0.693     ``u_trellis.u_lanes.third[3][106]``
r22         -2.040     -78.6     +0.001     ``u_detect.g_engine[0]`` lane 0
                                            ``product_q[22]``
==========  =========  ========  =========  ===========================================

The worst path is run r21's again. Its net ``_367863_`` is no longer
detoured (wire box 167 x 335 µm, the pins' box), but ``_440433_``
(``xnor2_1``) still drives all 342 µm of it, since design repair put its
buffer ``wire113672`` at the far end, beside the loads; run r21g's repair
round had mended this path and run r22 has no round.

The same report lists 17 pins over the fanout of 8 (run r21: 3). Each is a
net that the antenna rounds gave diodes: ``wire114454`` drives 6 cells and
14 ``sg13g2_antennanp`` diodes, ``load_slew114318`` 7 cells and 8 diodes,
``place105269`` 3 cells and 9 diodes. The session's last report had none
over the fanout limit; the diodes count as loads.

6. Sign-off
===========

The whole sign-off run on run r22's ECO database (``signoff run
signoff/wetherby_eq.toml -j 14 --record``, commit ``83fa4f3``, 02:47 to
03:48 of the session) ended::

    SIGNOFF FAIL wetherby_eq (not signed off): 22 passed; failed: routing,
    lvs, parasitics; open: size, slack, clocks, electrical; not applicable:
    frozen, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``. Lock, design, bench,
coverage, mutants, structure, equiv, rtl, gatesim, crossings, placement,
grid, macros, power, ir, corners, constrained, sdc, exceptions and goals
passed, as in run r21. The others, against run r21's run:

============  =========  =======================================================  ========================
Check         Verdict    Figure (run r22)                                         Run r21
============  =========  =======================================================  ========================
antenna       pass       1 of 1; no net over the rule                             fail on its pending row
drc           pass       3 of 3 (extra rules and density not run by the           pass
                         command's own setting for this size)
lvs           fail       10 of 11: one open, ``net114619`` in 2 pieces            pass
routing       fail       5 of 6: ``net114619`` open (``rebuffer114625/X`` does    pass
                         not reach ``_739184_/A``)
parasitics    fail       0 of 3: ``net114619`` has no parasitics                  pass
size          open       201,760 cells against 180,000 (pending)                  open
slack         open       35 of 36: setup -2.630 ns at the slow corner (1,506      29 of 36; setup -2.151,
                         endpoints, 374.3 ns); hold met in both modes at every    1,642, 516.5 ns; hold
                         corner (worst +0.008 ns)                                 -0.353 ns
electrical    open       6 of 19: slew 9 pins at the slow corner (worst           19 slew, 9 cap, 3 fanout
                         ``wire113686/A`` 4.891 ns), capacitance 2 (worst
                         ``_410376_/Y`` 381.5 fF against 300), no fanout miss
clocks        open       14 of 16: clock-pin slew at the typical corner           591.64 ps at 4 pins
                         302.55 ps at 20 pins, all under u_out (base r18:
                         313.91 ps at 20 pins)
============  =========  =======================================================  ========================

The cures of section 3 and of run r21 (no sink buffers) met hold, the
insertion delay, the fanout limit and the antenna rule, and cut the total
setup miss by 28%. The sign-off command counts no antenna diode as a
fanout load; the flow's own report does (section 5). Power is 206.4 mW
(run r21: 207.3 mW).

7. Open causes, read from the reports
=====================================

The open net. ``net114619`` joins ``rebuffer114625`` (new in the setup
repair) to ``_739184_/A``, 27 µm apart. It had no global-route guides
after the ECO's incremental global route, and the detailed router, which
routes only what has guides, left it without wires and reported no
violation. Of the 8,045 nets that the ECO routed again, it is the only one
without guides (a check of the session's database with the new
``weq_unrouted_nets``). ``_739184_`` lies beside the rebuffer chain that the
ECO removed from the recursion's worst path. The project now has
``make check-routed-nets`` (``scripts/check_routed_nets.tcl``), which fails on
run r22's ECO database::

    FAIL  net114619 has no wire: _739184_/A, rebuffer114625/X
    check_routed_nets: 260324 nets with wires, 1 nets with pins to join and no wire

and passes on run r21g's (260,692 nets with wires, none without). The ECO
now checks every net that it routed again for guides and stops if one stays
without, and its routing and antenna stages stop on a net with pins to join
and no wire. In run r23's first try (commit ``581383e``) the check found
``net114619`` again and one more incremental route after connecting its pins
again did not route it, so the session stopped. A scratch session on run
r22's session database then showed that the global router routes a new net
with the same pins (6 guides) but not the old one after a reconnect (no
guides); the ECO now moves the pins of such a net to a new net
(``net114619_eco``) before its extra incremental route (commit ``39a6df3``).

The worst setup path. ``_410376_`` (``xnor2_1``) in lane 0 of
``u_detect.g_engine[0]`` drives its repair buffer ``wire113686`` over net
``_281058_``: 381.5 fF, 4.87 ns of slew and 3.59 ns of delay at the slow
corner. The pins' box is 357 µm; the detour report of the session lists the
net with guides over 1,080 µm, and its wire spans x 100.8 to 739.7 µm. It is
run r21's cause again (a net that the incremental global route detours after
the repairs timed it by its placement estimate), which the repair round of
run r21g had mended and which run r22, without the round, keeps. The lower
capacity adjustments did not prevent it.

8. Not done
===========

- No repair round with ``-skip_buffer_removal`` has run.
- Run r23 (the ECO with the unrouted-net cure, variant ``eco_r23``, commit
  ``39a6df3``, 04:15 of the session) moved the pins of ``net114619`` to
  ``net114619_eco``, which the extra incremental route gave guides; its
  detailed routing ended with no violation (34,488, 4,798, 4,059, 55, 1, 1,
  0) and ``make check-routed-nets`` on it passes (260,325 nets with wires,
  none without). It was stopped in its antenna rounds to land the session,
  without fill, GDS or sign-off.
- No 133.3 MHz round, no hand-off view.
