.. ============================================================================
.. integration.rst  Wetherby-EQ notes for chip integration
.. ============================================================================

================================
Wetherby-EQ Integration Notes
================================

1. Overview
===========

Wetherby-EQ, block ``wetherby_eq``, is the blind modulation detector and
EGPRS2 equalizer of the GSM/EDGE base-station receiver. It is delivered as one
hard block in IHP SG13G2, and the receiver chip carries one instance, which
serves all carriers and both receive antennas. Samples arrive from the front
end on a valid/ready stream at the west edge, and soft words leave for the
channel decoder on a second valid/ready stream at the east edge. The AHB-Lite
register port, the clocks and the resets sit at the centre of the north edge,
and the scan ports at the centre of the south edge. The function is specified
in the Wetherby-EQ Block Specification, and the ports, registers and the
behaviour seen at them in the Wetherby-EQ Interface Specification.

The main figures of the block are given in the following table.

==================  ==========================================================
Item                Value
==================  ==========================================================
Top module          ``wetherby_eq``, parameter ``ENGINES`` = 1
Outline             2,963.04 x 1,988.28 µm in the placed database
Memories            three ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and four
                    ``RM_IHPSG13_1P_256x32_c2_bm_bist``, single-port
Clocks              ``core_clk`` at 128 MHz or 133.3 MHz, ``hclk`` at 50 MHz,
                    asynchronous to each other
Signal pins         229, on Metal2 and Metal3
Supply pins         ``VDD`` and ``VSS``, horizontal TopMetal2 straps
Signal routing      Metal2 to Metal5, with Metal1 inside the cells
Power grid          Metal1, Metal5 over the SRAMs, TopMetal1 and TopMetal2
Timing corners      slow (1.08 V, 125 °C) and fast (1.32 V, -40 °C)
==================  ==========================================================

Two revisions are delivered, at 128 MHz and at 133.3 MHz. They share the RTL,
floorplan, pins, clock tree and scan chains (section 9).

2. Pin map
==========

Every signal pin lies on the die edge. Pins on the west and east edges are on
Metal3, and pins on the north and south edges on Metal2. These are the IHP
SG13G2 platform's horizontal and vertical pin layers, which the flow settings
keep (Block Specification, section 12.3). The flow's pin script gives each
interface a window relative to the centre of its edge, and the pin placer
places the pins inside it. The windows and the spans that the pins occupy in
the placed database are given in the following table. Positions are measured
along the edge from the lower-left corner of the die.

=====  ======  ==========================  ====  ====================  ====================
Edge   Layer   Ports                       Pins  Window (µm)           Placed (µm)
=====  ======  ==========================  ====  ====================  ====================
West   Metal3  ``smp_*``                     64  874.14 to 1,114.14    874.86 to 927.78
East   Metal3  ``soft_*``                    49  874.14 to 1,114.14    874.86 to 915.18
North  Metal2  ``ahb_*``, west half          47  1,331.52 to 1,451.52  1,406.88 to 1,451.04
North  Metal2  ``hclk``, ``hresetn``          2  1,455.52 to 1,467.52  1,466.40, 1,467.36
North  Metal2  ``core_clk``                   1  1,475.52 to 1,487.52  1,487.52
North  Metal2  ``core_rst_n``                 1  1,495.52 to 1,507.52  1,506.72
North  Metal2  ``ahb_*``, east half          47  1,511.52 to 1,631.52  1,587.36 to 1,631.52
South  Metal2  ``scan_*``, ``test_mode``     18  1,421.52 to 1,541.52  1,422.24 to 1,541.28
=====  ======  ==========================  ====  ====================  ====================

The sample and soft windows are 240 µm high at mid-height, the clock and reset
windows 12 µm wide, and the scan window 120 µm wide at the centre of the south
edge. Each AHB-Lite window spans 30 µm to 150 µm from the centre of the north
edge. Every pin is a rectangle 0.20 µm wide along the edge that reaches
0.72 µm into the die.

The AHB-Lite ports are split between their two windows in the database's port
order. The west window holds ``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_hrdata[31:10]`` and ``ahb_hrdata[5:0]``. The east window holds
``ahb_hrdata[9:6]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite`` and
``ahb_irq``.

