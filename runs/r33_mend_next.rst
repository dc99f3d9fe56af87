.. ============================================================================
.. r33_mend_next.rst  Functional ECO of three RTL mends, both rounds, sign-off
.. ============================================================================

=====================================================================
Run r33: Functional ECO of Three RTL Mends, Both Rounds and Sign-Off
=====================================================================

1. Start
========

The build folder of run r32 was kept, with the base, ECO and first 128 MHz
round databases (``eco128``) and their sign-off extractions complete, and the
functional ECO of the two mends of commit ``af339aa`` in detailed routing
when its session ended. Before that ECO was run again, a third fault was
found in the RTL of those mends, and the functional ECO now carries all
three.

The mend of ``af339aa`` keeps the bridge's ``core_clk`` half running for two
or three ``core_clk`` edges after ``hresetn`` falls. The held request
registers of ``u_ahb`` (address, write flag, size; no reset) loaded under
``transfer = hsel & hready & htrans[1] & hreadyout``, and ``hresetn`` sets
``hreadyout`` at once. At the first ``hclk`` edge after the fall they took
the address phase that the master still held on the pins, the write that
followed the one in its wait states, while the core half could still capture
the first request. The core half then wrote the first write's data to the
second write's address (Interface Specification, section 6.3: no register
may take data that no write addressed to it).

2. RTL mend and bench run
=========================

Commit ``802d416`` loads the held registers under ``ready_held``, a copy of
``hreadyout`` that ``hresetn`` does not set. A one-cycle reset trial beside
the bench then showed that, with ``hresetn`` low over a single ``hclk`` edge
at which the held address phase was on the pins, ``ready_held`` stayed low
at the release while the state machine, which still read ``hreadyout``,
accepted the first transfer after it: a read was executed as a write to
``LOWQ_THRESH`` with the held fields of the transfer before. Commit
``d569c10`` makes the state machine accept under the same term, so every
accepted transfer loads its own fields.

The bench run ``ahb_reset_next`` (commit ``4d8a0a8``) sweeps 31
``core_clk`` phases, ``hresetn`` falling 1.0 to 3.0 ns before the second
``hclk`` edge after the first write's address phase, low over one edge
(followed by a read of either register or a write to ``IRQ_ENABLE`` in the
first cycle after the release) or for two to five cycles, 1,333 cases and
1.2 ms simulated.

======================================  =====================================
RTL of ``rtl/weq_ahb.sv``               ``ahb_reset_next``
======================================  =====================================
``1c070e5`` (before the mend)           BENCH FAIL, 745 errors: ``MARGIN_THRESH``
                                        takes the first write's data
``802d416`` (held registers only)       BENCH FAIL, 1,186 errors, every
                                        one-cycle reset
``d569c10``                             BENCH PASS at 7.8125 and 7.5 ns
======================================  =====================================

Every other bench run passes at ``d569c10`` on the RTL, and ``make xprop``
and ``make check-reset-domains`` pass. A gate simulation by the sign-off
command alone (``--only gatesim`` with ``-D variant=eco128``, so that the
final netlist was the first round's, without any mend) passed all twelve
runs from four starts on the edited synthesis of the three mends
(``mend128/mend_synth.v``) in 997 s; on the unmended final netlist it
failed only ``status_busy``, as it must, and passed ``ahb_reset_next``,
whose fault the frozen RTL does not have.

3. Functional ECO (``make eco-mend``)
=====================================

``eco/mend_patch.py`` gained new registers (``+NEW@PEER``: clock and reset
from a peer register, the cone of every other input), which
``eco/mend.tcl`` builds as their scan equivalents and puts on the peer's
chain just ahead of it. ``u_ahb.ready_held`` went on chain 7 ahead of
``u_ahb.request_size[1]``, whose clock net had five sinks. The first start
stopped in the netlist session on ``u_ahb.hreadyout``'s old name, which a
cone read after the register had been renamed; commit ``471587d`` names it as
the present RTL's netlist does.

The synthesis of ``d569c10`` (the variant ``mend``) and the ECO ran in the
main checkout with ``NUM_CORES=14``.

======================================  =======================================
Step                                    Figures
======================================  =======================================
Netlist edit                            148 new cells and one new register, 2
                                        registers renamed, 27 pins joined anew,
                                        200 cells removed
Database session                        119 cells removed, 178 added, 5 resized
                                        or moved; worst setup -0.867 ns at the
                                        start, -1.075 ns (TNS -339.6 ns) after
                                        ``repair_design`` on the placement
                                        estimate, no changed pin missing, so no
                                        setup repair; hold +0.075 ns; 377 nets
Detailed routing                        593, 23, 23 and 0 violations in 12
                                        minutes
======================================  =======================================

The first antenna round then stopped the session (``Signal 11 received``
in ``grt::RepairAntennas::setDiodeLoc``, from ``insertDiode``), with 10 nets
over the rule, all rerouted by the ECO. ``repair_antennas`` numbers its
diodes ``ANTENNA_<n>`` from the first unused ``n`` upward and does not look
again, and the ECO's removal of dead logic had also removed diodes, so that
it reached a name in use, whose instance was not created. Commit
``f3f70e1`` closes the gaps first (``flow/eco_antenna.tcl``: 900 diodes,
78 renamed), and the antenna rounds, final report and GDS ran again by hand
with the flow's own commands from the routed database, outside ``make``.

The functional ECO's database passes ``make check-floorplan`` (0 failed,
14,876 of 14,876 scan registers on a chain, chains of 1,859 to 1,860).

