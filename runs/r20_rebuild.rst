.. ============================================================================
.. r20_rebuild.rst  Rebuild of runs r18 and r19 from the committed files
.. ============================================================================

===========================================================
Run r20: Rebuild of Runs r18 and r19 from the Committed Files
===========================================================

1. Start
========

The build folder that held runs r18 and r19 was lost with the machine that
ran them, before run r19's sign-off run had ended (run r19, section 5). Run
r20 is ``make eco NUM_CORES=14 SIGNOFF_CORES=14`` from an empty build folder
on the committed files of commit ``189a9cc`` (RTL of the frozen commit
``d641da1``), started at 14:14 of its session: the whole base flow, the
sign-off command's extraction of the base database, then the ECO stages.
Every stage ran on 14 threads; run r18 had placed on eight.

2. Base database
================

Through GDS the rebuild repeated run r18 in every figure compared, as given
in the following table (run r18's figures from its record).

==========================================  ====================  ====================
Figure                                      Run r18               Run r20
==========================================  ====================  ====================
Core (um)                                   2,932.32 x 1,958.04   2,932.32 x 1,958.04
Latest tree branch (placement parasitics)   2.751 ns, ``u_out``   2.751 ns, ``u_out``
Global route: slew, capacitance, buffers    57, 20, 79            57, 20, 79
Global route setup WNS / TNS                -1.396 / -928.2 ns    -1.396 / -928.2 ns
Global route hold, hold buffers             -0.343 ns, 316        -0.343 ns, 316
Detailed route, iterations 1 to 7           16,280 ... 1, 1, 0    16,280 ... 1, 1, 0
Antenna repair route                        1,224, 105, 40, 0     1,224, 105, 40, 0
==========================================  ====================  ====================

Global routing took 22 minutes, detailed routing with its antenna round 46
minutes (77 in run r18, also on 14 threads), and the final
report 10 minutes. The sign-off command's parasitics check on the base
database (``-D variant=base --only parasitics``) passed 3 of 3 items in
1,426 s.

3. ECO
======

The ECO session (``flow/eco.tcl``) read the same start as run r19 (setup
-1.708 ns, TNS -776.1 ns, hold -0.020 ns) and repeated run r19 in every
figure: the same 22 clock fanout splits, hold -0.629 ns after the clock
edits, -1.126 ns (TNS -572.8 ns) after design repair, -0.583 ns (TNS
-312.3 ns) after setup repair (``RSZ-0062``), +0.050 ns after hold repair
(248 endpoints, 137 buffers), no endpoint delay cell, 3,532 cells new,
resized or moved and 8,120 nets to route again, and eight scan chains of
1,859 or 1,860 cells. It wrote ``5_4_eco_grt.odb`` at 17:01. Its detailed
routing had started when the session's time for runs ended, and the run was
stopped there, so no ECO database, and no sign-off run of one, came from
run r20.

4. Build folder across checkouts
================================

A new checkout dates every file at the time it is laid, which would make the
flow's make redo every stage of a kept build folder. ``make`` now first sets
each tracked file without uncommitted changes to the time of the commit that
last changed it (``scripts/stamp_sources.sh``). With it, ``make -n final``
on run r20's kept base database found no stage to redo.
