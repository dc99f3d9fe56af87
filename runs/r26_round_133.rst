.. ============================================================================
.. r26_round_133.rst  133.3 MHz round on the 128 MHz revision (r26)
.. ============================================================================

====================================================
Run r26: the 133.3 MHz Round on the 128 MHz Revision
====================================================

1. Start
========

Run r26 is the first 133.3 MHz round on the frozen RTL (``make eco-133
NUM_CORES=14 SIGNOFF_CORES=14``, commit ``daba310``, from a separate
checkout, 08:44 to 09:18 of the session). It starts from run r25's database
(variant ``eco128``, the 128 MHz revision of record) with the sign-off
command's extraction of that database, taken from run r25's whole sign-off
run (``build/signoff/wetherby_eq/parasitics``, copied to the round's input
folder instead of a second extraction of the same database), at
``CORE_PERIOD`` 7.5 ns, as the variant ``eco133``. The round holds every
clock net and splits none (its clock-slew setting is 0). Beside run r25's
round it adds the port buffers of commit ``daba310``: each output port whose
driver is no buffer gets a ``sg13g2_buf_4`` of its own.

2. Session
==========

=======================================  =========  ==========  =========  ==========
Step (7.5 ns)                            Setup, ns  TNS, ns     Hold, ns   Electrical
=======================================  =========  ==========  =========  ==========
Start (sign-off extraction of r25)       -1.172     -924.3      +0.075     1
After 1 drive and 3 port buffers         -1.172     -924.3      +0.075     1
After design repair                      -1.172     -924.3      +0.075     0
After setup repair (100 iterations)      -1.131     -789.6      +0.075     0
After hold repair                        -1.131     -789.6      +0.081     0
=======================================  =========  ==========  =========  ==========

The port buffers went to ``scan_out[2]``, ``scan_out[3]`` and
``scan_out[4]``. Of 262,438 cells at the start, 64 were added, 97 resized,
none removed and none moved (0.06% changed), within the 3% and 2% of the
late change. 391 nets were routed again; the detour report lists two signal
nets, no clock net. The setup repair stops at 100 iterations on this
revision (``ECO133_SETUP_ITERATIONS``; run r14's round stopped with
GRT-0703 between its 110th and 120th), and it repairs 10% of the violating
endpoints: the worst path, in the trellis recursion, is 0.32 ns worse than
at 7.8125 ns, as the shorter period alone makes it.

Detailed routing: 1,420, 333, 287 and 0 violations, no pin without an
access point; no net over the antenna rule after it, so no antenna round;
the final report and GDS followed.

3. Own checks
=============

On run r26's database (``eco133``):

============================  =======  ==============================================
Check                         Result   Figure
============================  =======  ==============================================
``make check-routed-nets``    pass     260,544 nets with wires, none without
``make check-insertion``      pass     2.643 ns against 2.7 ns; skew 0.900 ns
``make check-floorplan``      pass     0 failed
``make scan-shift``           pass     8 chains shift intact
============================  =======  ==============================================

4. Sign-off
===========

The whole sign-off run on run r26's database (``signoff run
signoff/wetherby_eq-eco.toml -j 14 --record``, configuration of commit
``4255137``, 09:25 to 10:21 of the session, 55.7 minutes) ended::

    SIGNOFF FAIL wetherby_eq-eco (not signed off): 24 passed; failed: size,
    power, ir, slack, clocks, electrical; not applicable: rebuilt, levels,
    faults, record

The 133.3 MHz configuration had no pending rows, so each miss failed rather
than stood open; the rows are now in ``signoff/pending``. Lock, design,
bench, coverage, mutants, structure, equivalence, RTL comparison, gate
simulation, crossings, frozen (ports, logic, clock tree, pins, pin order and
outline of run r25's database kept; the goals give 0.061% of the cells
changed and 0.019% moved, against 3% and 2%), placement, grid, DRC, LVS,
antenna, routing, parasitics, macros, corners, constrained, sdc and
exceptions passed.

============  =========  =======================================================
Check         Verdict    Figure (run r26)
============  =========  =======================================================
slack         fail       35 of 36: setup -1.197 ns at 7.5 ns, slow corner,
                         functional mode (2,452 of 30,123 endpoints, 838.4 ns
                         in all), the same recursion path as run r25's; hold
                         met in both modes at every corner (+0.080 ns, fast)
electrical    fail       17 of 19: the port buffers pass; capacitance 1 pin
                         at the slow corner (``u_surv_ram_1.u_macro/A_DOUT[3]``
                         64.95 fF against 64), as in run r25
clocks        fail       14 of 16: 180.03 ps at 1 pin (``u_trellis.cycle_1``),
                         the tree of run r25 held; port skew 0.448 ns
power, ir     fail       the workload ran at the functional mode's 7.8125 ns
                         against the revision's 7.5 ns; the configuration
                         gives the bench ``+period_ns=7.5`` now, and a run of
                         those two checks alone (``--only power,ir``) passed:
                         215.1 mW, 4 of 4, and drop 2 of 2
size          fail       201,760 cells against 180,000
============  =========  =======================================================

5. Views
========

``make views-133`` (7.7 minutes) wrote GDS, LEF, netlist, the SPEF of each
corner from this sign-off run's extraction, the SDC of both modes and one
Liberty view per corner, each in a session of its own, in
``build/views/eco133``. ``make views-128`` (8.5 minutes) did the same for run
r25 in ``build/views/eco128``. Neither set was read back or checked.

6. Not done
===========

- No second round at 7.5 ns: the recursion's setup miss is beyond what the
  round's sizing reaches (0.04 ns gained by its setup repair).
- No release: neither revision is signed off.