The windows follow the die size, which the flow derives from the synthesized
area. The LEF view of the release therefore gives the final position of every
pin, and the two revisions share it.

3. Clocks
=========

The block has the two clocks given in the following table. Every signal that
crosses between them is synchronized inside the block (Block Specification,
section 11.4). The chip therefore needs no timing relation between them in the
functional mode.

============  ============  ============================  ==========  ===========  ===========
Clock         Pin           Functional period             Shift       Setup        Hold
                                                          period      uncertainty  uncertainty
============  ============  ============================  ==========  ===========  ===========
``core_clk``  ``core_clk``  7.8125 ns (128 MHz) in the    40 ns       0.25 ns      0.05 ns
                            first revision, 7.5 ns
                            (133.3 MHz) in the second
``hclk``      ``hclk``      20 ns (50 MHz)                40 ns       0.6 ns       0.05 ns
============  ============  ============================  ==========  ===========  ===========

``core_clk`` also clocks the front end and the channel decoder. ``hclk`` is
the AHB-Lite fabric clock. ``hclk`` may stop between transfers; the sample and
soft streams do not use it. Every mode applies a derate of 0.95 to early and
1.05 to late cell and net delays.

3.1 Insertion delay
-------------------

The ``core_clk`` tree reaches every ``core_clk`` register, the seven SRAM
clock pins, the unit clock gates and the scan lockup latch, from a root buffer
beside the ``core_clk`` pin. Its insertion delay must be at most 2.7 ns at the
slow corner. The front end and the channel decoder build their ``core_clk``
trees to the same insertion delay, so that the sample and soft interfaces stay
synchronous without retiming.

The figure to build to is the mean arrival of ``core_clk`` at the block's
registers, at the slow and the fast corner. On the routed database of run r18
(128 MHz, before its ECO), with the flow's extraction at the slow corner, the
latest ``core_clk`` register is reached at 2.639 ns, the earliest sink (an
SRAM clock pin) at 1.726 ns, and every SRAM clock pin by 1.970 ns. On the
128 MHz revision of run r25 the sign-off command reports a ``core_clk``
arrival (its figures ``clock_arrival_core_clk`` and ``clock_latency_ns``) of
2.172 ns at the slow, 1.415 ns at the typical and 0.984 ns at the fast
corner, a register skew of 0.798 ns and a port-register skew of 0.448 ns
(latest port register ``u_intake.wr_en[2]`` at 2.621 ns, slow corner); the
project's own check reads the latest register at 2.645 ns on the 128 MHz
revision of run r33 and 2.644 ns on its 133.3 MHz revision, within the 2.7 ns
bar. No revision is signed
off (section 11), so these are the figures of the last database that the
command reported them for, not of a released one. The ``hclk`` arrival there is
0.561 ns at the slow, 0.350 ns at the typical and 0.229 ns at the fast
corner. The ``hclk`` tree has no insertion target; the AHB-Lite budgets count
from its measured mean arrival.

4. Port timing
==============

The constraint file sets every port budget against the mean arrival of the
interface's clock at the block's registers. Its reference is the register
whose clock arrival lies nearest that mean. A budget therefore counts from the
clock edge as it reaches the block's registers, not from the clock pin. A
neighbour whose tree has the same insertion delay launches and captures on
that same edge. The data port budgets are given in the following table, as
the constraint file sets them. They are the same in both revisions.

=============  ====  ============  ========  ========  ==========================================
Interface      Dir   Clock         Max (ns)  Min (ns)  Ports
=============  ====  ============  ========  ========  ==========================================
Sample input   in    ``core_clk``       2.8       0.0  ``smp_valid``, ``smp_data[47:0]``,
                                                       ``smp_sob``, ``smp_timeslot[2:0]``,
                                                       ``smp_tsc[2:0]``, ``smp_carrier[6:0]``
