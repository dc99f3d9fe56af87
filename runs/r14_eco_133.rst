.. ============================================================================
.. r14_eco_133.rst  133.3 MHz ECO round on the 128 MHz database
.. ============================================================================

============================================================
Run r14: 133.3 MHz ECO Round on the 128 MHz Database (r13)
============================================================

1. What was run
===============

``make eco-133`` (``eco/round_133.tcl``) took the routed 128 MHz database of
run r13 (variant ``eco``) and wrote the variant ``eco133`` with
``core_clk`` at 7.5 ns. The RTL, floorplan, macros, pins, clock tree and scan
chains are those of run r13. The round read the sign-off command's own
extraction of the start database at the slow and fast corners (the files
of run r13's whole sign-off run), held every clock net and every cell whose
inputs are all clock nets, and then:

* put an ``sg13g2_buf_8`` beside each driver whose routed net missed the
  slew or capacitance limit (94 drivers);
* ran ``repair_design`` with 15% margins, 100 iterations of setup repair
  on the worst tenth of the failing endpoints, and hold repair with a
  0.08 ns margin;
* legalized the new and resized cells with every other cell held, routed
  the changed nets again inside one incremental global route, placed
  antenna diodes on their new global routes, and routed them in detail.

2. Results in the round
=======================

The round's own timing, at the slow corner for setup and both corners for
hold, on the sign-off extraction with the placement estimate on the nets it
changed, is given in the following table.

=======================  ==========  ==========  ============  ===========
Step                     Setup (ns)  Hold (ns)   TNS (ns)      Electrical
=======================  ==========  ==========  ============  ===========
start, at 7.5 ns         -3.332      -0.007      -5,757.8      178
after drive buffers      -3.332      -0.393      -5,702.1      0
after ``repair_design``  -3.332      -0.209      -5,666.6      0
after setup repair       -2.706      -0.209      -4,545.2      0
after hold repair        -2.706      +0.080      -4,545.2      0
=======================  ==========  ==========  ============  ===========

The round changed 500 of 280,858 cells (254 added, 243 resized, 3 buffers
removed), which is 0.18% against the 3% that a round may change, and moved
none of the cells that it did not resize::

    ECO round: 280858 cells at the start, 254 added, 243 resized, 3 removed, 0 moved

The setup miss that is left is the trellis loop, as at 128 MHz.

3. Failed attempts
==================

Four attempts stopped before routing, and the script changed with each:

* The placement estimate ran before the incremental global route started,
  and ``repair_design`` then stopped with ``EST-0104`` (inconsistent
  parasitics state), as in run r13's second attempt. The estimate now
  follows the start of the incremental route and the extraction is read
  again over it.
* Clock gates were held with the clock buffers, and ``repair_design`` then
  stopped on a data net whose load was a gate's enable pin (``RSZ-3006``,
  ``u_trellis.u_clock_gate.u_cell/GATE is dont_touch``). Only cells whose
  inputs are all clock nets are now held.
* Setup repair stopped with ``GRT-0703`` (no segment connects to the pin
  position) between its 110th and 120th iteration, at -2.690 ns. Routing
  the drive buffers' nets before the repair did not change that: the second
  attempt followed the same iterations to the same stop. The cause was not
  found, and the repair is bounded at 100 iterations (-2.706 ns).
* Routing stopped when a resized register's clock pin was reconnected on
  a held clock net (``ODB-0372``). The hold is now lifted once the repairs
  end, and such a leaf net is routed again with the other changed nets.

4. Detailed routing
===================

The round's detailed routing (``eco/round_133_route.tcl``, on
``5_4_round_grt.odb``) stopped in every try with ``DRT-1231`` on one or two
pins of nets that the round had not touched, each 12 to 70 µm from the
nearest new cell, while the first iteration rerouted the changed nets::

    [ERROR DRT-1231] Pin _715375_/X does not have access point
    [ERROR DRT-1231] Pin u_regs.g_tseq\[17\].sequence_bits\[22\]$_DFF_PN1_/SCD does not have access point
    [ERROR DRT-1231] Pin _780400_/A1 does not have access point
    [ERROR DRT-1231] Pin _784044_/Y does not have access point
    [ERROR DRT-1231] Pin _605931_/Y does not have access point

Each try first cleared the wires of the nets of the pins found so far
(``eco/round_133_open_pins.txt``), and each got further into the first
iteration (20%, 50%, 70% and 90%) before it found another pin. The first
iteration counted about 70,000 violations at 90%, against 7,582 in run
r13's ECO route of 2,792 nets.

The cause was in the saved database. Of the 188 nets that the drive buffers
had changed, 144 still had wires, among them the new buffers' own output
nets, and only 175 of the 279,592 signal nets had none, although the round
had cleared the wires of all 1,081 changed nets before its incremental
global route ended::

    eco133_drive_0_net wire=_988125f6a1550000_p_odb__dbWire iterms=2 guides=15
    edited nets: with wire 144, without 44, missing 0

The antenna repair that follows the global route
(``repair_antennas -ratio_margin 30``) is the only step between, so the
wires are taken to be global-route wires that it left, which the detailed
router then took for routing. That was not checked further. ``eco/round_133_route.tcl`` now compares the
database with the start's cell list (``eco/start_cells.tcl``) and clears
the wires of every net of a cell that the round added, resized or moved
(612 cells, 1,116 nets) before routing.

With those wires cleared the first iteration ended with 18,657 violations
instead of about 70,000, and the second brought them to 15,749 at 80%, but
the router still stopped on pins without an access point: ``_422223_/A1``
early in the second iteration of the first try, and the outputs of three
placement buffers (``place108600/X``, ``place137096/X``, ``place119805/X``)
late in it in the second try. The third try, with all nine pins' nets
cleared, ended its first iteration with 17,918 violations and its second
with 14,108, and stopped in its third on ``_775847_/Y``. A fourth try had
started when the session's runs were stopped.

``eco/round_133_open_pins.txt`` lists the ten pins, and ``make
eco-133-route`` makes up to eight tries, each adding the pins that the last
one found. At its pace so far (about 25 minutes a try, and iterations that
remove about a fifth of the violations) routing the round may need another
approach: clearing the wires of every net near the changed cells, or
routing every net again from its guides, which took 2 h 5 min for the whole
block in run r10.

5. Functional-mode bound on the scan lockup path (128 MHz)
==========================================================

The timing checks of the 128 MHz revision were run again on the run r13
database with the lockup path of scan chain 7 bounded like a crossing in
the functional mode too (``signoff run --only timing``). The lockup misses
left the report (functional hold at the fast corner then read -0.007 ns on
another scan input), but the exceptions check failed::

    fail paths: 2 of 20 exceptions match no path in any mode: set_max_delay at
    constraints/wetherby_eq.sdc:245, set_false_path at constraints/wetherby_eq.sdc:247

The change was taken back, and the lockup misses stay in the pending list.

6. Hand-off views and CI
========================

``make views-eco`` wrote the 128 MHz revision's views in about six minutes,
each corner's Liberty in a session of its own. Their clock-to-output
times differ by corner as they should (``soft_valid``: 2.934 ns at the slow
corner and 1.361 ns at the fast one, at the smallest load).

The CI command now runs the function checks beside the flow. In a clean
clone with an empty home folder it passed in 4,033 s (67 minutes) while the
round's routing shared the machine, against about 75 minutes one after
another; global placement alone took 28 minutes of it.

7. Not checked
==============

The round's own stop on its cell budget has not been seen to fail. The
drive buffers were judged on the placement estimate of their nets until
the sign-off extraction of the routed result.
