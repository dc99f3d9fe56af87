.. ============================================================================
.. r06_clock_tree.rst  core_clk tree within the insertion limit
.. ============================================================================

==============================================
Run r06: core_clk Tree Within the 2.7 ns Limit
==============================================

1. What was run
===============

The clock stage was run on the placed database of run r03, first with the
stock tree (``clock_tree_synthesis -sink_clustering_enable``, cluster size 8,
buffers 150 µm apart) and then with the flow's clock-tree hook
``flow/clock_tree.tcl`` and ``CTS_BUF_DISTANCE = 450``, through the flow's
own clock step (``do-4_1_cts``, four threads) without the timing repair of
``POST_CTS_TCL``. Each tree was measured by ``scripts/check_insertion.tcl``
at the slow corner with placement parasitics and the flow's clock wire RC.

2. Where the stock tree lost its time
=====================================

The tree builder treated the 40 clock gates as sinks of the macro tree, so
every gate was reached only at the bottom of a tree spanning the die. The
trellis gate alone drives 6,719 registers spread over the whole core, and its
own tree spans the die again, 17 to 18 buffers deep. The builder then padded
the ungated registers and the SRAMs with chains of up to 20 delay buffers to
match, which put the bulk of the registers at 4.5 ns. The latest register
path read as follows (buffer, fanout, wire length, arrival)::

    PORT             fo    2 hpwl  1000.8  -> delaybuf_183_core_clk/A       arr 0.174
    sg13g2_buf_16    fo    1 hpwl    44.2  -> delaybuf_184_core_clk/A       arr 0.375
    ...                                    (17 more delay buffers)
    sg13g2_buf_16    fo    1 hpwl    50.0  -> clkbuf_regs_0_core_clk/A      arr 2.258
    ...                                    (H-tree, 16 buffers)
    sg13g2_buf_16    fo    5 hpwl  1411.6  -> clkbuf_leaf_304_core_clk_regs/A  arr 4.972  slew 0.912
    sg13g2_buf_16    fo    8 hpwl    74.9  -> u_surv_ram_0.rdata\[24\]$_DFF_P_/CLK  arr 5.326

Three causes were read from these paths. The gated trees were stacked below
a second tree and everything else was delayed to match them. The H-tree put
a buf_16 every 150 to 270 µm, about 0.13 ns each, where the wire itself
costs little. The sparse ungated registers near the SRAM pin edges got leaf
nets up to 1,400 µm long. The port also drove 1,000 µm of wire to the tree's
root at the middle of the die.

3. The tree as built
====================

The hook places a buf_16 root at the ``core_clk`` pin. The trellis and
engine gates, whose registers span more than half the core width, move to
the root, and a trunk of buf_16 repeaters 450 µm apart runs from each to the
centre of its registers. The output and traceback gates stay beside their
enable logic and are fed by a trunk from the root. The ungated registers are
split into a west, middle and east third of the die, each with its own trunk
and tree, and every SRAM clock pin has a buf_16 beside it. The tree builder
then builds the leaf trees of these nets alone (``-clk_nets``). Short
branches get a chain of buffers at the root (12 for the table registers, 14
for the middle third, 3 west, 4 east), counted from the arrivals of the
trial trees. The ``hclk`` registers are buffered in groups of eight along
their strip, because the tree builder at 450 µm gave that root 16 loads.
The latest path now reads::

    PORT             fo    1 hpwl    21.7  -> clock_root/A                                        arr 0.027
    sg13g2_buf_16    fo    8 hpwl   145.2  -> u_detect.g_engine\[0\].u_clock_gate.u_cell/CLK     arr 0.178
    sg13g2_slgcp_1   fo    1 hpwl    20.5  -> u_detect_g_engine0_u_clock_gate_u_cell_drive/A     arr 0.415
    sg13g2_buf_16    fo    1 hpwl   475.7  -> u_detect_g_engine0_u_clock_gate_u_cell_trunk_0/A   arr 0.634
    ...                                    (2 trunk buffers)
    sg13g2_buf_16    fo    1 hpwl    15.4  -> clkbuf_0_u_detect_g_engine0_..._trunk_2_net/A     arr 1.179
    ...                                    (4 tree buffers)
    sg13g2_buf_16    fo    7 hpwl   821.8  -> clkbuf_leaf_403_u_detect_g_engine0_..._trunk_2_net/A  arr 2.390  slew 0.315
    sg13g2_buf_16    fo    3 hpwl    29.4  -> u_detect.g_engine\[0\].u_engine.tseq\[7\]$_DFFE_PP_/CLK  arr 2.614

4. Results
==========

The two trees on the same placed database are compared in the following
table. Slew is the worst register or SRAM clock pin at the typical corner
with placement parasitics. The tree builder times are those of
``clock_tree_synthesis`` alone, the session times those of a whole openroad
session with loading, detailed placement and writing.

======================================  ====================  ====================
Figure                                  Stock tree            Built tree
======================================  ====================  ====================
insertion delay, max (ns)               5.326                 2.614
insertion delay, min (ns)               4.315                 1.923 (SRAM)
skew, all sinks (ns)                    1.011                 0.692
registers, earliest to latest (ns)      4.315 to 5.326        2.09 to 2.61
SRAM clock pins, latest (ns)            4.739                 2.087
clock buffers (sg13g2_buf_16)           3,275                 2,655
largest clock fanout                    8                     8
clock pins over 150 ps, typical         2 (0.367 ns)          2 (0.304 ns)
tree builder time (s)                   137                   71
session time (s)                        205                   148
======================================  ====================  ====================

The check printed::

    Insertion delay, max     5.326 ns  u_surv_ram_0.rdata[24]$_DFF_P_/CLK
    FAIL  insertion delay 5.326 ns exceeds 2.7 ns

    Insertion delay, max     2.614 ns  u_detect.g_engine[0].u_engine.tseq[7]$_DFFE_PP_/CLK
    Insertion delay, min     1.923 ns  u_burst_ram_2.u_macro/A_CLK
    SRAM clock pins, max     2.087 ns
    Skew                     0.692 ns
    pass  insertion delay 2.614 ns within 2.7 ns

The register groups arrive at a mean of 2.24 ns (output stage) to 2.54 ns
(traceback) against a mean of 2.36 ns over all sinks, so the port
registers of the intake, scheduler and output stage lie within 0.3 ns of the
mean. The SRAM clock pins arrive 0.3 to 0.4 ns before the registers, which
adds to the read path's margin and takes from the SRAM input paths, which
have several nanoseconds to spare. The clock gating checks of the four unit
gates were no worse than with the stock tree (trellis enable -1.40 ns
against -2.43 ns, the others positive).

5. Not checked
==============

Timing repair after the tree, global and detailed routing and extraction
were not run, so the figures rest on placement parasitics with the flow's
clock wire RC (2.5 Ω/µm), which is higher than that of Metal3 to Metal5. The
trunks carry no non-default rule and no layer range yet. Two engine
registers (``u_engine.tseq[8]`` and ``tseq[13]``) hang directly on a
high-level buffer of the tree builder's engine tree and miss the 150 ps
clock-pin slew at the typical corner, as they did with the stock tree. The
branch delays are counts for this placement and must be read again after any
new placement.
