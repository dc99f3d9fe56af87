.. ============================================================================
.. r28_rebuild_round.rst  Rebuild from an empty build folder, late chain
..                        removal, and the 128 MHz round with its new cures
.. ============================================================================

==========================================================================
Run r28: Rebuild, Late Chain Removal and the 128 MHz Round with New Cures
==========================================================================

1. Start
========

The build folder of runs r24 to r27 was lost with the machine that ran
them, so no database of record was left. Run r28 is ``make final``, then the
sign-off command's extraction of the base database, then ``make eco-128``,
all with ``NUM_CORES=14 SIGNOFF_CORES=14``, from an empty build folder and
from a separate checkout. The base flow ran on commit ``388318e`` and
everything from the ECO stages on ran on commit ``93d1ed2``. Both have the
RTL of the frozen commit ``d641da1``. The run started at 19:38 of its
session on a machine with 15 cores and 47 GB.

Commit ``93d1ed2`` brings three cures, each aimed at one item that run r25's
sign-off run left open:

1. ``ECO_LATE_CHAINS=1`` (``flow/eco.tcl``, section 6). The ECO session
   removes the rebuffer chains that its own setup repair made. It then
   repairs slew and capacitance again and runs a second setup repair that
   adds no buffer. If that session stops, or if the step loses more than
   0.02 ns of worst setup slack, the session runs again without the step.
2. In the 128 MHz round, a long clock leaf net is split into parts of about
   250 µm along the longer side of its sinks' box (``ROUND_CLOCK_SPAN``).
   Run r25 always split such a net into two halves.
3. In the 128 MHz round, an SRAM read data output gets a drive buffer at
   its pin when its net loads it with more than 90% of its 64 fF limit.

2. Base database
================

The base flow repeated runs r18, r20 and r21 in every figure compared. It
took 16,280, 15,520, 472, 42, 1, 1 and 0 detailed-routing violations after
the first iteration's 56,078, and 0 global-route overflow. Times of the
stages:

=========================  =========
Stage                      Time
=========================  =========
Synthesis                  3.6 min
Global placement           15.3 min
Placement repair           8.6 min
Clock tree                 10.0 min
Global route               23.1 min
Detailed route             47.2 min
Final report               10.0 min
=========================  =========

It ran from 19:38 to 21:43, 2 hours 5 minutes. The sign-off command's
parasitics check on the base database (``-D variant=base --only
parasitics``) passed 3 of 3 items in 1,356 s.

3. ECO session with the late chain removal
==========================================

The first ECO session (22:07 to 22:29, log ``5_4_eco_late_chains.log``)
matched run r24 to the last digit up to its setup repair:

- start -1.708 ns (TNS -776.1 ns);
- 128 rebuffer cells removed in chains before the repairs;
- -1.126 ns (TNS -554.0 ns) after design repair;
- -0.528 ns (TNS -243.8 ns) after setup repair.

The late step then worked inside the session. ``remove_buffers`` did not
stop the global router, unlike the round's removal in run r27. The figures
of the step:

==========================================  =========  ==========
Step                                        Setup, ns  TNS, ns
==========================================  =========  ==========
After setup repair (no reload)              -0.528     -243.8
After the late removal and a reload         -0.635     -183.1
After design and setup repair, no buffers   -0.685     -142.1
==========================================  =========  ==========

The script counted 37 rebuffer cells in chains of three or more. The
tool's message for the removal (RSZ-0026) gave 52 removed buffers, and the
cause of the difference was not looked into. The step lost 0.157 ns of worst
slack against its figure before, so the session stopped, as the step's rule
says, and ran again without the step.

The comparison was not like for like. The figure before the step was taken
before any parasitics reload, and both figures after it came after one.
Run r24's session read -0.635 ns (TNS -183.2 ns) on the global route's
estimate after its incremental route, without the step. So the late
removal gained TNS (101.7 ns) but, as far as these estimates tell, not
worst slack: the second setup repair took the worst slack from -0.635 ns to
-0.685 ns.

Commit ``b66d54d`` now takes the figure before the step after a reload too.
It has not run.

4. ECO stages without the step
==============================

The second session (22:29 to 22:48) repeated run r24 in every figure:

- -0.528 ns after setup repair, +0.050 ns after hold repair;
- 3,470 cells new, resized or moved, and 8,045 nets to route again;
- ``net114619`` found without guides, its pins moved to
  ``net114619_eco``;
- -0.635 ns (TNS -183.2 ns) and hold -0.325 ns after the incremental
  global route;
- eight scan chains of 1,859 or 1,860 cells.

Detailed routing (22:48 to 23:06) took 34,488, 4,798, 4,059, 55, 1, 1 and
0 violations. The antenna rounds put 239 and then 4 diodes, after which no
net was over the rule (23:31). The final report and GDS followed at 23:51.
The ECO database is therefore run r24's. The sign-off command's extraction
of it (``-D variant=eco --only parasitics``) followed.

5. The 128 MHz round
====================

``make eco-128`` on the ECO database with its sign-off extraction ran
from 00:05 to 00:47 of the session. The extraction check passed 3 of 3
items in 1,264 s, from 23:52.

