.. ============================================================================
.. r03_placement.rst  Placement of the full-size block
.. ============================================================================

======================================
Run r03: Placement of the Full Block
======================================

1. What was run
===============

The flow took the RTL of commit ``d717875`` (``ENGINES = 1``) through
synthesis, floorplan, macro and pin placement, power grid, scan flop
replacement, global placement with scan stitching, design repair and
detailed placement (``make synth``, ``make place``, eight threads). The
project's own checks then read the placed database: the floorplan and scan
check, the constraint check in both modes, the early sign-off, the placed
timing report and a trial clock tree.

2. Tool lines
=============

Synthesis and core sizing::

    Cells without buffers    184708
    Registers                 12695
    Cell area, scan             2407317 um2
    SRAM area                    410504 um2
    Core                    2824.32 x  1886.22 um at 53%

Placement::

    Scan chain 0:  1587 registers, u_burst_ram_0.rdata\[7\]$_DFF_P_ to ...
    Scan chain 7:  1586 registers, u_ahb.hrdata\[10\]$_DFFE_PN0P_ to ...
    [INFO GPL-1005] Routability final weighted congestion: 1.1960
    [INFO GPL-0106] Timing-driven: worst slack -9e-09
    Design area 3495684 um^2 66% utilization.

The stage times were 28 minutes for global placement, 10 for repair and 11
for detailed placement, 54 minutes in all with synthesis taking 10 more.

3. Checks on the placed database
================================

The floorplan and scan check passed all its items (``check_floorplan: 0
failed``): starting utilization 54.5% against 53%, 65.6% with buffers, every
SRAM in R0 or MX, every SRAM supply band crossed by Metal5 straps, pin
sides, signal layers Metal2 to Metal5, and eight chains of 1,586 or 1,587
registers with chain 7 starting on ``hclk`` registers. The constraint check
passed in the functional mode and, before the fix below, reported one
unconstrained endpoint in shift mode (``u_bridge.core_ready_q/D``, fed from
``core_rst_n`` through the reset bypass). The early sign-off first failed
``sdc`` and ``exceptions``; after the fixes below it passed ``lock``,
``constrained``, ``exceptions`` and ``sdc`` (SIGNOFF PARTIAL).

4. Diagnosis and fixes
======================

The constraints named the held registers of the bridge through their output
pins with ``-through``, and six exceptions matched no path. They now start
from the registers themselves (``u_ahb.request_*`` and
``u_bridge.response_*``). The lockup latch's bound applied in the functional
mode, where ``scan_en`` held low leaves it no path; it now applies only in
the flow. Shift mode holds both resets inactive, which removes the
unconstrained endpoint. The sign-off configuration gained budgets for
``hresetn`` and the scan ports and for every port in shift mode, and the
driver and load of every port.

The timing-driven placement saw a worst slack of about -9 ns, which is the
trellis loop (run r02), and the routability estimate stayed above 1, so a
global route of this netlist would overflow. Both follow from the trellis
size: the core is 2,824 x 1,886 µm against the plan's 1,717 x 1,145 µm. No
routing was started.

5. Slack by unit
================

The worst setup slack into the registers of each unit, from the placed
database with estimated parasitics and ideal clocks, is given in the
following table (``scripts/unit_slack.tcl``; the burst SRAM rows are the
wrapper's read register).

=======================  ===================
Registers of             Worst slack (ns)
=======================  ===================
``u_trellis``            -5.372
``u_detect``             -0.043
``u_intake``             +0.594
``u_regs``               +0.905
``u_out``                +1.274
``u_burst_ram_0``        +1.427
``u_reorder_ram_0``      +1.480
``u_surv_ram_0``         +1.733
``u_sched``              +1.885
``u_traceback``          +2.197
``u_burst_read``         +3.428
``u_ahb``                +5.869
``u_bridge``             +6.150
=======================  ===================

Every unit but the trellis is within the 5% allowance of -0.39 ns, and the
SRAM read registers keep more than 1.4 ns, as the plan's read-path budget
expected. The trellis loop alone holds the block back.

6. Not checked
==============

Global route, the congestion map of a router and the clock tree with repair
were not run on this netlist.