Sample input   out   ``core_clk``       2.8       0.0  ``smp_ready``
Soft output    in    ``core_clk``       3.0       0.0  ``soft_ready``
Soft output    out   ``core_clk``       3.0       0.0  ``soft_valid``, ``soft_data[31:0]``,
                                                       ``soft_mod[1:0]``, ``soft_sob``,
                                                       ``soft_eob``, ``soft_timeslot[2:0]``,
                                                       ``soft_carrier[6:0]``, ``soft_lowq``
AHB-Lite       in    ``hclk``           9.0       0.0  ``ahb_hsel``, ``ahb_haddr[11:0]``,
                                                       ``ahb_htrans[1:0]``, ``ahb_hwrite``,
                                                       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
                                                       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
                                                       ``ahb_hready``, ``hresetn``
AHB-Lite       out   ``hclk``           9.0       0.0  ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
                                                       ``ahb_hresp``, ``ahb_irq``
=============  ====  ============  ========  ========  ==========================================

An input budget is the time after the clock edge that the neighbour may take
to bring a signal to the pin. An output budget is the time that the neighbour
needs after the pin, up to its own capturing edge. With minimum delays of
0 ns, each side meets its own hold time without help from the other.
Because ``hresetn`` is released synchronously to ``hclk``, it is timed like
an AHB-Lite input.

Every input is driven by an ``sg13g2_buf_4`` (pin ``X``) and every output
carries a load of 0.010 pF in the sign-off timing.

The reset and scan ports are constrained in each mode as given in the
following table.

=================  ==================================  ==============================
Port               Functional mode                     Shift mode
=================  ==================================  ==============================
``core_rst_n``     at most 5.0 ns from the pin to      held at 1
                   every register it reaches, without
                   clock latency, no hold check
``hresetn``        9.0 / 0.0 ns on ``hclk``, and at    held at 1
                   most 14.0 ns into ``core_clk``
                   registers, no hold check there
``scan_en``        held at 0                           10.0 / 0.0 ns on ``core_clk``
``test_mode``      held at 0                           held at 1
``scan_in[6:0]``   2.0 / 0.0 ns on ``core_clk``        10.0 / 0.0 ns on ``core_clk``
``scan_in[7]``     2.0 / 0.0 ns on ``hclk``            10.0 / 0.0 ns on ``hclk``
``scan_out[7:0]``  2.0 / 0.0 ns on ``core_clk``        10.0 / 0.0 ns on ``core_clk``
=================  ==================================  ==============================

The bound on ``hresetn`` into ``core_clk`` is the 9.0 ns AHB-Lite budget plus
the 5.0 ns reset bound, because ``hresetn`` also resets the bridge's
``core_clk`` half through a synchronizer. The 10.0 ns scan budget is a
quarter of the 40 ns shift period.

5. Resets
=========

The block has two active-low resets, which act independently and need no
order. They are given in the following table, and their effect at the ports
is specified in the Interface Specification, section 6.3.

===============  ==================  ================================  ===============================
Reset            Assertion           Release                           Resets
===============  ==================  ================================  ===============================
``core_rst_n``   asynchronous, at    asynchronous at the pin, retimed  the whole ``core_clk`` domain,
                 any time            by two ``core_clk`` edges in      and sets the core-reset flag
                                     ``u_core_rst_sync``               of the ``hclk`` half
``hresetn``      asynchronous, as    synchronous to ``hclk``, from     the ``hclk`` half of the AHB-Lite
                 AHB-Lite defines    the system                        slave and, through a two-register
                 it                                                    synchronizer on ``core_clk``, the
                                                                       bridge's ``core_clk`` half
===============  ==================  ================================  ===============================

The core-reset flag's synchronizers have no reset. ``hclk`` must therefore
run for at least two cycles while ``hresetn`` is low, and both clocks must run
for the block to leave a core reset.

5.1 First access after each reset
---------------------------------

No port accepts a transfer while the logic behind it is in reset. The first
access that each port accepts after each reset is given in the following
table.

===============  ===========  ==============================================================
Reset released   Port         First access
===============  ===========  ==============================================================
``core_rst_n``   sample       ``smp_ready`` is low during the reset and in the first cycle
                 input        after the internal release. It can rise at the earliest after
                              the third ``core_clk`` edge that follows the rise at the pin,
                              with ``CTRL.ENABLE`` at its reset value of 1.
