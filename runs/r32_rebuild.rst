.. ============================================================================
.. r32_rebuild.rst  Rebuild of both revisions from an empty build folder
.. ============================================================================

=====================================================================
Run r32: Rebuild of Both Revisions from an Empty Build Folder
=====================================================================

1. Start
========

The build folder of runs r28 to r31 was lost with its machine, so neither
revision had a database and no sign-off run of either could be made. Run
r32 is ``make build/signoff-mend128-start/parasitics/slow_1p08V_125C.spef
NUM_CORES=14 SIGNOFF_CORES=14 ECO_LATE_CHAINS=0``, the chain from the base
flow to the functional ECO's database and its sign-off extraction, from an
empty build folder in the main checkout at commit ``27a0d0c``. Later commits
of the run's time change only comments and records in the files that it
reads, each script replaced whole. ``ECO_LATE_CHAINS=0`` leaves out the ECO
session that run r28 tried and discarded by its own rule, so the ECO stages
run once. The synthesis of the present RTL (the variant ``mend``, the first
step of ``make eco-mend``) ran beforehand beside the base synthesis, with 2
threads. The run started at 09:29 of its session on a machine with 15 cores
and 47 GB; CI's test command ran beside it, at a lower priority, from 09:31
to 09:48.

2. Results so far
=================

Every figure compared repeats run r28's, and those of the functional ECO's
session repeat run r29's (which ran with 10 threads), so the flow repeats
exactly at 14 threads.

=============================  ===========  ==========================================
Stage                          Time         Figures compared with run r28
=============================  ===========  ==========================================
Synthesis and core size        09:29-09:35  core 2,932.32 x 1,958.04 µm at 53%
Floorplan and placement        09:35-10:06  global placement 15.6 min, repair 9.1 min
Clock tree                     10:06-10:19  -
Global route                   10:19-10:47  0 overflow
Detailed route                 10:47-11:38  56,078, 16,280, 15,520, 472, 42, 1, 1 and
                                            0 violations, as in run r28
Fill, final report and GDS     11:38-11:52  -
Base extraction (sign-off)     11:52-12:16  parasitics 3 of 3 items pass
ECO stages                     12:16-13:22  start -1.708 ns (TNS -776.1 ns); 128
                                            rebuffer cells in chains; 3,470 cells
                                            new, resized or moved, 8,045 nets to
                                            route; ``net114619`` moved to
                                            ``net114619_eco``; detailed routing
                                            34,488, 4,798, 4,059, 55, 1, 1 and 0;
                                            antenna rounds 239 and 4 diodes, then
                                            no net over the rule
ECO extraction (sign-off)      13:22-13:41  parasitics 3 of 3 items pass, no net
                                            of 260,325 without parasitics
128 MHz round (``eco-128``)    13:41-14:19  start -2.636 ns (TNS -375.6 ns); after
                                            the drive buffers -0.939 ns; after setup
                                            repair -0.807 ns (TNS -278.0 ns); 167
                                            cells added, 151 resized, 180 moved;
                                            968 nets; detailed routing 3,244, 585,
                                            532 and 0 violations; 10 antenna diodes,
                                            then no net over the rule and 0
                                            violations
Round extraction (sign-off)    14:19-14:39  parasitics 3 of 3 items pass, no net
                                            of 260,492 without parasitics
Functional ECO (``eco-mend``)  from 14:40   netlist edit: 92 new cells, 1 register
                                            renamed; database session: 53 cells
                                            removed, -0.867 ns at the start,
                                            -1.111 ns after ``repair_design``,
                                            -0.824 ns (TNS -304.4 ns) after the
                                            setup repair, 112 cells added, as in
                                            run r29; detailed routing from 14:47
=============================  ===========  ==========================================

3. Not reached
==============

The session ended with the functional ECO's detailed routing running, so
the run did not reach the end of the functional ECO (antenna rounds, final
report and GDS of ``mend128``), its sign-off extraction, the two rounds on
it (``make eco-128m`` and ``make eco-133``, runs r31 and r30), the project's
checks on them or a sign-off run of either revision. Where the build folder
is kept, ``make`` starts again from the functional ECO, whose inputs, the
databases and extractions above, are complete; ``make signoff`` then builds
and judges both revisions.
