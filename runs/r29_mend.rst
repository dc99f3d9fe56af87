.. ============================================================================
.. r29_mend.rst  Functional ECO of the two RTL mends on run r28's database
.. ============================================================================

=====================================================================
Run r29: Functional ECO of the STATUS.BUSY and hresetn Mends
=====================================================================

1. Cause
========

Two faults of the RTL frozen at commit ``d641da1`` were found after its
layout.

``STATUS.BUSY`` was formed from the burst slots, the survivor buffers and the
reorder buffers. The trellis frees a burst's slot a few cycles after it
reads the last sample, and the traceback takes its survivor buffer only at
``tr_done``. Between the two, a burst alone in the block held nothing that
``BUSY`` counted. The new bench run ``status_busy`` shows it on the frozen
RTL:

.. code-block:: text

   BENCH FAIL  status_busy: STATUS read from 972 to 990 core cycles after the
               last beat gave 00000000 with the burst in the block, expected BUSY 1

The mend adds the trellis's state to ``BUSY`` (``~res_ready``, which is low
only while the trellis is idle with a survivor buffer free).

``hresetn`` reset the bridge's ``core_clk`` half through ``rst_n &
hclk_ready``, and ``hclk_ready`` fell asynchronously with ``hresetn``. The
write strobe ``reg_req`` could therefore be cleared inside the setup window
of the ``u_regs`` registers, which ``hresetn`` does not clear, and leave a
threshold, a TSEQ entry or a map with a mix of old and new bits. A
zero-delay simulation cannot show this, so the new structural check ``make
check-reset-domains`` looks for it. On the frozen RTL it fails with 54
crossings, for example:

.. code-block:: text

   u_bridge.reg_req -> u_regs.lowq_thresh (data or enable)
   u_bridge.reg_req -> u_regs.g_tseq[0].u_gate.u_cell (clock-gate enable)
   RESET DOMAINS FAIL: 54 crossings, 1 exemption faults

The mend replaces the core half's reset synchronizer by a two-register
synchronizer of ``hresetn`` on ``core_clk`` that the core reset clears
(``u_hclk_reset_sync``), so that the core half enters and leaves reset only
at ``core_clk`` edges. Both checks pass on the mended RTL (commit
``af339aa``), and the sign-off command's lock, design, bench (15 of 15),
coverage and mutant checks pass on it (``make check-function``).

2. Functional ECO
=================

The layout keeps the frozen RTL's database, run r28's 128 MHz revision
(variant ``eco128``), and takes the mends by a functional ECO, ``make
eco-mend`` (commits ``9b894bd`` to ``64f50e8``, run from a separate checkout of
``64f50e8`` with ``NUM_CORES=10``):

1. The present RTL is synthesized as the variant ``mend``. ABC maps the whole
   block afresh, so a cone-by-cone comparison with the frozen synthesis
   found 12,263 register pins whose cones differ in structure although their
   logic does not. The changed pins are therefore named in the Makefile
   (``MEND_PINS``): ``D`` of ``u_regs.reg_rdata[0]``, and ``D`` and
   ``RESET_B`` of both stages of ``u_hclk_reset_sync``.
2. ``eco/mend_patch.py`` takes the fan-in cones of those pins from the new
   synthesis. A gate whose whole cone has the same structure in the frozen
   synthesis is taken as that synthesis's net (38 nets), and each other gate
   becomes a new cell (92). The two reset pins take the net of
   ``u_bridge.flag_wait``'s reset, which the script checks is the same
   source. The second stage, named ``second_stage`` before and ``q`` now, is
   renamed.
3. ``eco/mend_netlist.tcl`` takes the edit to the frozen synthesis, which
   becomes ``mend128/mend_synth.v``, the synthesized netlist of both
   revisions. It removed 94 cells of the old cones, ABC's buffers among them.
4. ``eco/mend.tcl`` takes the same edit to the routed database, with the
   sign-off extraction of run r28's database, and removed 53 cells of the old
   cones. The new cells start beside the register whose cone holds them, the
   new nets get global routes and the placement estimate, ``repair_design``
   buffers and sizes them, and a setup repair of 30 iterations follows where
   a changed pin still misses. The detailed routing, antenna rounds, final
   report and GDS are those of a timing round.

3. First layout
===============

The first layout placed each new cell at the mean of the pins that it joins.
The cone of ``u_regs.reg_rdata[0]`` then stretched from the trellis to
``u_regs``, and its chain of small gates drove one long wire after another.
``repair_design`` left the pin at -2.258 ns on the session's estimate, the
worst endpoint of the block:

.. code-block:: text

   0.578    3.035 ^ u_trellis.sv_buf$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.826    4.656 v mend_cell_10/Y (sg13g2_nand2_2)
   0.708    5.365 ^ mend_cell_12/Y (sg13g2_nand2_1)
   0.788    6.153 v mend_cell_13/Y (sg13g2_nand2_1)
   1.174    7.994 v mend_cell_16/Y (sg13g2_nand3_1)
  -2.258   slack (VIOLATED)

That layout was routed and discarded. The second start places the cells
beside the register, and the session's figures are:

