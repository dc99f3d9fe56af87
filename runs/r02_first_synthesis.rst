.. ============================================================================
.. r02_first_synthesis.rst  First synthesis of the whole block
.. ============================================================================

====================================
Run r02: First Synthesis of the Block
====================================

1. What was run
===============

The flow's synthesis (``make synth``, Yosys with the slang front end, the ABC
area script, slow-corner library) read the whole RTL at ``ENGINES = 1``. The
floorplan sizing script then computed the core at 53% utilization and 1.5:1.
A second synthesis of the same RTL kept the hierarchy, to give the cells of
each unit.

2. Tool lines
=============

The flat synthesis reported the following, in ``synth_stat.txt`` and the
sizing log::

    418431 5.01E+06 cells
    Cells without buffers    204914
    Registers                 12631
    Cell area, scan             2655064 um2
    Core                    2945.76 x  1965.60 um at 53%

The hierarchical synthesis gave these units as the largest, in cells with
the buffers that ABC inserts.

======================================  =======
Unit                                    Cells
======================================  =======
``weq_trellis_acs`` (loop, no slicers)  195,707
``weq_trellis_slice`` (four)             49,843
``weq_trellis_setup``                    18,427
``weq_trellis_front``                    17,249
five ``weq_hyp_lane``                    26,515
``weq_detect``, engine control           13,373
``weq_regs``                              5,311
======================================  =======

3. Diagnosis
============

The trellis is about 280,000 of the 335,000 cells. Its loop forms the whole
decision-feedback update, every tap of both antennas and of the combined
domain, for all sixteen branches before selection, although only the next
symbol's tap-1 terms are needed within the three-cycle recursion. The loop
also missed 7.5 ns by about 4 ns in its second cycle in a unit timing
estimate. The detector, at one engine, is as run r01 predicted.

Flat synthesis also spent over 14 minutes in the generic ABC pass of Yosys's
fine stage before the area script mapped the same logic again.

4. Fix
======

The trellis loop is restructured: only the slices, the branch metrics and the
next symbol's tap-1 terms are formed per branch, the later taps are updated
for the four winners after selection, and per-burst constants move to the
setup. Synthesis skips the generic ABC pass (``SYNTH_ARGS = -noabc``); the
flat run with it took 20.5 minutes in all.

5. Not checked
==============

No placement was run on this netlist, since its core would have been more
than three times the planned area.
