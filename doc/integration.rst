.. ============================================================================
.. integration.rst  Wetherby-EQ notes for chip integration
.. ============================================================================

================================
Wetherby-EQ Integration Notes
================================

1. Design
=========

Wetherby-EQ is delivered as one hard block, ``wetherby_eq``, in IHP SG13G2.
The receiver chip carries one instance, shared by all carriers and both
receive antennas. Samples enter from the front end on the west edge, soft
words leave for the channel decoder on the east edge, and the AHB-Lite port
and the clock pins sit on the north edge. The function is specified in the
Wetherby-EQ Block Specification, and the ports, registers and behaviour at
the ports in the Wetherby-EQ Interface Specification.

The block is delivered in two revisions with the same RTL, floorplan and
pins. The first runs ``core_clk`` at 128 MHz and is built from the frozen netlist.
The second runs it at 133.3 MHz and is made from the first by timing ECO
scripts on its routed database.

Figures in these notes that no run has measured yet are targets. Measured
figures are delivered with the views.

2. Clocks
=========

The block has the two clocks given in the following table.

============  ================================  ==========================  ========================
Clock         Source                            Frequency                   Relation
============  ================================  ==========================  ========================
``core_clk``  the chip's core clock, which      128 MHz, 133.3 MHz in the   synchronous to the front
              also clocks the front end and     second revision             end and the decoder
              the decoder
``hclk``      the AHB-Lite fabric clock         50 MHz                      asynchronous to
                                                                            ``core_clk``
============  ================================  ==========================  ========================

The target for the ``core_clk`` insertion delay inside the block is at most
2.7 ns at the slow corner. The front end and the decoder build their
``core_clk`` trees to the same insertion delay, so that the sample and soft
interfaces stay synchronous without retiming. The mean insertion delay
measured at the slow and fast corners is delivered with the Liberty view,
and the neighbours build to that figure. The ``hclk`` tree has no insertion
target, and its measured delay is delivered in the same way.

In scan shift mode both clock pins carry the same 25 MHz shift clock, in
phase at the pins, because scan chain 7 passes from ``hclk`` flops to
``core_clk`` flops.

3. Resets
=========

The two resets are independent and need no order. They are listed in the
following table, and their effect at the ports is specified in the Interface
Specification, section 6.3.

===============  ========================  ===========================================
Reset            Assertion                 Release
===============  ========================  ===========================================
``core_rst_n``   asynchronous, any time    asynchronous at the pin, retimed inside the
                                           block by two ``core_clk`` edges
``hresetn``      as AHB-Lite defines it    synchronous to ``hclk``, from the system
===============  ========================  ===========================================

``core_clk`` must run for the release of ``core_rst_n`` to take effect.
While ``core_rst_n`` is low, and for a few ``hclk`` cycles after it rises,
every AHB-Lite transfer receives ERROR. Software that releases the core
reset therefore polls ``STATUS`` until an access completes with OKAY, and
then clears ``STATUS.CORE_RESET``. A transfer in the first ``hclk`` cycle
after ``hresetn`` rises is accepted.

In shift mode ``test_mode`` bypasses the core reset synchronizer, so
``core_rst_n`` reaches the core flops directly and is held high during shift,
as is ``hresetn``.

4. Port timing
==============

The port budgets are given in the following table. Each counts from the mean
arrival of the interface's clock at the block's registers, and the minimum
delays are 0 ns.

===============  ==============  ============  ==============  ===============  ==========
Interface        Ports           Clock         Input (ns)      Output (ns)      Edge
===============  ==============  ============  ==============  ===============  ==========
Sample input     ``smp_*``       ``core_clk``  2.8             2.8              west
Soft output      ``soft_*``      ``core_clk``  3.0             3.0              east
AHB-Lite         ``ahb_*``       ``hclk``      9.0             9.0              north
===============  ==============  ============  ==============  ===============  ==========

