.. ============================================================================
.. r16_trellis_fanout.rst  Loop fanout, placement repair and trial tree
.. ============================================================================

==================================================================
Run r16: Loop Fanout, Setup Repair at Placement and the Trial Tree
==================================================================

1. Cause
========

The placement of run r15 missed 7.8125 ns by 3.497 ns. Its worst path ran
from the register of ``ZN``, which is constant for a burst, through about
1.6 ns of buffer chains into the shift and clamp of ``Z`` in the third
cycle of the loop. The placed paths of the first step of this run showed
the same pattern elsewhere: every cycle of the loop started from a register
that drives hundreds of selects across the trellis (a phase flag, ``G``, the
select of the tap multiples, the setup's operation register), and 1.5 to
2.3 ns went in its buffer tree before any arithmetic began. For example,
the first step's worst path into a lane (``make placed-timing``, then a
path report of the same database) began::

    u_trellis.u_lanes.phase_1$_DFF_P_/Q (sg13g2_sdfrbpq_2)       0.392
    place100141/X (sg13g2_buf_16)             fanout 8           1.168
    place100140/X (sg13g2_buf_16)             fanout 2           1.749
    place100133/X (sg13g2_buf_1)              fanout 4           2.313
    _337125_/Y (sg13g2_o21ai_1)                                  2.637

2. Changes
==========

The RTL changes keep the arithmetic bit for bit (Block Specification,
section 6.6), and the testbench passed after each of them (14 of 14 items,
494 cycles a burst). They were taken through placement in three steps, each
in a build folder of its own with the flow's thread count pinned.

- r16 (commit ``cfa7dab`` in part): ``Z`` is shifted by ``ZN`` and clamped in
  the second cycle, each state holds its own copy of ``ZN``, and the flow
  repairs setup after the placement's design repair
  (``flow/place_repair.tcl``, 600 iterations, 8 threads).
- r16b: each feedback lane holds its own phase flags and ``ZS`` (6 threads).
- r16d: each slicer holds its own ``G``, ``3G`` and modulation, the tap
  multiples of each cycle are selected a cycle ahead into registers, and the
  setup's operand is chosen by one-hot selects decoded from the fetched
  operation (8 threads). This is the RTL of commit ``cfa7dab``.

The keep attribute stops synthesis from merging the copies. A fourth
step, a registered copy of each state's chosen point per lane, was not
made. It would move about 0.4 ns of select into the third cycle, whose
compare and select into the steering registers misses by 1.919 ns on the
r16d placement, no better than the first cycle it would help.

3. Results
==========

Slack is from ``scripts/placed_timing.tcl`` on the detailed placement with
ideal clocks, worst over the slow and fast corners, before hold repair. The
figures are given in the following table.

======================================  ============  ============  ============  ============
Figure                                  r15           r16           r16b          r16d
======================================  ============  ============  ============  ============
placed setup, 7.8125 ns (ns)            -3.497        -2.589        -2.435        -2.060
placed TNS (ns)                         -4,483        -3,000        -2,657        -2,175
placed hold, before repair (ns)         -0.547        -0.451        -0.446        -0.446
setup repair at placement (ns)          -             -3.993 to     -3.463 to     -3.204 to
                                                      -2.489        -2.282        -1.996
worst endpoint                          lane steer    lane ``W``    front         lane ``z``
======================================  ============  ============  ============  ============

The repair figures are those of the repair's own table, at the start of
its run and after its last iteration, before legalization. A second repair
of the r16d global placement with 2,000 iterations held at -1.99 ns from
its 700th iteration on and was stopped at its 936th, so the iteration
limit is not what stops the repair. The worst paths
of the r16d placement lie in all three cycles of the loop and in the front's
shared multiplier, within 0.5 ns of each other::

    u_trellis.u_lanes.residual[145]$_DFF_P_/D     -2.060   cycle 1
    u_trellis.u_front.product_i[26]$_DFF_P_/D     -2.013   front multiplier
    u_trellis.u_lanes.g_state[*].steer            -1.919   cycle 3
    u_trellis.u_acs.record[*]                     -1.877   cycle 2
    u_trellis.g_state[*].u_slice.term[*]          -1.845   cycle 2
    u_trellis.g_state[*].u_energy.energy[*]       -1.552   cycle 2

The first cycle's path now starts at a state's own phase flag and spends
about 2.4 ns selecting the winner's point and spreading it to the state's
six lanes before the lane's sum begins. What is left is the loop itself: its
pieces no longer wait on shared registers, but every cycle still crosses a
trellis whose registers alone cover 0.39 mm2.

The sign-off size check on the r16d netlist counts 137,500 cells, buffers
and ties aside, and 11,374 registers (143,767 and 10,751 in run r15). The registers grew
by the copies and the registered tap multiples. The trellis alone, mapped
as the flow maps it (``make trellis-size`` on commit ``cfa7dab``), is given
in the following table in cells with ABC's buffers, beside run r15.

