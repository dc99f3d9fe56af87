.. ============================================================================
.. r17_loop_expansion.rst  Trellis loop on expanded residual energies
.. ============================================================================

==========================================================
Run r17: Trellis Loop on Expanded Residual Energies
==========================================================

1. Cause
========

After run r16 the placed paths of all three cycles of the state-metric loop
and of the front's shared multiplier lay within 0.5 ns of each other, about
2 ns short of 7.8125 ns. Every cycle of that loop carried arithmetic that
does not depend on the step's decision: the first formed each new state's
residual from its steered feedback term and the sample, the second squared
it, and the third summed the branch metric before comparing it. The loop's
arithmetic was therefore reorganised (Block Specification, sections 6.1 to
6.6; Design Review F8).

2. Arithmetic
=============

The residual energy of a new state is expanded about its predecessor's own
residual. Each state forms ``E``, ``c`` and ``o`` against the next symbol
from its own second feedback terms while the step that chooses its
successors runs, and a new state then needs only a steer, products with its
point by selection, and one sum for ``Z`` and for ``x``. The branch metric
is no longer clamped or summed on its own: each pair compare adds the metric
difference, the difference of ``Z`` and that of the branch terms, on a
23-bit metric. The slicer's threshold distances move into the first cycle,
the front gains the ``V`` stream and the setup the ``H``, ``R`` and ``Fc``
terms of the second tap.

The changed sections were reviewed from the requirements and those sections
alone. The review found six faults (R20 to R25), among them a 12-bit
residual that a strong second tap clips (R20) and a best-state bit that the
schedule could not form (R22); each was fixed before the RTL was placed.
It found no fault in the expansion's algebra, which it checked against the
direct residual on 400 random bursts.

The hard symbol errors of the reference model on every generated case,
before (commit ``037c87b``) and after (``model/error_count.py`` with the
earlier model as its argument, on the same bursts), are given in the
following table. Every case not listed has no error in either.

===========  ==============  ==============
Case         Before          After
===========  ==============  ==============
lowq         0, 67, 0        0, 69, 0
tapsat       87, 110         98, 110
saturate     95              106
total        363             387
===========  ==============  ==============

Those three cases are built to fail: ``lowq`` holds a noisy burst, and
``tapsat`` and ``saturate`` drive the arithmetic into saturation on
channels that the model cannot equalize.

3. Placement r17a
=================

The RTL of commit ``6f6602e`` was placed on the planned floorplan with the
placement's setup repair (600 iterations, 8 threads), in its own build
folder. Slack is from ``scripts/placed_timing.tcl`` with ideal clocks,
worst over the slow and fast corners, before hold repair::

    worst slack max -0.982
    tns max -828.466
    worst slack min -0.448

The repair's own table started at -1.963 ns and held at -0.917 ns from its
150th iteration. The worst paths after the repair lay again in every cycle
of the loop, now within 0.1 ns of each other (``make placed-timing`` and a
path report by endpoint group on the repaired placement)::

    u_trellis.u_lanes.g_state[*].g_lane[*].fourth   -0.982   cycle 1, F[4] of the predecessor
    u_trellis.u_lanes.second                        -0.937   cycle 1, F[2]
    u_trellis.u_acs.field                           -0.928   cycle 3, record spreads
    u_trellis.g_state[*].u_slice.term               -0.899   cycle 2, branch terms
    u_trellis.u_lanes.third                         -0.894   cycle 2, F[3]
    u_trellis.u_front.rotated_i                     -0.86    front rotation

The paths showed their causes. The lanes' paths began at the state's one
copy of the winner, which reached every lane's select through five weak
buffers (about 3 ns before any sum). The branch terms' paths began at the
slicer's encoded modulation register, whose decode and buffers took 1.2 ns
ahead of the operand selects. The fourth terms of the combined and cross
domains had saturating adders of their own, and the record fields negated
each 23-bit spread before its compare.

4. Placements after r17a
========================

Each step below was placed in a build folder of its own, with the same
flow settings and the thread count pinned (8, or 7 for r17g). The
figures are those of ``make placed-timing`` on the detailed placement.

=====  ==========  ==================================================  ==========  ==========
Step   Commit      Change                                              WNS (ns)    TNS (ns)
=====  ==========  ==================================================  ==========  ==========
r17a   6f6602e     reorganised loop                                    -0.982      -828
r17c   b7d0abb     F[2], F[4] unsaturated; per-lane winner copies;     -1.161      -898
                   decoded modulation copies; size cuts
r17f   8c75545     per-domain winner copies; wide F[4] in cycle 1;     -0.699      -345
                   two-stage rotation; copies kept as packed vectors
r17h   0d73ac1     each lane's own point select; residual copies as    -0.362      -54
                   in r17f
=====  ==========  ==================================================  ==========  ==========

Run r17c was worse than r17a for two causes that its paths showed. The
eight per-lane winner copies loaded each decoded winner with about a dozen
registers across the lanes (-1.995 ns into them before the repair, in the
third cycle), and the combined and cross lanes' fourth terms, moved into
the second cycle's sum, made ``F[3]`` the worst path. Its netlist also
showed that synthesis had merged the slicer's decoded modulation copies of
all four states into one register: arrays of registers assigned in a loop
were taken as memories and then merged as equal registers. Commit
``8c75545`` keeps the copies as packed vectors, one block each, and r17f
reached -0.699 ns, its worst endpoints all in state 0's third terms. Their
path began at the state's one cycle flag, which selected every lane's
point through 2 ns of buffers; commit ``0d73ac1`` gives each lane its own
select. A further copy of the residual unit's winner (commit ``9089f10``,
run r17g, stopped during its repair) placed worse than r17f at the same
repair iteration (TNS -707 against -439 ns) and was taken back.