======================================  ============  ==============  ==========
Point of the session                    Worst setup   TNS (ns)        reg_rdata[0]
======================================  ============  ==============  ==========
start (run r28's extraction)            -0.867        -305.0          -
after the edit, placement estimate      -0.867        -305.0          +3.086
after ``repair_design``                 -1.111        -344.2          -1.024
after the setup repair                  -0.824        -304.4          -0.474
======================================  ============  ==============  ==========

The pin's worst path after the repair runs from ``u_bridge.reg_addr[4]``
through the address decode that the cone shares with the frozen synthesis.
``repair_design`` inserted 17 buffers and resized 7 cells, the setup repair
added 2 buffers and resized 1, and 112 cells were added in all.

4. Results
==========

The whole make target took 78 minutes on 10 threads: the synthesis of the
present RTL 5 minutes, the netlist session under a minute, the database
session 5 minutes, detailed routing about 40 minutes, the antenna rounds
about 21 minutes and the final report and GDS about 11 minutes. Detailed
routing of the 216 nets that lost their wires went from 1,801 violations
after the first iteration through 455, 389, 9 and 1 to 0. The antenna rounds
put 5 diodes and then 1, after which the router found no net over the rule
and 0 violations.

The project's own checks on the database:

===========================  ============================================
Check                        Result
===========================  ============================================
``check-routed-nets``        260,550 nets with wires, none without
``check-insertion``          2.643 ns within 2.7 ns, skew 0.900 ns
``check-floorplan``          0 failed, 14,875 of 14,875 scan registers
``scan-shift``               SCAN TRACE PASS, 8 chains of 1,859 to 1,860
===========================  ============================================

The sign-off command's whole run (``-j 14 --record``) was killed by the
kernel for want of memory after 34 minutes, while DRC, LVS extraction and
timing ran beside each other (``Out of memory: Killed process ... (python3)
... anon-rss:16851484kB``). By then it had passed lock, design, bench (15 of
15), structure, placement, coverage, equivalence (6 of 6), mutants, antenna,
crossings (8 of 8), grid, gate simulation (22 of 22) and RTL comparison (7 of
7, 113 of 48,217 compare points on 20,000 random cycles), and left size open
at 201,812 cells (201,760 before, 92 cells added and 40 removed, buffers
and ties aside). The remaining checks ran alone with ``-j 8``:

That second run passed power, LVS (11 of 11), DRC (3 of 3), macros,
electrical (19 of 19), parasitics, corners, drop, constrained, clocks (16
of 16), exceptions, sdc and routing (6 of 6), in 71 minutes, with hold met
at every corner in both modes (+0.072 ns) and 206.6 mW. Its goals check
stopped on the throughput goal, whose figure only the bench check measures,
so that goal was judged by neither run. It left setup open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.8155 ns (at least 0),
        u_bridge.reg_addr[4]$_DFFE_PP_/Q to u_regs.reg_rdata[0]$_DFFE_PN0P_/D;
        1471 of 30124 endpoints miss, by 324.9 ns in all

The worst path is now the read-data cone that the ECO rebuilt, not the
trellis recursion (-0.867 ns on run r28's database). It runs through
address-decode gates of the frozen synthesis whose nets the ECO reused, and
the new cone's loads made them slow:

.. code-block:: text

   4  75.3957  0.9844  1.0138  4.4019 ^ _438887_/Y (sg13g2_nor2_1)
   5  95.0309  0.6823  0.9419  5.3437 v _438888_/Y (sg13g2_inv_1)
   4 115.1838  1.4689  1.2316  7.8601 ^ _640859_/Y (sg13g2_nor2_1)

The session's placement estimate had read -0.474 ns at this pin, and its
setup repair of 30 iterations went to the trellis once the pin was no longer
the worst endpoint. The 133.3 MHz round (section 5), whose setup repair
starts from the sign-off extraction, took the same endpoint from -2.128 ns
at 7.5 ns to better than -1.199 ns in its first ten iterations by resizing.
A setup repair on the routed 128 MHz database, from its extraction, is
therefore the cure, and has not run.

5. The 133.3 MHz round on it (run r30)
=======================================

``make eco-133`` ran on run r29's database with the extraction of the first
sign-off run (its parasitics check had finished before the run was killed),
from the same checkout with ``NUM_CORES=6``, beside the second sign-off run
and with the kernel told to kill it first for memory. It took 50 minutes.

======================================  ============  ==========
Point of the round (7.5 ns)             Worst setup   TNS (ns)
======================================  ============  ==========
start                                   -2.128        -965.3
after ``repair_design``                 -2.128        -965.3
after the setup repair                  -1.144        -803.9
after the hold repair (hold +0.080)     -1.144        -803.9
======================================  ============  ==========

It added 51 cells and resized 93 of 262,509, moved none, and put one drive
buffer. Detailed routing of its 352 nets went from 1,702 violations through
329 and 290 to 0, the antenna rounds found no net over the rule, and ``make
check-routed-nets`` passes on it (260,601 nets with wires).

The sign-off command's whole run of it (``make signoff-133``'s command,
``signoff/wetherby_eq-eco.toml -D start=mend128``) did not finish in two
tries. The first, with ``-j 8``, was killed by the kernel for want of
memory after 26 minutes, its own Python process at 21.4 GB beside KLayout,
Magic and OpenROAD. By then it had passed lock, design, bench (15 of 15),
structure, placement, equivalence (6 of 6), coverage, mutants, crossings
(8 of 8), gate simulation (22 of 22), frozen (6 of 6) and power (4 of 4),
and left size open (201,812 cells). The second, alone with ``-j 4``, had
passed design, bench, structure, placement, grid, coverage, frozen and
crossings, and left size open, when the machine and the build folder were
lost. Setup, hold and the physical checks of the 133.3 MHz revision are
therefore unjudged.

6. Not run or not checked
=========================

A gate-level simulation of the edited synthesis in Verilator with the kit's
cell models read 0 on every register read, and so did the same simulation of
the frozen synthesis, so that setup proves nothing and its result was
discarded. The sign-off command's gate simulation judges both netlists.
