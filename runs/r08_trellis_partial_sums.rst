.. ============================================================================
.. r08_trellis_partial_sums.rst  Trellis loop with partial sums, unit synthesis
.. ============================================================================

==============================================
Run r08: Trellis Loop with Partial Sums
==============================================

1. What was run
===============

The trellis was synthesized alone, module by module, by the method of run
r05: Yosys (``read_slang``, ``synth -noabc``, ``dfflibmap``, the default ABC
script onto the slow-corner library), then OpenSTA at 7.5 ns with 0.25 ns
uncertainty after pre-placement buffering. The run r05 RTL was synthesized
again first as the reference, and gave -1.72 ns where run r05 had recorded
-1.23 ns. Every version was checked against the reference model on all 244
survivor words of every generated burst and of 600 random stress bursts of
all four modulations (two seeds, 682 bursts in all). The version left in the
RTL also passed the block testbench (14 of 14 runs) and the GMSK survivor
record check.

2. Changes
==========

The loop now runs one symbol behind the sample front end. Each new state
keeps the next sample less its feedback tap 2, so that cycle 1 subtracts
only tap 1 of the winner, with one carry-save level. Cycle 2 forms these
partial sums from the points of the last two symbols on each survivor and
the stored tap 3, and cycle 3 forms tap 3 and ``181 * (partial sum) + 128``
for the 8PSK diagonals. Tap 4 is no longer stored. Symbol 0 opens the
partial sums in a step of its own, so a burst takes 487 cycles.

Cycle 2 leaves the residual energy and the slicer's two axis distances of
every branch as two carry-save rows, without the distance adders, and
saturates the residual ahead of the squares. Cycle 3 adds the rows, clamps
them and forms the six pair spreads of each new state from their lower 20
bits, because the upper four bits of a spread are the metric difference's
own, its increment or its decrement. Cycle 1 decodes the winner from the
spread signs. The metric spread stays far below 2^23, so exactly one branch
wins and the priority decode is gone. The first step of a half reads state
0, whose predecessors are all alike, and the records keep the compared
winner.

For 8PSK the slicer's outer I levels form the diagonal distances and the
32QAM corner sums form the diagonal projections, which removes six adders
per state. The results of cycle 1 and the scaled partial sums are loaded
every cycle without an enable, the compare spread fields for the records
are formed without registers, and the setup stores the antenna multiples
in 17 bits.

3. Results
==========

The table gives the unit synthesis of the run r05 RTL, run again, and of
the version left in the RTL, in mapped cells and worst setup slack.

========================  ==============  ==============  ==================  ==================
Module                    Cells before    Cells after     Slack before (ns)   Slack after (ns)
========================  ==============  ==============  ==================  ==================
``weq_trellis`` control   1,122           1,130           +1.90               +4.21
``weq_trellis_setup``     16,901          16,503          +0.20               +0.37
``weq_trellis_front``     11,730          11,730          +0.65               +0.66
``weq_trellis_acs``       72,195          75,819          -1.72 (with the     -0.48 (with the
                                                          slicers)            slicers)
four slicers              25,823          23,618          in the loop         in the loop
Total                     127,772         128,801         -1.72               -0.48
========================  ==============  ==============  ==================  ==================

The loop's worst slack by cycle is given in the following table.

=====  ============================================  ==============  ==============
Cycle  Registers                                     Before (ns)     After (ns)
=====  ============================================  ==============  ==============
1      residual, errors, feedback tap 2 (before)     -0.13           -0.32
2      branch rows or distances, decisions, terms    -1.72           +0.08
3      pair spreads and winner, feedback tap 3       -0.97           -0.48
=====  ============================================  ==============  ==============

The worst path of the after column runs through both carry chains of cycle
3::

    Startpoint: u_acs/raw_sum[2]_sg13g2_dfrbpq_1_Q_24
    Endpoint: u_acs/spread_high[0]_sg13g2_dfrbpq_1_Q_80
       0.27    0.27 v u_acs/raw_sum[2]_sg13g2_dfrbpq_1_Q_24/Q (sg13g2_dfrbpq_1)
       0.00    7.51 ^ u_acs/spread_high[0]_sg13g2_dfrbpq_1_Q_80/D (sg13g2_dfrbpq_1)
              -0.48   slack (VIOLATED)

4. Cause
========

ABC maps the loop's wide additions into ripple chains wherever its own
delay estimate shows slack, and the estimate leaves out the fanout and slew
that OpenSTA charges. Each chain costs about 3 ns. The loop holds three in
series (the residual, the branch metric ahead of its clamp and the pair
spread) besides the tree of squares and the winner's fanout, and cycle 3
carries two of them. Cycle 3 moved between -0.48 and -1.29 ns across
versions whose cycle 3 logic was the same. It was worst when the branch rows
were loaded every cycle, so those keep their enable. A tighter figure than
about 0.5 ns cannot be read from a single run.

5. Next
=======

At a 0.3 ns margin the three cycles leave about 20.3 ns for the loop, and
the three cycles above need about 21.9 ns in this method. The two halves of
a burst are independent, so interleaving them would give each half six
cycles a symbol at the same 366 cycles for 122 steps. The arithmetic of the
Wetherby-EQ Block Specification would stay as it is, but its section 6.6
and the plan's fixed three stages would change, so the plan needs a review
first. Sharing the front end's multipliers and the setup multiplier is the
largest area step left.

6. Not checked
==============

No flow synthesis or placement was run on this RTL, so the scan flops, the
wires and the flow's ABC script are not in these figures. The 8PSK cycle 1
path and the cycle 2 paths from the modulation copies were not reworked.
