.. ============================================================================
.. r12_repair_trial.rst  Setup repair trial with the lockup exception
.. ============================================================================

=================================================
Run r12: Setup Repair Trial on the Placement
=================================================

1. What was run
===============

The setup repair trial of run r09 (``make repair-trial``,
``scripts/repair_trial.tcl``) was repeated twice on the placement of run
r10, which is the same database as run r09's (same worst slack, -4.414 ns,
and TNS, -3,843 ns). The first repeat, with 250 iterations, used the script
of run r09. The second, with 400 iterations, used the script as it now
stands, which reads the constraints again after loading the database.

2. Diagnosis
============

The trial of run r09 stopped improving at -2.584 ns on
``u_trellis.u_setup.quintuple_i[18]``, a register that met 7.5 ns in the unit
synthesis. The first repeat stopped at the same figure, and its report shows
the endpoint's scan input, not its data input::

    Startpoint: scan_lockup_latch (negative level-sensitive latch clocked by hclk)
    Endpoint: u_trellis.u_setup.quintuple_i[18]$_DFFE_PP_
         70.000   70.000   clock hclk (fall edge)
          0.957   70.957 ^ scan_lockup_latch/Q (sg13g2_dllrq_1)
          0.198   72.199 ^ u_trellis.u_setup.quintuple_i[18]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                  -2.584   slack (VIOLATED)

This is the lockup path of scan chain 7, timed between hclk and core_clk at
the edges of their common period. The constraints bound it as a crossing,
but only once the latch exists, and the placed SDC that the trial loaded
was written at the floorplan, before scan stitching added the latch. The
repair then worked on that endpoint alone, which sizing cannot mend. The
trial script now reads the constraints again, as the placed timing report
and the stage after the tree already do.

3. Results
==========

With the latch's exception in place, the following table compares the two
repeats after repair.

===========================  ==============  ==============
Figure                       first repeat    second repeat
===========================  ==============  ==============
iterations                   250             400 (stopped at 710)
worst slack (ns)             -2.584 (latch)  -2.372
worst trellis slack (ns)     -2.476          -2.372
TNS (ns)                     -3,298.7        -2,561.3
run time of the repair       -               569 s
===========================  ==============  ==============

The repair stalls at -2.372 ns on the same loop endpoint, with the worst
path now in three parts: 2.1 ns from the phase register through a NOR and a
chain of eight buf_16 on the select's fanout, about 4.5 ns of loop logic, and
2.4 ns in one ``a221oi_1`` that drives a long wire (1.674 ns) into a
``nand3_1`` (0.731 ns)::

    u_trellis.phase_2$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)          0.397
    place135843/X (sg13g2_buf_16)            fanout 2         2.354
    _763231_/Y (sg13g2_a221oi_1)             fanout 1         7.768
    _764011_/Y (sg13g2_nand3_1)              fanout 2         8.500
    u_trellis.u_acs.feedback_i[3][64]$_DFFE_PP_/D             9.574   -2.372

Setup repair at placement therefore recovers about 2 ns of the 4.4 ns miss
in under ten minutes, and what is left needs the RTL: per-state copies of
the phase and select registers, and a loop whose state logic stays close
together in placement. The stall of the repair after the tree in run r07
(-2.679 ns) was not read at its endpoint, so whether it was the same path is
not known.

4. Not checked
==============

No clock tree, routing or sign-off was run on the repaired placement, and
the repaired database was not kept.