The worst setup paths of r17f by group, after the placement's repair, lay
within 0.16 ns of each other::

    u_trellis.u_lanes.third            -0.699   cycle 2, F[3]
    u_trellis.u_lanes.*steer*          -0.578   cycle 3, winner copies
    u_trellis.u_acs                    -0.578   cycle 3
    u_trellis.g_state[*].u_residual    -0.575   cycle 1, x and distances
    u_trellis.u_lanes.second           -0.564   cycle 1, F[2]
    u_trellis.g_state[*].u_slice.term  -0.543   cycle 2, branch terms
    u_trellis.u_front                  -0.376   front

Run r17h meets the bar: its worst path is a branch term of the second
cycle at -0.362 ns (TNS -54 ns, hold -0.429 ns before repair), and the
same placement at 7.5 ns gives -0.674 ns (TNS -344 ns)::

    worst slack max -0.362
    tns max -53.762
    worst slack min -0.429

The RTL is frozen at commit ``d641da1``, which forms the lanes' per-domain
selects in a block of their own for Icarus (the CI's four-state check
stopped at compile on the earlier form); the logic is unchanged, but that
was not proved. The r17f placement at 7.5 ns gives -1.012 ns (TNS -946 ns). Its hold
slack before repair is -0.497 ns. The own floorplan and scan check passes
all 97 items on it (starting utilization 54.8%, 60.7% with buffers, core
2,941 x 1,962 µm at 1.50), and the constraint check passes in both modes,
with the lockup latch's functional exception removing exactly its one
endpoint of 53 ``hclk`` to ``core_clk`` endpoints. The same check, given
constraints in which that exception is widened to every ``hclk`` to
``core_clk`` path, failed as it must (on the r16d placement)::

    FAIL  func: the lockup exception removes 0 endpoints (), one scan input expected

5. Size
=======

The sign-off size check counts, buffers and ties aside, 189,720 cells on
the synthesized netlist of r17a, against 180,000 (1.5 times the corrected
plan of 120,000) and 137,500 in run r16. The trellis grew by about 50,000
cells: each state now has eight feedback lanes against six before, a
residual unit with ten threshold and sum adders, a 23-bit compare of five
terms per pair, and energy units two bits wider. The changes of
``b7d0abb`` that also save cells (no saturating fourth terms, only the
signs of the distances kept, one shared multiplier for the 8PSK table, a
13-bit residual) brought it to 185,930 (r17b, synthesized and not placed)
and 186,030 with the copies that the paths needed (r17c). The two-stage
rotation then added about 8,700 cells in the flat synthesis (r17d, against
a unit estimate of 3,600), the lanes' changes of ``49f1479`` 3,800 (r17e),
and the unmerged decoded copies about 6,000 (r17f): 204,555 cells.

6. Clock tree on r17f
=====================

The flow's clock stage was run on the r17f placement with the new
``flow/branch_delays.tcl``, which counts each branch's delay chain on the
built tree. The branches before their chains, with placement parasitics::

    Clock branch clock_east                   sinks    214  mean  2.222  max  2.352  stages  8
    Clock branch u_out ... feed               sinks    322  mean  2.936  max  3.163  stages  1
    Clock branch u_detect_g_engine0 ... feed  sinks   2406  mean  3.103  max  3.497  stages  0
    Clock branch u_traceback ... feed         sinks    254  mean  2.669  max  2.931  stages  4
    Clock branch clock_tables                 sinks    960  mean  1.733  max  1.800  stages 13
    Clock branch u_trellis ... drive          sinks   8862  mean  2.546  max  2.740  stages  5
    Clock branch clock_west                   sinks   1738  mean  2.366  max  2.546  stages  7
    Clock branch clock_middle                 sinks     25  mean  0.846  max  0.851  stages 22

The first engine's branch is the latest at 3.50 ns, against the limit of
2.7 ns: from the root a feed buffer and four trunk repeaters 450 µm apart
take 1.1 ns to the gate, the gate (``sg13g2_slgcp_1``) 0.42 ns into its
drive buffer, and a leaf tree five buffers deep 1.3 ns. The die of r17f is
2,972 x 1,992 µm against 2,575 x 1,727 µm in run r16, where the same tree
reached 2.863 ns.

7. Scan lockup exception
========================

The scan lockup latch of chain 7 drives only the scan input of one
``core_clk`` register. An exception for its path in the functional sign-off
mode was written, first as a false path and then as a crossing bound with
no hold check, and ``scripts/check_constraints.tcl`` showed on the r16d and
r17h placements that it covered that one endpoint and nothing else; given
constraints in which the exception was widened to every ``hclk`` to
``core_clk`` path, the check failed as it must::

    FAIL  func: the lockup exception removes 0 endpoints (), one scan input expected

The sign-off command's early run on the CI's placed database disagreed.
It reported the false path as leaving the crossing unbounded, and both
forms as matching no path in any mode::

    fail crossings/func: hclk to core_clk: no bound on the paths to u_trellis.g_state[0].u_residual.residual_energy[12]$_SDFFCE_PP0P_/SCD
    fail paths: 2 of 20 exceptions match no path in any mode: set_max_delay at constraints/wetherby_eq.sdc:244, set_false_path at constraints/wetherby_eq.sdc:246

The exception and its check were taken back, and the early run then
passed on the same database. Why the command finds no path through the
latch while the flow's timer does was not found; the item stays open.

8. Not done
===========

The frozen RTL has not been taken through the clock tree or routing. The
clock stage ran on the r17f placement only, up to its setup repair, which
was stopped; its hold repair, global routing and everything after were
not run. The CI command took 28.5 minutes in a clean clone of commit
``d641da1`` while run r17h was placing, and failed at its early sign-off
on the lockup exception above; it was not run again after the exception
was taken back.