4. Extraction and rounds
========================

The sign-off extraction of ``mend128`` (``--only parasitics -j 14``) passed 3
of 3 items in 24 minutes. ``make -j2 eco-128m eco-133 NUM_CORES=7`` then ran
both rounds from it side by side, from 18:02.

======================================  ==================  ==================
Point of the round                      ``eco-128m``        ``eco-133``
                                        (7.8125 ns)         (7.5 ns)
======================================  ==================  ==================
start (sign-off extraction)             -1.525 (-372.9)     -1.838 (-1,029.2)
after the drive buffers                 -1.290 (-366.8)     -1.602 (-1,023.0)
after ``repair_design``                 -1.294 (-369.9)     -1.606 (-1,026.2)
after the setup repair                  -0.824 (-271.9)     -1.137 (-824.6)
after the hold repair, hold (ns)        +0.080              +0.080
cells added, resized                    36, 26              54, 77
nets routed again                       147                 316
detailed routing violations             1,054, 304, 285,    1,705, 368, 356,
                                        3, 1, 1, 0          42, 22, 5, 5, 0
antenna rounds                          none needed         none needed
======================================  ==================  ==================

Figures are worst setup slack and, in brackets, TNS in ns, on the round's
own estimate. Both are better than the figures before the mends that this
layout is held to: -0.867 ns at 7.8125 ns (run r28) and -1.197 ns at 7.5 ns
(run r26), and the sign-off command judges them in section 6.

5. The project's checks
=======================

===========================  ===========================  ===========================
Check                        ``mend128t`` (128 MHz)       ``eco133`` (133.3 MHz)
===========================  ===========================  ===========================
``check-floorplan``          0 failed, 14,876 of 14,876   0 failed, 14,876 of 14,876
                             scan registers on a chain    scan registers on a chain
``check-insertion``          2.645 ns within 2.7 ns,      2.644 ns within 2.7 ns,
                             skew 0.900 ns                skew 0.900 ns
``check-routed-nets``        260,585 nets with wires,     260,603 nets with wires,
                             none without                 none without
``scan-shift``               SCAN SHIFT PASS, 8 chains    SCAN SHIFT PASS, 8 chains
===========================  ===========================  ===========================

``make xprop`` and ``make check-reset-domains`` pass on the RTL of
``d569c10``.

6. Sign-off of the 128 MHz revision
===================================

``signoff run signoff/wetherby_eq.toml -D variant=mend128t -j 4 --record
--out build/signoff/wetherby_eq`` ran from the main checkout at commit
``992829d`` (RTL ``d569c10``), from 18:54 to 20:36, at first beside the end
of the 133.3 MHz round and the project's checks, then alone:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 99 s
   OPEN  slack        35 of 36 items passed, 3970 s
           fail setup/func/slow_1p08V_125C: -0.88105 ns (at least 0),
           u_trellis.u_lanes.g_state[3].domain_steer[2]$_SDFFE_PP0P_/Q to
           u_trellis.u_lanes.third[3][117]$_DFFE_PP_/D; 1433 of 30126
           endpoints miss, by 293.5 ns in all
   SIGNOFF OPEN wetherby_eq (not signed off): 27 passed; open: size, slack;
           not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, bench (16 of 16), structure,
equivalence (6 of 6), coverage (99.72% of lines, 99.24% of branches), LVS
(11 of 11), gate simulation (24 of 24), DRC (3 of 3), power (206.6 mW),
crossings (8 of 8), mutants (28 of 30, 16 of 20 in control), placement,
electrical (19 of 19), parasitics, RTL comparison (7 of 7), corners,
antenna, constrained, exceptions, clocks (16 of 16), sdc, grid, drop (2.05
mV, 0.17%), routing (6 of 6), macros and goals. Hold is met at every corner
in both modes (+0.080 ns at the fast corner), and the shift mode meets
setup. Size reads 201,812 cells, buffers and ties aside. Its figures are in
``runs/signoff.csv``.

The setup miss is in the trellis recursion, as on run r25's database of the
frozen RTL, and 0.014 ns worse than the -0.867 ns before the mends (run r28),
which this layout is held to. The round's own estimate had read -0.824 ns on
the same path. A further setup round on this database from this run's
extraction is the next step; it has not run.

7. Not run
==========

No sign-off run of the 133.3 MHz revision: a whole run takes about two hours
with ``-j 4`` and the machine to itself, and the session's time went to the
128 MHz revision's. ``make views`` has not run on either revision.