``core_rst_n``   soft output  ``soft_valid`` is low during the reset and stays low until a
                              burst has been processed.
``core_rst_n``   AHB-Lite     The core-reset flag is set within three ``hclk`` cycles of the
                              fall of ``core_rst_n`` and cleared at most five ``hclk`` cycles
                              after its rise. Every transfer receives ERROR while it is set,
                              and a transfer that starts after it clears is executed normally.
``hresetn``      AHB-Lite     A transfer in the first ``hclk`` cycle after the rise is
                              accepted. ``ahb_hreadyout`` stays low in its data phase until
                              the ``core_clk`` half has answered.
``hresetn``      sample and   not affected
                 soft
===============  ===========  ==============================================================

Software that releases the core reset polls a register until an access
completes with OKAY, and then writes 1 to ``STATUS.CORE_RESET`` to clear it.
An access that was answered ERROR leaves nothing written after the reset.
Bursts that were in the block when ``core_rst_n`` fell are lost.

6. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM pins ``VDD!``
and ``VDDARRAY!`` connect to ``VDD`` inside the block, and ``VSS!`` to
``VSS``. The block's supply pins are its horizontal TopMetal2 straps, which
run the full width of the core. In the placed database they are as given in
the following table.

=======  ======  =========  ===============  =========================
Net      Straps  Width      Pitch, each net  Lowest and highest strap
=======  ======  =========  ===============  =========================
``VSS``  26      4.0 µm     75.6 µm          y 26.72 µm and 1,916.72 µm
``VDD``  26      4.0 µm     75.6 µm          y 64.52 µm and 1,954.52 µm
=======  ======  =========  ===============  =========================

Strap positions are given at the lower edge of each strap. The straps run in x
from 15.36 µm to 2,947.68 µm, and a ``VDD`` strap lies 37.8 µm above each
``VSS`` strap. Under them the grid uses the layers of the following table
(Block Specification, section 13.1).

==========  ==========  ===============================  ========  ===============
Layer       Direction   Use                              Width     Pitch, each net
==========  ==========  ===============================  ========  ===============
Metal1      horizontal  cell rails                       0.44 µm   7.56 µm
Metal5      horizontal  straps over each SRAM            2.2 µm    30 µm
TopMetal1   vertical    straps over the whole core       4.0 µm    75.6 µm
TopMetal2   horizontal  straps, the block's supply pins  4.0 µm    75.6 µm
==========  ==========  ===============================  ========  ===============

The supply is assumed to be fed from the chip's grid over every strap, along
its length. A strap fed only at its ends would carry the current of its rows
along the whole core width, a drop that the flow's analysis does not include.

The static drop is limited to 3% of 1.08 V, 32.4 mV on each rail, counted from
the TopMetal2 pins to the cells (Block Specification, section 13.2). The drop
in the chip's grid up to the pins adds to it and has to come from the chip's
own share of the supply tolerance.

The flow's own static IR-drop analysis is run with its default supply points.
It places its voltage sources on the TopMetal2 straps themselves. It
therefore shows the block's own drop from its pins to the cells, and nothing
of the chip grid's drop up to the pins. It is a static analysis and says
nothing of dynamic drop.

On the routed database of run r18 that analysis, at the slow corner with
the flow's default activity and its 1.2 V supply, reads 1.43 W, an average
drop of 1.7 mV on ``VDD`` and 1.8 mV on ``VSS``, and worst drops of 84.6 mV
on ``VDD`` and 127.4 mV on ``VSS``. The worst values lie in small spots on
the rows, most near the north edge, where the clock root, the unit clock
gates and the clock branch delay chains stand close together. They exceed
the 3% budget, and the budget is judged by the sign-off run, which has not
read this database.

7. Scan and test mode
=====================

The block has full scan in eight chains, stitched in placement order after
global placement. Every register is a scan flop, and the chains are as given
in the following table.