An input budget is the time that the neighbour may take after the clock edge
to bring a signal to the pin, and the block uses the rest of the cycle. An
output budget is the time that the neighbour keeps for itself after the pin,
so the block drives each output by the period less that budget. The budgets
are the same in both revisions. With minimum delays of 0 ns, each side meets
its own hold time without help from the other. ``hresetn`` is timed as an
input on ``hclk`` like the AHB-Lite inputs. ``core_rst_n`` is asynchronous.

5. Scan
=======

The block has full scan in eight chains, stitched after placement, with the
ports given in the following table on the south edge.

=================  ====  =====================================================
Port               Dir   Function
=================  ====  =====================================================
``scan_en``        in    shift enable
``test_mode``      in    opens every clock gate and bypasses the core reset
                         synchronizer
``scan_in[7:0]``   in    chain inputs
``scan_out[7:0]``  out   chain outputs
=================  ====  =====================================================

The block is used in two modes. In the functional mode ``scan_en`` and
``test_mode`` are held low. In the shift mode both are held high and the
clocks run at 25 MHz. The target is about 750 flops in each chain, and the
order of every chain is in the delivered netlist.

6. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal, and
the SRAM arrays share ``VDD``. Timing is signed off at the slow corner
(1.08 V, 125 °C) and at the fast corner. The supply pins are the block's
horizontal TopMetal2 straps, 4.0 µm wide at a pitch of 100.8 µm for each net
(Block Specification, section 13.1).

The chip's grid connects to every strap. The block's budget of 3% static
drop on each rail counts from these pins. The drop in the chip's grid up to
the pins adds to it, so it is taken from the chip's own share of the supply
tolerance. Inside its outline the block uses Metal1 to Metal5 for signals and
TopMetal1 and TopMetal2 for the grid, so chip signals do not cross it.

7. Hand-off views
=================

Each revision is delivered as the set of views in the following table, built
by the Makefile from a clean checkout of the block's repository.

============  ==================================================================
View          Content
============  ==================================================================
GDS           the full layout, SRAM macros included
LEF           abstract of the outline, pins, supply straps and obstructions
Liberty       timing model of the ports at the slow and fast corners, which
              carries the clock insertion delays
Netlist       gate-level Verilog with the scan chains stitched
SPEF          parasitics of the routed block from the flow's own extraction, one
              RC corner
SDC           the flow's constraints of the final database, and the block's
              constraint file, which gives the functional and shift modes
============  ==================================================================

Each corner's Liberty view is written in a session that loads only that
corner, because with both loaded the fast view takes the slow corner's
clock-to-output times. Both views are timed on that one extraction,
so they are estimates next to the sign-off timing, which extracts each
corner with its own RC. The views are written from constraints that keep
the ports' driving cell, which adds that cell's delay to each input arc.

The 133.3 MHz set comes with the ECO scripts that made it from the 128 MHz
database. Its constraints differ from the first set only in the
``core_clk`` period, which the block's constraint file takes from
``CORE_PERIOD`` (7.8125 ns unless set).

8. Targets
==========

The figures that chip integration depends on are targets until a run
measures them. They are given in the following table.

=========================================  ==========================================
Figure                                     Target
=========================================  ==========================================
core size                                  about 1,717 x 1,145 µm, recomputed from the
                                           first synthesis
cells                                      about 31,000 and seven SRAMs
``core_clk`` insertion delay               at most 2.7 ns at the slow corner
static drop                                at most 3% on each rail
burst interval                             at most 800 ``core_clk`` cycles
setup and hold slack                       positive at both corners, in both revisions
=========================================  ==========================================

The measured figures are far from the first two targets. The views written
so far are those of the earlier RTL (run r13), whose core is 2,918 x 1,947 µm
with 204,480 cells. The present RTL, with the narrow trellis, gives a core of
2,544 x 1,697 µm and 137,500 cells at placement (run r16), and its views
have not been written.
