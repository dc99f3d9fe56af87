.. ============================================================================
.. r05_trellis_loop.rst  Trellis loop timing and area, unit synthesis
.. ============================================================================

=========================================
Run r05: Trellis Loop Timing and Area
=========================================

1. What was run
===============

After run r03 placed the block with the trellis loop 5.4 ns short, the
trellis was synthesized alone, module by module, with Yosys (``read_slang``,
``synth -noabc``, ``dfflibmap``, the default ABC script onto the slow-corner
library) and timed with OpenSTA at 7.5 ns with 0.25 ns uncertainty, after
pre-placement buffering. Every version was checked against the reference
model on all 244 survivor words of every generated burst and of 341 random
stress bursts before it replaced the RTL.

2. Changes
==========

The 8PSK product ``mulc(w, 181)`` is formed one step early from
``181*W + 128`` minus the stored ``181*Fw[2]`` and the setup products of
``181*Q[1]``, with one rounding shift at the end, so that it left the loop's
second cycle. The slicer forms the candidate distances of all six levels
while it compares the thresholds and selects one, and the 32QAM corner move
became a different select. Wide additions on the loop use carry-save terms
and a prefix adder, and the residual energy is a carry-save tree that squares
a negative part as c^2 + 2c + 1 with c = ~x. The setup multiplier was split
into two stages, and the front's multiplier operands are registered. The
burst takes 484 cycles of the 500 allowed.

3. Results
==========

The table gives the unit synthesis before and after, in mapped cells and
worst setup slack.

========================  ==============  ==============  ==================  ==================
Module                    Cells before    Cells after     Slack before (ns)   Slack after (ns)
========================  ==============  ==============  ==================  ==================
``weq_trellis`` control   1,106           1,122           +1.73               +1.71
``weq_trellis_setup``     16,870          16,991          -0.55               +0.59
``weq_trellis_front``     11,306          11,739          -0.36               +0.70
``weq_trellis_acs``       58,192          71,988          -6.29 (with the     -1.23 (with the
                                                          slicers)            slicers)
four slicers              20,212          about 26,000    in the loop         in the loop
Total                     107,687         127,810         -6.29               -1.23
========================  ==============  ==============  ==================  ==================

The loop still misses in its second cycle (threshold compare, select and
the final add of the distance, -1.23 ns) and its third (two carry-propagating
additions in series ahead of the winner and the compare spreads, -1.16 and
-1.09 ns). Slack on untouched paths moved by up to 0.3 ns between ABC runs.

4. Next
=======

Slice in the first cycle against per-symbol values ``W - G*level``, and
re-partition the third cycle so that the clamp and the compare do not follow
a full addition. For area, time-share the front's multipliers over the three
cycles of a symbol and map multipliers with Booth encoding.

5. Not checked
==============

No flow synthesis or placement was run on this RTL, so the scan flops'
cost, the wires and the flow's area-oriented ABC script are not in these
figures. The high clamp of a branch metric is not reached by any vector.