=======  ================  =================  ================================================
Chain    Input             Output             Registers
=======  ================  =================  ================================================
0 to 6   ``scan_in[n]``    ``scan_out[n]``    ``core_clk`` registers only
7        ``scan_in[7]``    ``scan_out[7]``    ``hclk`` registers, the lockup latch, then
                                              ``core_clk`` registers
=======  ================  =================  ================================================

The stitching cuts the registers into chains whose lengths differ by at most
one register. Chain 7 passes from the ``hclk`` to the ``core_clk`` registers
through the lockup latch ``scan_lockup_latch`` (``sg13g2_dllrq_1``), which is
transparent while ``hclk`` is low. It holds the last ``hclk`` register's data
for half a cycle, so the first ``core_clk`` register captures it without a
hold race between the two trees. No chain ends on a synchronizer's first
stage. The order of every chain follows from the scan connections of the
netlist, and the flow also writes it as a list, ``scan_chains.txt``, beside
the database.

The block is used in the two modes given in the following table. The
constraints define no capture mode.

==========  ===========  =============  ==============  =================  ==============
Mode        ``scan_en``  ``test_mode``  Resets          ``core_clk``       ``hclk``
==========  ===========  =============  ==============  =================  ==============
functional  0            0              in use          7.8125 or 7.5 ns   20 ns
shift       1            1              both held at 1  40 ns (25 MHz)     40 ns (25 MHz)
==========  ===========  =============  ==============  =================  ==============

``test_mode`` opens every clock gate (``sg13g2_slgcp_1``) and bypasses the
core reset synchronizer and the bridge's two reset synchronizers, so that the
reset pins reach the registers directly. Because chain 7 passes from ``hclk``
to ``core_clk`` registers, the shift-mode constraints give both clocks the same
40 ns period and waveform. The tester drives both pins in phase from one
25 MHz shift clock.

In the functional mode the latch's path to the first ``core_clk`` register of
chain 7 carries no data, because ``scan_en`` is low. It is bounded by 7.5 ns
without clock latency and has no hold check, like every crossing between the
clocks.

8. SRAMs
========

The seven SRAMs are kit macros, each behind a wrapper that registers its read
data with no logic in between. In the placed database they stand as given in
the following table, with the lower-left corner of each macro.

======================  ===================================  ======  ======================
Instance                Macro                                Orient  Lower left (µm)
======================  ===================================  ======  ======================
``u_burst_ram_0``       ``RM_IHPSG13_1P_256x48_c2_bm_bist``  MX      15.78, 15.12
``u_burst_ram_1``       ``RM_IHPSG13_1P_256x48_c2_bm_bist``  R0      115.62, 869.40
``u_burst_ram_2``       ``RM_IHPSG13_1P_256x48_c2_bm_bist``  MX      115.62, 997.92
``u_surv_ram_0``        ``RM_IHPSG13_1P_256x32_c2_bm_bist``  MX      2,530.02, 15.12
``u_surv_ram_1``        ``RM_IHPSG13_1P_256x32_c2_bm_bist``  R0      2,530.02, 1,852.20
``u_reorder_ram_0``     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  R0      2,431.14, 869.40
``u_reorder_ram_1``     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  MX      2,431.14, 997.92
======================  ===================================  ======  ======================

The 256x48 macro is 596.48 x 118.78 µm and the 256x32 macro 416.64 x
118.78 µm. Each macro instance inside its wrapper is named ``u_macro``. The
macros are single-port. They have an A port only, and no B-port pin such as
``B_DLY`` exists. The wrappers drive the macro pins as given in the following
table.

==============================  ================================================
Macro pins                      Driven by
==============================  ================================================
``A_CLK``                       ungated ``core_clk``, through a buffer of its own
``A_MEN``                       the wrapper's enable
``A_WEN``                       the enable and the write flag
``A_REN``                       the enable and the inverse of the write flag
``A_ADDR``, ``A_DIN``           the wrapper's address and write data
``A_BM``                        tied to all ones
``A_DLY``                       tied to 1, the kit's recommended setting
every ``A_BIST_*`` pin          tied to 0, which disables the BIST port and
                                holds ``A_BIST_CLK`` low
``A_DOUT``                      the wrapper's read data register, which takes no
                                reset
