.. ============================================================================
.. r19_eco.rst  Scripted ECO on run r18's routed database
.. ============================================================================

===================================================
Run r19: Scripted ECO on Run r18's Routed Database
===================================================

1. Start
========

Run r19 is ``make eco`` (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/eco_antenna.tcl``, then the flow's final report and GDS stages) on
the routed base database of run r18 (RTL of the frozen commit
``d641da1``), with the scripts of commit ``3d178ad`` and eight threads. It
reads the sign-off command's own extraction of that database at the slow
and fast corners (run r18, section 7). Its first timing report in the
ECO's session gives the sign-off figures again: setup -1.708 ns (TNS
-776.1 ns), hold -0.020 ns, and 128 pins over the slew, capacitance or
fanout limits.

2. Edits and repairs
====================

The steps and what each changed are given in the following table, with the
ECO session's own timing after each (sign-off extraction for the nets that
no step touched, placement estimates for the others).

=============================================  =================================================  ===========  ========  ===========
Step                                           Change                                             WNS (ns)     TNS (ns)  Hold (ns)
=============================================  =================================================  ===========  ========  ===========
Start (sign-off extraction)                    -                                                  -1.708       -776.1    -0.020
Antenna diodes before the edits                6 diodes on the 4 nets over the rule               -            -         -
Clock fanout, groups of at most eight          22 sibling buffers under six region trees' first   -1.708       -774.7    -0.629
                                               buffers (32 and 16 loads)
Clock sinks over 0.15 ns slew (slow corner)    25 sinks in ``u_out``, ``u_trellis`` and ``u_reorder_ram_1``
                                               get a buffer of their own
Scan chain 7 feeder                            none needed (the latch is fed by
                                               ``u_ahb.request_wdata[30]``)
Design repair, transition target 1.0 ns,       2,177 slew, 49 fanout and 19 capacitance           -1.126       -572.8    -0.629
fanout limit 8                                 violations; 1,644 cells resized, 1,048 buffers
Setup repair, 1,000 iterations at most         63 buffers removed, 192 inserted, 412 cells        -0.583       -312.3    -0.629
                                               resized, 275 pin swaps; stopped at about 720
                                               (RSZ-0062)
Hold repair, margin 0.05 ns                    248 endpoints, 137 hold buffers                    -0.583       -312.3    +0.050
Endpoint delay cells                           none needed                                        -0.583       -312.3    +0.050
=============================================  =================================================  ===========  ========  ===========

The clock fanout edit's hold figure comes from the sinks that the clock
slew edit gave buffers of their own: their registers in ``u_out`` now see
the clock earlier, and the paths from them into ``u_reorder_ram_1``'s
address and data inputs missed hold by up to 0.629 ns until the hold
repair.

Legalization moved or placed 3,532 cells with every other cell locked
(average displacement 0.1 µm, largest 148.3 µm), and 8,120 nets lost
their wires for the incremental global route.

3. Routing and antennas
=======================

The detailed routing of the changed nets (``flow/eco_route.tcl``) met no
pin without an access point (DRT-1231, which stopped run r14's ECO) and
ended with no violation after its stubborn-tile iteration (36,939
violations after the first iteration, 4,005 after the third), in 50
minutes on eight threads. The router's check then found 98 nets over the
antenna rule. ``flow/eco_antenna.tcl`` put 212 diodes on them and routed
again (1,918 violations after the first iteration, then 0), after which one
net was still over the rule; a second round put one diode on it and routed
again to 0 violations, and the router's check then found no net over the
rule. Each round took about 40 minutes, most of it in pin access and the
first iteration over the whole die. Fill, the flow's final report (its own
extraction) and GDS followed; the database was written at 07:31 and the
GDS at 07:50 of the run's day. The routed picture is ``runs/r19_routed.png``.

4. Insertion delay
==================

``make check-insertion`` on the ECO database (``scripts/check_insertion.tcl``)
fails, as it must on a tree over the bar::

    Sinks                    14782
    Insertion delay, max     2.924 ns  u_reorder_ram_1.rdata[5]$_DFF_P_/CLK
    Insertion delay, min     1.743 ns  u_burst_ram_0.u_macro/A_CLK
    SRAM clock pins, max     1.995 ns
    Skew                     1.181 ns
    FAIL  insertion delay 2.924 ns exceeds 2.7 ns

Run r18's base database read 2.639 ns. The ECO's clock edits (22 sibling
buffers under region trees, 25 sinks with buffers of their own, one of them
``u_reorder_ram_1.rdata[17]``) and the legalization of new and resized
cells changed the tree; which of them made ``u_reorder_ram_1.rdata[5]``
0.29 ns later than the base's latest register has not been read.

5. Sign-off
===========

The whole sign-off run (``signoff run signoff/wetherby_eq.toml -j 14
--record``) was started on run r19's database at 08:17 of its session. By
08:53 its log showed lock, design, bench, coverage, structure, mutants,
equivalence, crossings and gate simulation passed, size open, and rebuilt and
frozen not applicable; no layout or timing check had ended. The session then
ended, the machine was replaced, and the build folder with run r19's
database, the run's log and its partial report were lost. The run wrote no
record, so the sign-off command has not judged run r19's database, and none
of its layout figures is the command's. Run r20 rebuilds the databases from
the committed files.

6. Useful skew trial (r19s)
===========================

The setup repair stopped at -0.583 ns with 1,863 endpoints still missing at
its start. Run r18's survey of the sign-off extraction (slack at each
register's D and after its Q, slow corner) showed two kinds of misses: in
the trellis's recursion the registers miss on both sides
(``u_slice.term`` -1.669 ns at D and -1.708 ns after Q, ``domain_steer``
-1.582 and -1.405, ``u_residual.steer`` -1.483 and -1.119), while others
miss at D with slack after Q (``u_acs.field`` -1.708 and +2.851,
``u_intake.wr_data`` -1.482 and +5.868, ``u_lanes.second`` -1.367 and
-0.226 at their worst bits). A later clock at a register of the second
kind moves its spare time across it; the first kind can only be helped by
shorter logic.

``flow/eco_skew.tcl`` does this after the setup repair: each of up to three
passes gives every register that misses at D, has more than 0.35 ns after
Q and lies on no port path, one more ``sg13g2_dlygate4sd1_1`` (about
0.2 ns at the slow corner) between its clock net and its clock pin. The
trial ran the whole ECO session with ``ECO_SKEW_PASSES=3`` (variant
``eco_skew``, four threads) to the incremental global route, and was not
routed:

=============================================  ===========  ========  ===========
Step (ECO session's timing)                    WNS (ns)     TNS (ns)  Hold (ns)
=============================================  ===========  ========  ===========
After setup repair, as in run r19              -0.583       -312.3    -0.629
After three skew passes (1,053, 650 and 238    -0.552       -45.0     -0.629
registers; 1,941 delay cells on 1,112 pins)
After hold repair (493 endpoints)              -0.552       -45.0     -0.065
After 44 endpoint delay cells                  -0.584       -48.6     -0.000
=============================================  ===========  ========  ===========

The skew takes about 85% of the total miss away but not the worst paths,
which run between registers of the first kind: the recursion's own three
cycles. It changes 5,660 cells against run r19's 3,532 and adds 1,941 cells to
the clock tree; the hold repair found 493 endpoints against run r19's 248
and left seven (RSZ-0064), which took endpoint delay cells, and the
parasitics read again after them showed 37 more. It is kept
in the ECO script, off by default, and not in the database of record; the
worst slack it leaves is that of the loop, whose cure is shorter logic in
the recursion (an RTL change after the freeze, with this report as its
reason).
