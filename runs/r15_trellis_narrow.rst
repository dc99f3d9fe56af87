.. ============================================================================
.. r15_trellis_narrow.rst  Narrow normalized trellis arithmetic
.. ============================================================================

==============================================
Run r15: Narrow Normalized Trellis Arithmetic
==============================================

1. Cause
========

The trellis of run r11 was 172,080 cells and the block 204,480 against the
size limit of 93,000 cells. Its sums were 22 to 24 bits wide, because the
combined domain was scaled by fixed shifts (``>>> 10``) that had to hold the
largest taps at full scale. The same fixed shifts left the weak bursts
without precision: ``G`` of a burst at a peak of 300 (of 2,047) lies between
0 and 129, and such QAM bursts were lost.

2. Change
=========

The Block Specification, section 6, now normalizes each burst by a shift
``NS`` from the tap-0 gain, so that ``G`` lies in [128, 255]. ``Q`` saturates
at 14 bits, ``W`` and ``w`` at 16, ``F`` and ``Fw`` at 15 and ``z`` at 12
bits after a shift ``ZS``, ``Z`` is clamped at 2^18 - 1, branch metrics at
2^16 - 1, and the state metrics are 19 bits modulo 2^19. The record codes
take smaller shifts, because the metrics are normalized. The model, the
cases and the trellis RTL follow it. The review of the change found R15 to
R19 (Design Review, section 1); R15 widened ``W``, ``w`` and ``Q`` by two
bits each and R16 gave ``Z`` its clamp.

A matched-filter form of the metric (Ungerboeck), which would have removed
the per-antenna feedback terms and the squares, was tried in the model first.
Its decisions inside a subset carry the uncancelled interference of later
symbols, and it left a symbol error rate of 4 to 13% on 16QAM and 32QAM at
18 to 27 dB where the specified form has none, so it was dropped.

3. Symbol errors
================

The narrow arithmetic was compared with the wide one on random multipath
bursts (``random_channel`` of the case generator, spread 1.0, both
antennas) by a scratch script that is not in the repository. The following
table gives the symbol error rate over 40 bursts a row, with the widths of
the first version (``W`` and ``w`` at 14 bits, ``Q`` at 12).

=======  =======  =============  ==============  ==============
Peak     Mod.     SNR (dB)       Wide            Narrow
=======  =======  =============  ==============  ==============
1,900    8PSK     12             0.0172          0.0185
1,900    8PSK     15, 18         0               0
1,900    16QAM    18             0.0002          0.0002
1,900    32QAM    21             0.0006          0
300      16QAM    18 to 24       0.44 to 0.48    0 to 0.0002
300      32QAM    21 to 27       0.81 to 0.83    0
120      8PSK     15             0.1440          0
120      32QAM    21 to 27       0.95 to 0.96    0
=======  =======  =============  ==============  ==============

The model's self-test now checks that weak bursts (peak 120) of every
modulation decode without error. On the model of commit ``f94d324`` the
same check fails for 8PSK, 16QAM and 32QAM (30, 427 and 442 errors in four
bursts each).

4. Results
==========

The trellis RTL was rewritten for the new arithmetic in two steps, commits
``9cffe15`` (the first widths) and ``9aba4b2`` (the widths of R15 and R16).
On ``9aba4b2`` the sign-off command's bench, coverage and mutant checks pass
(14 of 14 bench items, 99.7% of lines and 98.9% of branches, 26 of 30 and
16 of 20 mutants caught, with three survivors open in the testbench's run
table, section 4). Every survivor word of the 59 case bursts matched the
model in a unit comparison outside the repository.

The trellis alone, mapped as the flow maps it (``scripts/trellis_size.tcl``
with its output moved to a scratch folder), is given in the following table
in cells, with and without ABC's buffers.

=======================  ============  ================
Submodule                Cells         Without buffers
=======================  ============  ================
setup                    9,682         8,660
front                    12,085        11,506
feedback lanes           41,725        32,423
energy, four             10,412        10,104
slicers, four            29,636        28,088
add-compare-select       20,031        18,456
control                  1,356         1,290
total                    124,927       110,527
=======================  ============  ================

The same RTL with Brent-Kung adders in place of the flow's Kogge-Stone map
is 109,039 cells (95,929 without buffers), and with Yosys's default ABC
script 78,185 on the first version, which misses 7.5 ns by 3.9 ns unplaced,
so the flow's mapping is kept. Unplaced at 7.5 ns, the worst loop path
misses by 0.79 ns in the feedback lanes.

The block was then taken through the flow's synthesis and placement with 8
threads in a scratch build folder (``make ci-flow``, then the detailed
placement and ``make placed-timing``). The figures are given in the
following table.

===============================  ======================  ======================
Figure                           Run r10 (``19d1947``)   Run r15 (``9aba4b2``)
===============================  ======================  ======================
cells, sign-off size check       204,480                 143,767
flip-flops                       -                       10,751
core                             2,918 x 1,947 µm        2,545 x 1,697 µm
placed setup, 7.8125 ns          -4.414 ns               -3.497 ns
placed TNS                       -3,843 ns               -4,483 ns
placed hold, before repair       -0.403 ns               -0.547 ns
flow through global placement    -                       40 min, 8 threads
===============================  ======================  ======================

The worst placed path runs from the setup's residual shift register
through the clamp of ``Z``, the branch metric, the pair compares and the
winner decode into a lane's steering register, the third cycle of the loop.
Of its 10.7 ns, about 1.6 ns are buffer chains on the shift register's
fanout, and single gates on long wires take 0.5 to 0.8 ns. The unplaced
estimate of the same cycle had +0.98 ns, so placement takes about 4.5 ns
from it, as it took about 4 ns from the earlier trellis. The first lines of
the report are::

    worst slack max -3.497
    tns max -4482.970
    worst slack min -0.547

The floorplan, constraint and scan checks of ``make ci-flow`` pass on the
placement (0 failed in each).

5. Not checked
==============

The symbol error comparison is a scratch run on 40 bursts a row; it is not
repeated by any script in the repository. The placement was not taken
further: no clock tree, routing or sign-off of the layout has run on the new
RTL. Three surviving mutants have neither a test nor an argument. The timing
figures of the unit synthesis are unplaced estimates without wires.