=======================================  =========  ==========  =========  ==========
Step                                     Setup, ns  TNS, ns     Hold, ns   Electrical
=======================================  =========  ==========  =========  ==========
Start (sign-off extraction)              -2.636     -375.6      -0.019     29
After 19 clock, 23 drive, 3 port bufs.   -0.939     -366.3      -0.048     18
After design repair                      -0.939     -377.7      -0.044     0
After setup repair                       -0.807     -278.0      -0.044     0
After hold repair                        -0.807     -278.0      +0.081     0
=======================================  =========  ==========  =========  ==========

The setup and hold figures are run r25's. The cures change the clock
leaves, the SRAM outputs and the ports, not the paths that the setup
repair works on.

- Clock split: the same eight leaf nets as in run r25 (0.166 to
  0.364 ns at a register).

  - ``clknet_3_7`` of the east trunk, 848 µm, the net of
    ``u_trellis.cycle_1``, is now split over four buffers.
  - ``clknet_3_5``, 540 µm, is split over three.
  - The other six are split over two, as before.
  - That makes 19 clock buffers, against 16 in run r25.

- SRAM outputs: the round's own reading of each net's capacitance (the
  greater of the two corners) put 8 of the 272 SRAM outputs over 57.6 fF:

  - ``u_reorder_ram_1`` ``A_DOUT[4]``, 67.5 fF
  - ``u_reorder_ram_1`` ``A_DOUT[1]``, 66.2 fF
  - ``u_surv_ram_1`` ``A_DOUT[3]``, 64.9 fF
  - ``u_reorder_ram_1`` ``A_DOUT[26]``, 64.5 fF
  - ``u_surv_ram_1`` ``A_DOUT[4]``, 64.1 fF
  - ``u_reorder_ram_1`` ``A_DOUT[30]``, 63.5 fF
  - ``u_reorder_ram_0`` ``A_DOUT[8]``, 61.5 fF
  - ``u_surv_ram_0`` ``A_DOUT[4]``, 61.4 fF

  Each of the eight got a ``sg13g2_buf_8`` at its pin. Run r25's sign-off
  run listed only ``u_surv_ram_1`` ``A_DOUT[3]`` over the limit, and the
  session's electrical report at the full limit listed none of them. Why
  the three readings differ was not found.
- Port buffers: ``scan_out[2]``, ``scan_out[3]`` and ``scan_out[4]``.
  This is their first run on the 128 MHz revision.

Of 262,268 cells at the start, the round added 167, resized 151, removed
none and moved 180 (0.12% changed and 0.07% moved, against 3% and 2%). It
routed 968 nets again. The detour report lists three signal nets and no
clock net.

Detailed routing took 3,244, 585, 532 and 0 violations, with no pin
without an access point. The antenna round found 4 nets over the rule and
put 10 diodes, after which no net was over (165, 115, 115 and 0). The final
report and GDS followed.

6. Own checks
=============

On run r28's database (``eco128``), commit ``93d1ed2``:

============================  =======  ==============================================
Check                         Result   Figure
============================  =======  ==============================================
``make check-routed-nets``    pass     260,492 nets with wires, none without
``make check-insertion``      pass     2.643 ns against 2.7 ns; skew 0.900 ns
``make check-floorplan``      pass     0 failed; 14,875 scan registers, chains of
                                       1,859 to 1,860
``make scan-shift``           pass     8 chains shift intact
============================  =======  ==============================================

7. Sign-off
===========

No whole sign-off run has judged run r28's database. A run of the slack,
clocks and electrical checks alone (``signoff run signoff/wetherby_eq.toml
-D variant=eco128 --only slack,clocks,electrical -j 14``) started at 00:50.
Its result is in section 8 if it ended before the session's close.

8. Result of the partial sign-off run
=====================================

The run ended at 01:20 (clocks 1,809 s, slack and electrical 1,252 s
each)::

    SIGNOFF FAIL wetherby_eq (not signed off): 0 passed; failed: clocks,
    electrical; open: slack

- ``electrical`` passed 19 of its 20 items. The one miss is the pending
  row ``wetherby_eq:electrical``, which nothing fails under any more: no
  SRAM output is over its capacitance limit, and every port has its
  buffer.
- ``clocks`` passed 16 of 17 items, the same way: no clock pin is over the
  slew limit. Both rows are now removed.
- ``slack``: setup -0.867 ns at the slow corner in the functional mode
  (1,415 of 30,123 endpoints, 304.8 ns in all), on run r25's path
  (``domain_steer[2]`` to ``u_lanes.third[3][117]``). Hold is +0.075 ns.
  Setup is 7 ps worse than in run r25, and 10 fewer endpoints miss.

The round's cures therefore close the clock-slew and electrical items on
this database, as far as this partial run judged them. Setup stays open.

9. Not done
===========

- The whole sign-off run (``make signoff-128``, about 64 minutes in run
  r25) on run r28's database, with ``--record``.
- The 133.3 MHz round on it (``make eco-133``), and that round's sign-off
  run.
- The late chain step with a like-for-like comparison (commit ``b66d54d``).
- The hand-off views of run r28's database.
