.. ============================================================================
.. r25_round_128.rst  ECO stages again (r24) and the 128 MHz round (r25)
.. ============================================================================

=======================================================
Runs r24 and r25: the ECO again, and a 128 MHz Round
=======================================================

1. Start
========

The build folder of run r22 was still on the machine: the base database of
run r21, its sign-off extraction, and run r22's routed ECO database with the
sign-off command's extraction of it. Run r24 reruns the ECO stages with the
cure for a net left without guides (``make eco-stages NUM_CORES=14
SIGNOFF_CORES=14``, variant ``eco``), and run r25 adds a timing ECO round on
its routed database at 7.8125 ns (``make eco-128``, variant ``eco128``),
which is now the 128 MHz revision of record.

The first start of run r24 stopped in the ECO session (``wrong # args`` at
a line of ``flow/eco.tcl`` that had been edited while the session ran:
OpenROAD reads a script as it runs it, not whole at its start). Every later
stage of this record ran from a separate checkout of its commit.

2. Run r24: the ECO stages with the open-net cure
=================================================

Commit ``711334c`` (``flow/eco.tcl`` with the guide cure and the detour
report moved into ``flow/routed_nets.tcl``, unchanged in effect), 05:30 to
06:45 of the session, 75 minutes beside the trials of section 4.

The session repeated run r22's figures to the last digit: after setup repair
-0.528 ns (TNS -243.8 ns), after hold repair +0.050 ns, after the
incremental global route -0.635 ns, TNS -183.2 ns and hold -0.325 ns on the
global route's estimate of the 8,045 edited nets (3,470 cells new, resized
or moved). It found ``net114619`` without guides, as runs r22 and r23 did,
moved its pins to ``net114619_eco``, and the extra incremental route gave
that net guides. The detour report lists 214 nets, one a clock net.

Detailed routing: 34,488, 4,798, 4,059, 55, 1, 1 and 0 violations, no pin
without an access point. Antenna rounds: 112 nets over the rule, 239
diodes; then 3 nets, 4 diodes; then none over.

============================  =======  ==============================================
Check                         Result   Figure
============================  =======  ==============================================
``make check-routed-nets``    pass     260,325 nets with wires, none without
``make check-insertion``      pass     2.642 ns against 2.7 ns; skew 0.901 ns
``make routed-timing``        -        setup -2.045 ns, TNS -79.6 ns; hold -0.026 ns
sign-off ``parasitics``       pass     3 of 3 corners, every loaded net extracted
(``--only``, 1,450 s)
============================  =======  ==============================================

With the sign-off command's extraction read into the round's session (slow
and fast corners), run r24's database has setup -2.636 ns (TNS -375.6 ns),
hold -0.019 ns and 29 electrical violators (a count that takes the antenna
diodes for fanout loads). The worst setup path is run r22's: ``_410376_``
(``xnor2_1``) drives the detoured net ``_281058_`` to ``wire113686`` with a
slew of 4.85 ns at the slow corner.

3. The round
============

``eco/round.tcl`` (formerly the 133.3 MHz round alone) now runs at the
period that the Makefile gives: ``make eco-128`` on the ECO's routed
database at 7.8125 ns, ``make eco-133`` on the 128 MHz revision at 7.5 ns.
Each reads the sign-off command's extraction of its start database, and:

1. splits each clock leaf net whose registers see more than 0.16 ns of
   clock slew at the slow corner over two ``sg13g2_buf_8``, one at the
   centre of each half of its sinks (the 128 MHz round alone; the
   133.3 MHz round keeps the clock tree);
2. puts a ``sg13g2_buf_8`` beside each driver of a pin over the slew,
   capacitance or fanout limit on the extracted wires, taking all its loads;
3. repairs slew and capacitance, then setup (no buffer removal, 10% of the
   violating endpoints), then hold with a margin of 0.08 ns;
4. legalizes the new and resized cells with every unchanged cell locked,
   checks the budget (3% of the cells changed, 2% moved), and routes again
   the nets of every changed cell in an incremental global route, with the
   guide cure and the detour report of the ECO;
5. routes those nets in detail (``eco/round_route.tcl``), stops on a net
   with pins to join and no wire, and runs the ECO's antenna rounds, the
   final report and GDS.

