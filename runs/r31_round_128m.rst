.. ============================================================================
.. r31_round_128m.rst  Second 128 MHz round, on the functional ECO's database
.. ============================================================================

=====================================================================
Run r31: Second 128 MHz Round on the Functional ECO's Database
=====================================================================

1. Cause
========

The sign-off command read setup at -1.816 ns on run r29's database
(variant ``mend128``) at ``u_regs.reg_rdata[0]``, the read-data register
whose cone the functional ECO rebuilt, and the 133.3 MHz round on the same
database (run r30) took that endpoint from -2.128 ns to better than
-1.199 ns at 7.5 ns with a setup repair that starts from the sign-off
extraction. Run r31 is that setup repair at 7.8125 ns: ``make eco-128m``
(commit ``23d3efd``), a timing round on ``mend128`` with its sign-off
extraction, as the variant ``mend128t``, which becomes the 128 MHz revision
of record (``REV128_VARIANT``, commit ``27a0d0c``).

The round is that of ``make eco-128`` with two settings changed: its setup
repair takes 100 iterations (``ECO128M_SETUP_ITERATIONS``), as the
133.3 MHz round does, and it splits no clock leaf net, since run r28's round
already split the long ones on this tree.

2. Round session
================

The round session ran with ``NUM_CORES=6`` on the extraction that the first
sign-off run of run r29's database had written (hard links of its
parasitics files in ``build/signoff-mend128-start``).

======================================  ============  ==========  =========
Point of the round (7.8125 ns)          Worst setup   TNS (ns)    Hold (ns)
======================================  ============  ==========  =========
start (sign-off extraction)             -1.816        -325.4      +0.072
after ``repair_design``                 -1.816        -325.4      -
after the setup repair                  -0.832        -252.1      -
after the hold repair                   -0.832        -252.1      +0.080
======================================  ============  ==========  =========

``repair_design`` changed nothing. The setup repair took the read-data cone
off the top of the list: the worst endpoint after it is the trellis
recursion again, ``u_trellis.u_lanes.third[3][117]``, as on run r25's and
run r28's databases. Hold repair put six buffers. Of the 262,509 cells at
the start, the round added 40, resized 37, removed none and moved none, and
183 nets lost their wires, one of them with a detour in the incremental
global route.

3. Routing and checks
=====================

The first detailed routing try was stopped by hand for memory while a
sign-off run of run r30's database ran beside it. The routing, the antenna
rounds, the final report and the GDS then ran again, alone with
``NUM_CORES=14``, by the make function that the target uses
(``eco_round_finish``), called from a makefile outside the tree; they took
23 minutes. Detailed routing ended with 0 violations and no pin without an
access point, and the antenna rounds found no net over the rule and put no
diode.

The project's own checks on ``mend128t/6_final.odb``:

===========================  ============================================
Check                        Result
===========================  ============================================
``check-routed-nets``        260,590 nets with wires, none without
``check-floorplan``          0 failed, 14,875 scan registers on 8 chains
                             of 1,859 to 1,860
``check-insertion``          2.643 ns within 2.7 ns, skew 0.900 ns, SRAM
                             clock pins at most 2.019 ns
===========================  ============================================

4. Not run
==========

The scan shift simulation of the round's netlist and the sign-off command
did not run on the database: the build folder was lost with its machine
before either could. The figures above are therefore the round's own, on
the sign-off extraction of its start database with the placement estimate
on the 183 rerouted nets, and no sign-off run has judged them. The round is
repeated in run r32's rebuild.