==============================  ================================================

The block has no memory BIST access. The BIST ports are tied inactive inside
the wrappers, and none of them reaches a block pin. The arrays can therefore
be exercised only through the burst flow. The macros are not part of the scan
chains, but the registers around them are. Clock to data out is 5.32 ns at the
slow corner (Block Specification, section 10).

9. Revisions
============

Two revisions are delivered from the same RTL. The base flow lays out the RTL
frozen at commit ``d641da1``, and scripts on the routed database make the rest:
a scripted ECO, a timing ECO round at 7.8125 ns, and a functional ECO that
carries the RTL mends made after the freeze (commits ``af339aa`` and
``d569c10``) onto it. Each revision is a
timing round on that functional ECO's database. The floorplan, macros, pins,
clock tree and scan chains are therefore the same in both. The revisions are
given in the following table.

=========  =============  ===================================  ========================
Revision   ``core_clk``   Built by                             Sign-off configuration
=========  =============  ===================================  ========================
128 MHz    7.8125 ns      a second round at 7.8125 ns          ``wetherby_eq``
                          (``make eco-128m``, variant
                          ``mend128t``)
133.3 MHz  7.5 ns         a round at 7.5 ns                    ``wetherby_eq-eco``
                          (``make eco-133``, variant
                          ``eco133``)
=========  =============  ===================================  ========================

An ECO round may resize, buffer or add cells on at most 3% of the instances
and move at most 2%, and it adds or removes no flop. Each round is proved
equivalent to the unchanged RTL and signed off again (Block Specification,
section 16). The sign-off of the 133.3 MHz revision holds the ports, logic,
clock tree, pins, pin order and outline of the 128 MHz database.

The constraints of the two revisions differ only in the ``core_clk`` period,
which the block's constraint file takes from ``CORE_PERIOD`` (7.8125 ns unless
set, 7.5 ns for the second revision). The ``hclk`` period, the shift periods
and every port budget are the same. The chip floorplan therefore needs no
change between the revisions. Only the GDS, netlist, SPEF, Liberty and
functional SDC differ.

10. Hand-off views
==================

Each revision is delivered as the set of views given in the following table,
built by the Makefile from a clean checkout of the block's repository.

=========  ================================  =====================================================
View       Sets                              Content
=========  ================================  =====================================================
GDS        one                               the full layout, SRAM macros included
LEF        one                               outline, signal pins, TopMetal2 supply straps and
                                             obstructions
Netlist    one                               gate-level Verilog with the scan chains stitched
SPEF       one per corner, slow, typical     parasitics of the routed block from the sign-off
           and fast                          extraction, each corner with its own RC
SDC        one per mode, functional and      the block's constraints at the revision's period
           shift
Liberty    one per corner, slow, typical     timing model of the ports in the functional mode,
           and fast                          with the clock insertion delays
=========  ================================  =====================================================

Each corner's Liberty view is written in a session that loads only that
corner, because with both corners loaded the fast view takes the slow corner's
clock-to-output times. The views are written from constraints without the
ports' driving cell, because that cell's delay would otherwise be added to
every input arc, on top of the chip's own driver. ``make views`` writes them
with ``flow/write_view.tcl``, one session for each corner's Liberty view and
one for each mode's SDC, from the sign-off run's extraction of the revision.

11. Sign-off status
===================

Neither revision is signed off, and there is no release run. The following
table gives the sign-off state of each revision of run r33.

==========  =======================================  ====================================
Revision    Sign-off command                         Misses and unjudged items
==========  =======================================  ====================================
128 MHz     one whole run on run r33's database:     size 201,812 cells against 180,000;
            SIGNOFF OPEN, 27 checks passed; hold     setup -0.881 ns at the slow corner
            +0.080 ns, power 206.6 mW, drop 2.05     in the trellis recursion
            mV
133.3 MHz   not run on run r33's database            setup -1.137 ns at 7.5 ns on the
                                                     round's estimate; every check
                                                     unjudged
==========  =======================================  ====================================

The size limit is the specification's, 180,000 cells; the block's synthesis
holds 201,812.