=======================  ============  ============
Submodule                r15           r16
=======================  ============  ============
setup                    9,682         8,967
front                    12,085        12,230
feedback lanes           41,725        43,885
energy, four             10,412        11,488
slicers, four            29,636        30,104
add-compare-select       20,031        16,344
control                  1,356         1,352
total                    124,927       124,371
without buffers          110,527       109,556
=======================  ============  ============

The add-compare-select lost the shift and clamp of ``Z`` to the energy
units and the setup its decoded operand select. The trellis accounts for
about 1,000 of the 6,267 cells that the block lost; where the rest come
from was not traced.

4. Density, congestion and trial tree
=====================================

``make density-map`` (``scripts/density_map.tcl``, 100 µm bins) is a
report without a verdict. It stops with an error on a database with an
unplaced cell, as it did on the floorplan of r16d. On the r16d placement it
reads a densest bin of 0.75, no bin above 0.85 and one below
0.20, and 0.63 of the free area used in the west half against 0.59 in the
east. The detector's registers centre at x = 452 µm, the trellis's at
1,430 µm, the traceback and output at 2,413 and 2,455 µm, and the
registers, AHB slave and bridge along the north edge (y = 1,604 to
1,689 µm), as the floorplan places them.

Global routing of the r16 placement after the flow's tree and hold repair
(``do-5_1_grt``, 4 threads, 22.5 minutes) needed all 30 of its extra
iterations and ended with no overflow. Its congestion reports shrank from
4,952 lines after five iterations to 108 after twenty. The last ones lie at
the mouth of the channel between the burst SRAM pair and the west edge, at
the east side of that pair and beside the reorder SRAMs::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          334347        226450           67.73%             0 /  0 /  0
    Metal3          619462        423787           68.41%             0 /  0 /  0
    Metal4          819452        297647           36.32%             0 /  0 /  0
    Metal5         1044828        303461           29.04%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 12093105 um

On the r16d placement with its first tree, global routing ended with no
overflow after 16 extra iterations in 9 minutes, with 66.4% of Metal2 and
67.4% of Metal3 used and 11.78 m of wire, and its antenna repair then
inserted 321 diodes.

The flow's clock stage (``do-cts``, 4 threads) built the tree of
``flow/clock_tree.tcl`` on the r16d placement and added 1,005 hold
buffers. ``make check-insertion`` on that database, with placement
parasitics at the slow corner, printed::

    Sinks                    11281
    Insertion delay, max     2.960 ns  u_detect.g_engine[0].u_engine.g_lane[0].u_lane.ii_low[5]$_DFF_P_/CLK
    Insertion delay, min     1.831 ns  u_burst_ram_2.u_macro/A_CLK
    SRAM clock pins, max     1.995 ns
    Skew                     1.130 ns
    FAIL  insertion delay 2.960 ns exceeds 2.7 ns

The r16 placement gave 3.162 ns on the same tree. The latest sinks are the
first engine's. The clock path to them showed the engine's gate placed
beside its enable logic at y = 1,444 µm, 737 µm north of its drive buffer
and registers, so that the gate (``sg13g2_slgcp_1``) and the buffer took
1.06 ns on that wire::

    u_detect_g_engine0_u_clock_gate_u_cell_trunk_0/X (sg13g2_buf_16)    0.124 pF   0.175   8.281
    u_detect.g_engine[0].u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)      0.124 pF   0.642   8.923
    u_detect_g_engine0_u_clock_gate_u_cell_drive/X (sg13g2_buf_16)      0.017 pF   0.418   9.341

The hook now moves the gate of each unit narrower than half the core to
the centre of its registers, with its drive buffer beside it, and the
trunk from the root runs to it. Built again on the r16d placement
(``FLOW_VARIANT=cts2``), the tree gave::

    Insertion delay, max     2.863 ns  u_detect.g_engine[0].u_engine.g_lane[0].u_lane.ii_low[5]$_DFF_P_/CLK
    Insertion delay, min     1.831 ns  u_burst_ram_2.u_macro/A_CLK
    SRAM clock pins, max     1.995 ns
    Skew                     1.032 ns
    FAIL  insertion delay 2.863 ns exceeds 2.7 ns

The gate and its buffer now take 0.62 ns, but the trunk gained two
repeaters. Below the drive buffer the engine's 2,406 registers hang on a
tree five buffers deep, 1.14 ns, so the limit is still missed by 0.163 ns.
The branch delays of the other trees were counted on the earlier RTL (run
r06) and have not been set again for this placement.

The sign-off command's gate-level check (``--only gatesim``) ran every
bench run on the synthesized netlist of r16d from three random starts and
from all ones, and all passed. Its item for the final netlist failed,
because no routed database of this RTL exists.

5. Not checked
==============

Detailed routing, extraction and sign-off of the layout have not run on
this RTL, because placed setup is still 1.7 ns from its bar. Global
routing ran with the first tree, not with the tree of the moved gates.
The branch delays of the clock tree were not set again for the new
placement, and the insertion delay misses 2.7 ns on the trial tree. The
hold figures are before repair.
