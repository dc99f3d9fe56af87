.. ============================================================================
.. r09_placement_partial_sums.rst  Placement of the partial-sum trellis
.. ============================================================================

==================================================
Run r09: Placement of the Partial-Sum Trellis
==================================================

1. What was run
===============

The flow took the RTL of commit ``19d1947`` (the trellis of run r08) through
synthesis, floorplan, placement and scan stitching in a build folder of its
own, with six threads, while run r07 was routed. The floorplan and scan
check, the placed timing report and the slack by unit then read the placed
database. It is the first placement of the loop that run r08 brought to
-0.48 ns in a unit synthesis.

2. Results
==========

Synthesis gave 419,980 cells, 204,479 without buffers, against 204,867 for
run r07, so the rework did not reduce the block's size. The core came out
at 2,918 x 1,947 µm, with 54.6% starting and 64.0% placed utilization, and
the floorplan and scan check passed (``check_floorplan: 0 failed``, 13,756
of 13,756 scan registers on a chain). The placer ended with a routability
estimate of 1.19, as run r07 did. On the global placement, the constraint
check passed in both modes (``0 failed``) and the early sign-off passed
``lock``, ``constrained``, ``exceptions`` and ``sdc``, as ``make ci`` runs
them.

The following table compares the worst setup slack into each unit with run
r07, at placement with ideal clocks (``scripts/unit_slack.tcl``).

=================  ===============  ===============
Unit               r07 (ns)         r09 (ns)
=================  ===============  ===============
trellis            -3.752           -4.414
detector           +0.164           +0.357
intake             +0.512           -0.265
registers          +0.645           +0.288
scheduler          +0.770           +1.523
output             +1.005           +1.407
SRAM read regs     +1.24 to +1.80   +1.23 to +1.55
=================  ===============  ===============

The whole block gave a worst setup slack of -4.414 ns with TNS -3,843 ns
(-5,344 ns in run r07), and a worst hold slack of -0.403 ns before repair.

3. Diagnosis
============

The worst path no longer runs through the loop's arithmetic. It starts at
the trellis's phase register ``u_trellis.phase_2`` and spends about 2.7 ns
in two chains of buf_1 repeaters that placement repair built on selects with
hundreds of loads, and 1.7 ns in one ``a221oi_1`` driving a long wire::

    u_trellis.phase_2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     0.423
    place135831/X (sg13g2_buf_1)          fanout 7       1.863
    place135751/X (sg13g2_buf_1)          fanout 5       2.332
    place124430/X (sg13g2_buf_1)          fanout 8       4.086
    place124429/X (sg13g2_buf_1)          fanout 7       4.925
    _763231_/Y (sg13g2_a221oi_1)          fanout 1       9.771
    u_trellis.u_acs.feedback_i[3][64]$_DFFE_PP_/D       11.617   -4.414

Run r07's worst path had the same form from ``u_front.symbol_valid``. The
unit synthesis of run r08 sees neither the fanout of the phase registers
across a trellis that spans the die nor the weak repeaters that placement
repair chooses, so its -0.48 ns does not carry over to placement. Next, the phase and select registers of the loop are to be
copied per state so that each copy drives one state's registers, with
attributes that keep synthesis from merging the copies, and placement is to
run timing repair on those selects.

A setup repair trial on the same placement (``make repair-trial``,
``scripts/repair_trial.tcl``, placement parasitics, the flow's repair
settings on the worst tenth of the endpoints) read as follows::

       0*  -4.415  -887.8  3197  u_trellis.u_acs.feedback_i\[3\]\[64\]$_DFFE_PP_/D
      40*  -3.195  -844.2  3197
     188*  -2.584  -813.7  3197  u_trellis.u_setup.quintuple_i\[18\]$_DFFE_P...
     660*  -2.584  -791.8  3197

Buffering and sizing took the loop's select paths out of the worst place
within 188 iterations, and the worst slack then stayed at -2.584 ns on a
register of the trellis setup, which met 7.5 ns with +0.37 ns in the unit
synthesis. The trial was stopped after 660 iterations, past its limit of
600, with TNS at -3,009 ns from -3,844 ns.

Run r12 later showed that this endpoint was the scan input of the register,
reached from chain 7's lockup latch, whose exception the trial's constraints
lacked. With the exception, the same repair reaches -2.372 ns on the loop
itself.

4. Not checked
==============

No clock tree, routing or sign-off was run on this placement. The intake's
worst path (-0.265 ns) was not read.