The clock split answers the clock-pin slew miss of runs r18 to r22. The
flow's extraction of run r24's database gives the 20 register clock pins
over the limit as the sinks of five leaf nets of u_out's gated clock
(``clknet_5_2``, ``5_6``, ``5_7``, ``5_8`` and ``5_24`` of
``u_out_u_clock_gate_u_cell_region_0_trunk_3``), each driven by a
``sg13g2_buf_16`` with six loads spread over boxes of 97 x 219 µm to
306 x 171 µm beside the reorder SRAMs: the wire, not the driver, makes the
slew (0.20 to 0.36 ns at the slow corner).

4. Trials on run r22's database
===============================

Before run r25, the round ran on run r22's routed ECO database with its
sign-off extraction, in scratch variants (commit ``711334c``, four threads,
beside run r24):

=====================  ===========  ==========  ========  =========  ===================
Trial                  Step         Setup, ns   TNS, ns   Hold, ns   Cells
=====================  ===========  ==========  ========  =========  ===================
without clock split    start        -2.630      -374.1    +0.008     -
(``eco128_try``)       drive bufs   -0.879      -364.9    -0.049     16 buffers
                       setup rep.   -0.801      -265.7    +0.008
                       hold rep.    -0.801      -265.7    +0.080     128 added,
                                                                     176 resized
                       routed [#]_  -0.530      -44.7     +0.054     0 violations
with clock split       hold rep.    -0.801      -265.7    +0.080     156 added,
(``eco128_clk``)                                                     176 resized,
                                                                     136 moved
=====================  ===========  ==========  ========  =========  ===================

.. [#] ``make routed-timing`` on the trial's detailed routing (the flow's
   own extraction, worst over the slow and fast corners).

The trial's detailed routing of its 660 nets ended with no violation and
no pin without an access point (16 minutes on six threads). The clock split
changed no setup figure. Its 136 moved cells are unchanged cells that the
legalization moved to seat the 16 clock buffers. Neither trial database has
a sign-off run: run r22's database keeps its open net.

5. Run r25: the 128 MHz round on run r24's database
===================================================

Commit ``f795a88``, 07:11 of the session (``make eco-128 NUM_CORES=14
SIGNOFF_CORES=14`` from a separate checkout, the extraction of section 2
already made):

=======================================  =========  ==========  =========  ==========
Step                                     Setup, ns  TNS, ns     Hold, ns   Electrical
=======================================  =========  ==========  =========  ==========
Start (sign-off extraction)              -2.636     -375.6      -0.019     29
After 16 clock and 17 drive buffers      -0.939     -366.3      -0.048     18
After design repair                      -0.939     -377.7      -0.044     0
After setup repair                       -0.807     -278.0      -0.044     0
After hold repair                        -0.807     -278.0      +0.081     0
=======================================  =========  ==========  =========  ==========

The clock split took eight leaf nets (0.166 to 0.364 ns at a register):
the five of u_out and three of the east trunk's register tree
(``clknet_3_4``, ``3_5`` and ``3_7`` of ``clock_east_trunk_3_net_regs``).
Of 262,268 cells at the start, 155 were added, 151 resized, none removed
and 139 moved (0.12% changed, 0.05% moved); 880 nets were routed again, and
the detour report lists five signal nets 230 to 370 µm over their pins'
box, no clock net. The worst setup path after the round is in the
trellis recursion (``u_trellis.u_lanes.third[3][117]``).

Detailed routing of the 880 nets (445 cells new, resized or moved): 3,304,
585, 557, 1 and 0 violations, no pin without an access point, 07:20 to
07:33. The antenna round found 6 nets over the rule and put 15 diodes,
after which none was over (07:45). The flow's final stage then stopped:
it copies ``5_route.sdc``, which a round's variant did not have. The
round's constraints now stand as that file (commit ``3125546``), and the
final report and GDS were run by hand on the same database.

6. Own checks
=============

On run r25's database (``eco128``):

============================  =======  ==============================================
Check                         Result   Figure
============================  =======  ==============================================
``make check-routed-nets``    pass     260,480 nets with wires, none without
``make check-insertion``      pass     2.643 ns against 2.7 ns; skew 0.900 ns
``make check-floorplan``      pass     0 failed
``make scan-shift``           pass     8 chains shift intact
============================  =======  ==============================================

7. Sign-off
===========

The whole sign-off run on run r25's database (``signoff run
signoff/wetherby_eq.toml -j 14 --record``, commit ``3125546`` for the
configuration, 08:01 to 09:05 of the session, 63.8 minutes) ended::

    SIGNOFF OPEN wetherby_eq (not signed off): 25 passed; open: size,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

Every check that failed is on the pending list. It wrote its figures to
``runs/signoff.csv``. Against run r22's run:

============  =========  =======================================================  ========================
Check         Verdict    Figure (run r25)                                         Run r22
============  =========  =======================================================  ========================
routing       pass       6 of 6; 0 of 260,488 signal nets open, 0 violations      fail (``net114619``)
lvs           pass       11 of 11                                                 fail (``net114619``)
parasitics    pass       3 of 3                                                   fail (``net114619``)
drc           pass       3 of 3                                                   pass
antenna       pass       1 of 1                                                   pass
slack         open       35 of 36: setup -0.860 ns at the slow corner in the      setup -2.630 ns (1,506
                         functional mode (1,425 of 30,123 endpoints, 304.8 ns     endpoints, 374.3 ns);
                         in all); shift mode met; hold met in both modes at       hold +0.008 ns
                         every corner (worst +0.075 ns, fast)
electrical    open       16 of 19: capacitance 1 pin at the slow corner           9 slew, 2 capacitance
                         (``u_surv_ram_1.u_macro/A_DOUT[3]`` 64.95 fF against
                         64), no slew or fanout miss; port buffers:
                         ``scan_out[2]`` to ``[4]`` meet logic with no buffer
clocks        open       14 of 16: clock-pin slew at the typical corner           302.55 ps at 20 pins
                         180.03 ps at 1 pin (``u_trellis.cycle_1``)
size          open       201,760 cells against 180,000                            open
ir            pass       2.04 mV on VSS, 1.76 mV on VDD                           pass
power         pass       206.5 mW                                                 206.4 mW
============  =========  =======================================================  ========================

The port skew of core_clk at the port registers is 0.448 ns at the slow
corner (at most 0.5), with the latest at ``u_intake.wr_en[2]`` (2.621 ns)
and a mean of 2.172 ns; 1.415 ns and 0.984 ns are the means at the typical
and fast corners.

8. Causes read from the reports
===============================

Setup. The worst path (-0.860 ns) runs from
``u_trellis.u_lanes.g_state[3].domain_steer[2]`` to
``u_trellis.u_lanes.third[3][117]``: 7.97 ns of data path, of which a chain
of ten ``sg13g2_buf_1`` and one ``sg13g2_buf_2`` in series
(``rebuffer114635`` down to ``rebuffer114625``, one load each) takes
1.24 ns. The chain is the ECO's (run r24's setup repair made it: the ECO
removes the base flow's chains before its repairs, not its own after
them). ``rebuffer114625`` is the cell whose net was left without guides in
runs r22 to r24. A trial of the round that removes such chains is in the
record of run r27.

Port buffers. ``scan_out[2]``, ``scan_out[3]`` and ``scan_out[4]`` sit on
the Q nets of their chains' last registers, which feed logic too
(``scan_out[3]``: four gates), with no buffer to the port. The base
database has the same nets. The round now gives such a port a buffer of its
own (commit ``daba310``), which the 133.3 MHz round of run r26 applied; the
128 MHz revision of record keeps the miss.

Clock slew. The split took u_out's 20 pins under the limit. The one pin
left, ``u_trellis.cycle_1``, is a sink of ``clknet_3_7`` of the east
trunk's register tree (eight sinks over 848 x 291 µm), which the split
halved; each half still spans about 420 µm.

Capacitance. ``u_surv_ram_1.u_macro/A_DOUT[3]`` drives 64.95 fF at the
slow corner against the SRAM's own limit of 64 fF; the round's session,
with the same extraction, did not list it.

9. Run r27: removing the chains in the round
============================================

Two scratch tries of the 128 MHz round on run r24's database (variant
``eco128_chain``, ``WEQ_ROUND_CHAINS=1``, four threads, beside run r26's
sign-off run) removed the rebuffer chains of three or more cells inside the
round's first incremental global route, before its drive buffers: 37 cells
on run r24's database. Both stopped in ``remove_buffers`` with GRT-0703 (no
segment found in the routing that connects to the pin position): the first
on the sign-off extraction alone, the second after the placement estimate
that ``flow/eco.tcl`` has before its own removal, which runs in the ECO's
session without this stop. The option stays in ``eco/round.tcl`` and the
Makefile (``ROUND_CHAINS``, 0 by default) and is not usable yet. The cause
of the difference between the ECO's session and the round's was not found.

10. Not done
============

- No sign-off of the trial databases (section 4).
- The port buffers have not run on the 128 MHz revision of record, and no
  chain removal has run after the ECO's setup repair.
