.. ============================================================================
.. r11_trellis_size.rst  Trellis cell count by submodule
.. ============================================================================

============================================
Run r11: Trellis Cell Count by Submodule
============================================

1. What was run
===============

The trellis of commit ``19d1947`` (unchanged since) was synthesized alone
with its submodules kept, mapped as the flow maps the block (``ABC_AREA =
1``, ``SYNTH_ARGS = -noabc``, the Kogge-Stone adder map, the slow library,
7.5 ns), by ``make trellis-size`` (``scripts/trellis_size.tcl``). The
largest structures were then split out by the fan-in cones of their
registers and by synthesizing pieces alone. The cones and pieces were
counted with scratch scripts that are not in the repository.

2. Results
==========

The following table gives the cells of each submodule, buffers and ties
aside, and its flip-flops.

===============================  ===========  ============  ===========
Instance                         Cells        Area (µm²)    Flip-flops
===============================  ===========  ============  ===========
control (``weq_trellis``)        1,196        31,572        451
``u_setup``                      22,184       301,233       2,717
``u_front``                      16,468       170,235       470
``u_acs`` without the slicers    98,008       1,056,792     4,294
four slicers                     34,224       297,051       0
total, submodules kept           172,080      1,856,883     7,932
===============================  ===========  ============  ===========

The same script with ``SIZE_MODE=flat``, run once on a copy of the same
RTL, gave 162,016 cells, because flattening merges equal registers and
logic across the submodules.

The figure of 128,801 cells in run r08 came from Yosys's own ABC script.
The flow's area script gives about 45% more cells on the same RTL (a slicer
synthesized alone, 8,647 cells against 5,967), so on the flow's count the trellis is about 162,000
of the block's 204,479 cells (run r09), and it alone has 7,900 flip-flops.

The largest structures are the feedback-term sums with their product
selects (about 27,900 cells), the four slicers (34,224), the residual
energy squares (14,500), the cycle-1 tap-1 subtraction (12,400), the front
multipliers (13,400), the pair spreads (10,500), the setup multipliers
(9,350), the branch rows (7,700) and the clamped branch metrics (6,000).

3. Diagnosis
============

Every bit-exact reduction found together saves about 40,000 cells, which
leaves the trellis near 125,000 cells, above the plan's 93,000 for the
whole block. The candidates, none implemented or timed, are listed below.

====  ===============================================  ==========  ===================================
Item  Reduction                                        Cells       Timing at 7.5 ns
====  ===============================================  ==========  ===================================
P1    setup products on the front multipliers, which   -8,900      off the loop
      are idle while the setup runs
P2    Booth multipliers in the front                   -2,600      off the loop
P3    Han-Carlson in place of Kogge-Stone prefix       -9,800      one more gate level in every loop
      adders (proved equal by SAT)                                 cycle
P4    8PSK ``v`` and ``Qv`` held in the 3x slot        -2,500      one mux level fewer in cycle 1
P5    loop pipeline registers loaded every cycle       -2,300      no mux at the D pin
P6    setup result registers on clock gates per        -4,300      a gated branch, needs the tree
      group                                                        budget checked
P7    loop hold registers on clock gates per phase     -3,800      a gate in the loop's clock path
P8    metric modulus 2^24 to 2^23                      -300        none
====  ===============================================  ==========  ===================================

Sharing arithmetic between the three loop cycles would put a multiplexer
into paths that already miss, and the states cannot share, because each
keeps its own decision feedback and saturation. Closing the rest of the gap
needs a trellis with more cycles a symbol and fewer states at once, which
changes the Block Specification's three-cycle stage and its cycle budget.

4. Not checked
==============

No proposal was timed with OpenSTA or simulated. The term sums were not
synthesized alone, so their figure is a cone count.
