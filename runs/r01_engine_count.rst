.. ============================================================================
.. r01_engine_count.rst  Hypothesis engine count from trial synthesis
.. ============================================================================

=====================================
Run r01: Hypothesis Engine Count
=====================================

1. Purpose
==========

The number of hypothesis engines, ``ENGINES``, is set from the first
synthesis by the rule of the Wetherby-EQ Block Specification, section 9: the
value that meets throughput and comes nearest the planned size. One engine is
acceptable only if a detection round fits in 95 cycles.

2. What was run
===============

Each unit of the front half was synthesized alone with Yosys (``read_slang``,
``synth -flatten``, then ``abc`` onto the slow-corner SG13G2 library, plain
flip-flops without scan). The detector was synthesized at ``ENGINES`` 1, 2
and 3. The round time was measured in the front-half unit testbench against
the reference model, on all generated cases.

3. Results
==========

The table gives the mapped cell count of the detector at each engine count.

=======  ============  =====  ==============  ==========================
ENGINES  Mapped cells  Flops  Round (cycles)  Detection a burst (cycles)
=======  ============  =====  ==============  ==========================
1        26,477        3,297  60              492
2        49,159        5,701  61              252
3        73,075        8,112  62              193
=======  ============  =====  ==============  ==========================

One engine is 22,555 mapped cells, of which about two thirds are the twenty
real 13 x 9 multipliers of its five complex multiply-accumulate lanes. The
plan's estimate of 3,800 cells an engine did not count these multipliers. A
burst needs about 6,100 real products in detection, so no engine that meets
the 150-cycle round is much smaller.

4. Decision
===========

``ENGINES`` is set to 1. A round takes 60 cycles, under the 95-cycle bound,
and detection takes 492 cycles a burst, under 800. Two or three engines move
the block further from the planned size and buy throughput that the
trellis-to-output chain does not need. The block remains well above
31,000 cells; the planned size is corrected in the specification from the
flow's synthesis (run r02) rather than padded or cut.

5. Not checked
==============

The counts come from unit synthesis, not from the flow's synthesis of the
whole block, and carry no scan flops. Three-multiplier complex products,
which would save about 15% of the lane logic, were not tried.
