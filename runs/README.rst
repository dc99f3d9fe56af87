.. ============================================================================
.. README.rst  Wetherby-EQ run table
.. ============================================================================

=====================
Wetherby-EQ Run Table
=====================

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures; a dash marks a figure that
the run did not produce. Slack is at the slow corner in the functional mode
at 7.8125 ns unless the notes below say otherwise.

====  ============================  ==============  ===============  ========  =========  ========  ===  ===================
Run   Purpose                       Stage           WNS (ns)         TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
====  ============================  ==============  ===============  ========  =========  ========  ===  ===================
r01   engine count                  unit synthesis  -                -         -          -         -    -
r02   first synthesis of the block  synthesis       -                -         -          -         -    5,008,096 (cells)
r03   placement of the full block   placement       -5.372           -7,508.6  -0.411     -         -    3,495,684 (cells)
r04   own checks seen to fail       -               -                -         -          -         -    -
r05   trellis loop timing and area  unit synthesis  -1.23 (trellis)  -         -          -         -    1,610,417 (trellis)
r06   core_clk tree (r03 database)  clock tree      -                -         -          -         -    -
r07   first full pass to GDS        detailed route  -3.865           -6,067    -0.228     0         0    204,330 (cells)
r08   trellis loop, partial sums    unit synthesis  -0.48 (trellis)  -         -          -         -    128,801 (cells)
r09   placement of the r08 trellis  placement       -4.414           -3,843    -0.403     -         -    204,479 (cells)
r10   full pass of the frozen RTL   sign-off        -5.551           -5,810    -1.803     0         0    204,480 (cells)
r11   trellis cells by submodule    unit synthesis  -                -         -          -         -    172,080 (trellis)
r12   setup repair trial (r10)      placement       -2.372           -2,561    -          -         -    -
r13   ECO on the r10 database       sign-off        -3.020           -4,604    -0.163     -         0    204,480 (cells)
r14   133.3 MHz round on r13        global route    -2.706 (7.5 ns)  -4,545    +0.080     -         -    -
r15   narrow trellis arithmetic     placement       -3.497           -4,483    -0.547     -         -    143,767 (cells)
r16   loop fanout, placed repair    trial tree      -2.060           -2,175    -0.446     0         -    137,500 (cells)
r17   loop on expanded energies     placement       -0.362           -54       -0.429     -         -    201,636 (cells)
r18   full pass of the frozen RTL   GDS             -1.396           -928      -0.343     0         0    201,760 (cells)
r19   ECO on the r18 database       GDS             -0.583           -312      +0.050     -         0    201,760 (cells)
r19s  useful skew trial (r18)       global route    -0.584           -49       -0.000     -         -    -
r20   rebuild of r18 and r19        ECO routing     -1.396           -928      -0.343     0         0    201,760 (cells)
r21   rebuild, ECO, sign-off        sign-off        -2.151           -517      -0.353     0         0    201,759 (cells)
r21g  ECO with cures (r21 base)     detailed route  -1.147           -104      -0.693     -         0    -
r22   ECO with cures, sign-off      sign-off        -2.630           -374      +0.008     -         0    201,760 (cells)
r23   ECO, open net routed (r21)    detailed route  -0.635 (ECO)     -183      -0.325     -         0    -
r24   ECO stages with net cure      GDS             -2.636 (SPEF)    -376      -0.019     -         0    -
r25   128 MHz round on r24          sign-off        -0.860           -305      +0.075     -         0    201,760 (cells)
r26   133.3 MHz round on r25        sign-off        -1.197 (7.5 ns)  -838      +0.080     -         0    201,760 (cells)
r27   round with chain removal      round session   -                -         -          -         -    -
r28   rebuild, round with cures     GDS, checks     -0.807 (round)   -278      +0.081     0         0    -
r29   functional ECO, RTL mends     sign-off        -1.816           -325      +0.075     -         0    201,812 (cells)
r30   133.3 MHz round on r29        GDS, checks     -1.144 (7.5 ns)  -804      +0.080     -         0    -
r31   second 128 MHz round (r29)    GDS, checks     -0.832 (round)   -252      +0.080     -         0    -
r32   rebuild of the chain          128 MHz round   -0.807 (round)   -278      +0.081     0         0    -
r33   mends, rounds, sign-off       sign-off        -0.881           -294      +0.080     -         0    201,812 (cells)
====  ============================  ==============  ===============  ========  =========  ========  ===  ===================

Run r03's slack is from ``scripts/placed_timing.tcl`` on the detailed
placement with estimated parasitics and ideal clocks, worst over the slow and
fast corners. Its hold figure comes before any hold repair. Its trial clock
tree measured 5.326 ns of ``core_clk`` insertion delay against 2.7 ns.

Run r05's slack is the trellis alone at 7.5 ns, from a unit synthesis
without scan flops or wires, and its area is the trellis's cell area.

Run r06 measured only the insertion delay of its tree: 2.614 ns on the run
r03 placement, against 5.326 ns with the stock tree.

Run r07's slack is from ``scripts/placed_timing.tcl`` after the clock tree
and hold repair, with propagated clocks and placement parasitics, worst over
the slow and fast corners; setup repair was left out. Its placed slack
before the tree was -3.752 ns (TNS -5,344 ns). Overflow is that of global
routing, the DRC count that of the detailed router after its ninth
iteration, before antenna repair, and the area the synthesized cell count
by the sign-off size check.

Run r08's slack is the trellis alone at 7.5 ns, from a unit synthesis
without scan flops or wires; its area is in mapped cells.

Run r09's slack is from ``scripts/placed_timing.tcl`` on the detailed
placement with ideal clocks, as for run r03, and its hold figure comes before
any hold repair; its area is the synthesized cell count without buffers.

Run r11's area is the trellis's cell count with its submodules kept, buffers
and ties aside, mapped as the flow maps the block (``make trellis-size``).

Run r15's slack is from ``scripts/placed_timing.tcl`` on the detailed
placement with ideal clocks, as for run r09, on the RTL of commit
``9aba4b2``; its hold figure comes before any hold repair, and its area is
the synthesized cell count by the sign-off size check.

Run r16's figures are those of its last step (r16d, RTL of commit
``cfa7dab``), taken as for run r15, with setup repair in the placement
stage. Its overflow is that of global routing on the placement of its first
step (r16), after the flow's clock tree; the trial tree of r16d misses the
insertion delay limit (2.863 ns against 2.7 ns).

Run r17's figures are those of its step r17h (RTL of commit ``0d73ac1``),
taken as for run r16, with setup repair in the placement stage; its hold
figure comes before any hold repair and its area is counted as the size
check counts. The clock stage ran on the placement of its step r17f, with
the branch chains counted on its own tree (insertion delay 3.50 ns against
2.7 ns). Its other steps are in the record.

Run r18's slack and hold figures are those of its global route stage, on
global route parasitics after the stage's bounded repair; its placed slack
was -0.773 ns (TNS -220 ns). The DRC count is that of the detailed router,
after its antenna round, and the area the synthesized cell count by the
sign-off size check. Its routed database's insertion delay is 2.639 ns by
the project's check. The sign-off command has not judged the database.

Run r12's slack is that of the setup repair trial on the run r10 placement,
with placement parasitics and ideal clocks, in the flow's mode.

Run r10's slack is the sign-off command's, at the slow corner in the
functional mode with parasitics extracted from the routed block, and its
TNS the sum of the failing endpoints' slack that the command gives. The DRC
count is that of the detailed router; the kit's deck is in the record.

Run r13's figures are the sign-off command's, as for run r10, on the
database after the scripted ECO (``make eco``). Its hold figure is the
lockup latch's path into the core_clk domain in the functional mode; no
other functional endpoint misses hold at the slow corner. The DRC count is
that of the ECO's detailed routing.

Run r14's figures are the round's own, at 7.5 ns, on the sign-off
extraction of the run r13 database with the placement estimate on the nets
that the round changed, before detailed routing, which had not finished.

Figures of the earlier RTL
==========================

The RTL of commit ``19d1947`` was taken to a routed database in run r10, a
scripted ECO in run r13 and one 133.3 MHz round in run r14, and the sign-off
command ran on the result of run r13. That RTL has been superseded by the
narrow trellis (run r15) and the reorganised loop (run r17), and none of
these figures holds for the current RTL. They are kept here with their
runs, as the project's README gave them.

- core_clk insertion delay, routed and extracted (own check) (limit 2.7 ns):
  2.636 ns, skew 1.010 ns (4.154 ns and 2.453 ns before the ECO, run r10).
  Run: r13. State then: met.
- Detailed routing (limit no violation): 0 violations after the ECO's reroute
  of 2,792 nets; 13.09 m of wire, 1.73 million vias. Run: r13. State then:
  met.
- Antenna rule (limit no violation): 36 nets over (worst ratio 446 against
  200) after the ECO's reroute; 2 in run r10. Run: sign-off antenna, r13.
  State then: open.
- Floorplan and scan targets (own check) (limit all items): 0 failed; chain 7
  feeds its lockup latch from u_bridge.u_flag_sync.second_stage. Run: r13.
  State then: met.
- Scan shift simulation, final netlist (own check) (limit every chain): 8 of 8
  chains. Run: r13. State then: met.
- Equivalence, final against synthesized netlist (limit proved): passes. Run:
  sign-off equiv, r13. State then: met.
- Final netlist against the RTL (limit proved): passes. Run: sign-off rtl,
  r13. State then: met.
- Structure of the final netlist (limit clean): passes (one listed latch,
  eight listed unread inputs). Run: sign-off structure, r13. State then: met.
- Clock-domain crossings (limit every crossing listed and built as listed): 8
  of 8 crossing items pass; the check failed in the whole run only on its
  pending row, which the pass made stale; with the row removed, a run of the
  check alone passes. Run: sign-off crossings, r13. State then: met.
- Placement, macros, supply grid (limit clean): pass. Run: sign-off placement,
  macros, grid, r13. State then: met.
- Routing rules and opens (limit clean): every item passes: no marker besides
  the tiles' edge markers that the check leaves out (run r10's 183 were such
  markers), no open, short or wire outside; the check failed in the run only
  on its pending row, now removed. Run: sign-off routing, r13. State then:
  met.
- Power on the workload (limit reported): 193.6 mW (clock tree 74.5 mW),
  typical corner. Run: sign-off power, r13. State then: met.
- Static IR drop per rail (limit 3%): 0.21% on VDD (2.5 mV), 0.11% on VSS, fed
  ideally at every supply pin shape on TopMetal2; the flow's own analysis in
  the final report gives 11.9% with its default supply points; the real pad or
  bump positions are not known to the project. Run: sign-off ir, r13. State
  then: met by the check; weakness listed.
- DRC, the kit's deck without its extra rules (limit no marker): passes;
  density rules not run, SRAMs checked as black boxes. Run: sign-off drc, r13.
  State then: met.
- LVS (limit clean): passes. Run: sign-off lvs, r13. State then: met.
- Parasitics on every loaded net (limit every net): one net (net124590)
  partial at all corners. Run: sign-off parasitics, r13. State then: open.
- Setup and hold, both modes, three corners (limit 0 ns): setup -3.020 ns
  (slow, 3,456 endpoints, TNS -4,604 ns); at the typical and fast corners only
  the scan lockup path misses (setup -0.233 and -0.069 ns, hold -0.209 and
  -0.213 ns), and at the slow corner it misses hold by 0.163 ns; shift mode
  misses hold by 0.007 ns at one fast endpoint. Run: sign-off slack, r13.
  State then: open.
- Slew, capacitance, fanout (limit Liberty limits): 131 slew and 47
  capacitance misses at the slow corner (258 and 119 in run r10); 14 SRAM data
  inputs over the slew limit at the fast corner; no fanout miss (16 clock
  buffers in run r10). Run: sign-off electrical, r13. State then: open.
- SDC, constraints, exceptions (limit clean): pass. Run: sign-off sdc,
  constrained, exceptions, r13. State then: met.
- Propagated clocks (limit sharp edges, built tree): every item passes (run
  r10 had one clock pin at 190 ps against 150 ps); the check failed in the run
  only on its pending row, now removed. Run: sign-off clocks, r13. State then:
  met.
- Throughput goal in a run with the bench (limit 800): 494. Run: sign-off
  goals, r13. State then: met.
- Whole sign-off run (limit SIGNOFF PASS): SIGNOFF FAIL: 21 checks pass;
  crossings, routing, clocks and record fail only on pending rows that the run
  made stale (now removed); size, antenna, parasitics, slack and electrical
  are open. Run: ``signoff run`` with ``--record``, r13. State then: open.
- Hand-off views, 128 MHz (limit GDS, LEF, Liberty per corner, netlist, SPEF,
  SDC): written, each corner's Liberty in a session of its own; SPEF from the
  flow's one extraction. Run: ``make views-eco``, r13 database. State then:
  met; estimates listed in the integration notes.
- 133.3 MHz ECO round, flow timing (limit 7.5 ns): setup -2.706 ns, hold
  +0.080 ns, no slew or capacitance miss, before detailed routing. Run: r14.
  State then: open.
- 133.3 MHz ECO round, cells changed and moved (limit 3% and 2%): 500 of
  280,858 changed (0.18%), none moved but the resized. Run: r14. State then:
  met in the round's own count.
- 133.3 MHz revision, sign-off (limit SIGNOFF PASS): lock, design, bench,
  coverage and mutants pass; the layout is not routed. Run: ``signoff run
  --only``, r14. State then: open.

Run r18's base database was then judged by the sign-off command (record,
section 7): setup -1.708 ns (TNS -777.2 ns) and hold -0.020 ns on its own
extraction.

Run r19's slack and hold figures are those of its ECO session before
routing, on the sign-off extraction of run r18 for the nets that no step
touched and placement estimates for the rest; its DRC count is the
detailed router's after the ECO's routing and each antenna round. Run r19s
ran the same session with the useful skew of ``flow/eco_skew.tcl`` and was
not routed; its figures are the session's after its endpoint delay cells.

Run r20 rebuilt runs r18 and r19 from the committed files after their build
folder was lost. Its figures are those of its global routing, which equal
run r18's, as did every figure of its detailed routing compared; its ECO repeated
run r19's session figures to the end of the session and was stopped in its
detailed routing.

Run r21 rebuilt the base database and the ECO from an empty build folder
(``make eco``, commit ``2d401e4``) and ran the whole sign-off command on the
ECO database with ``--record`` (commit ``8fedfe2``): SIGNOFF FAIL, 24 checks
passed, DRC and LVS among them. Its figures are the sign-off command's:
setup at the slow corner, hold at the typical corner (the worst of the
three), the base's global route overflow and the router's violations.

Run r21g ran the ECO session with the clock sink buffers off and one repair
round on the incremental global route (``flow/eco.tcl``, sections 3 and 9)
on run r21's base database and was routed in detail, without antenna
rounds, fill or a sign-off run; its figures are those of the flow's own
extraction of the routed database (``make routed-timing``), worst over the
slow and fast corners (run r21, section 7). Its session's figures after the
round's global route were -0.553 ns, TNS -179.9 ns and hold -0.353 ns.

Run r22 reran the ECO stages on run r21's base database with the rebuffer
chains removed, lower capacity adjustments in the incremental global route,
a detour report and no repair round (commit ``83fa4f3``; three earlier tries
stopped in the round), and ran the whole sign-off command on the result with
``--record``: SIGNOFF FAIL, 22 checks passed, hold met at every corner,
routing, LVS and parasitics failed on one net left without wires
(``net114619``). Its figures are the sign-off command's; the router's
violations were 0 (its record).

Run r23 reran the ECO stages of run r22 with the cure for the net left without
guides (commit ``39a6df3``): the session found ``net114619`` without guides
again, moved its pins to ``net114619_eco``, which the extra incremental route
gave guides, and repeated run r22's session figures, which are its figures
here (after the incremental global route, placement estimates for the
edited nets). Its detailed routing ended with no violation, and ``make
check-routed-nets`` on it finds 260,325 nets with wires and none without. It
was stopped in its antenna rounds to land the session: no fill, GDS or
sign-off run.

Run r24 reran the ECO stages of run r22 with the open-net cure (commit
``711334c``) from run r21's base database, to its final report and GDS: the
session repeated run r22's figures, moved ``net114619``'s pins to a new net
that the extra incremental route gave guides, routed in detail with no
violation, and the sign-off command's extraction of it passed (3 of 3). Its
figures here are those of that extraction read into the round's session
(slow and fast corners).

Run r25 is the 128 MHz round (``make eco-128``, commit ``f795a88``) on run
r24's database with the sign-off extraction of it, and the whole sign-off
run on the result with ``--record``: SIGNOFF OPEN, 25 checks passed, routing,
LVS and parasitics among them. Its figures are the sign-off command's
(``runs/r25_round_128.rst``).

Run r26 is the 133.3 MHz round (``make eco-133``, commit ``daba310``) on run
r25's database with the sign-off extraction of it, and the whole sign-off run
of the 133.3 MHz configuration on the result with ``--record``: SIGNOFF FAIL,
24 checks passed, frozen among them; its slack is at 7.5 ns
(``runs/r26_round_133.rst``).

Run r27 tried the 128 MHz round with the rebuffer chains removed first, twice
on run r24's database; both tries stopped in the removal (GRT-0703) and
produced no figure (``runs/r25_round_128.rst``, section 9).

Run r28 rebuilt the base database, the ECO database and the 128 MHz round
from an empty build folder (commit ``388318e`` for the base flow and
``93d1ed2`` from the ECO on). The base and ECO figures repeat those of runs
r21 and r24. The round has three cures: clock leaves split into parts of
about 250 µm, drive buffers at the SRAM outputs loaded over 57.6 fF, and
port buffers. Its slack, TNS and hold are the round's own, on the sign-off
extraction of its start with placement estimates for the edited nets,
before detailed routing. They equal run r25's. Overflow is that of the
base flow's global route. The DRC count is that of the round's detailed
routing. The ECO session's late chain step was tried and stopped by its own
rule (``runs/r28_rebuild_round.rst``, section 3).

Run r29 took the RTL mends of commit ``af339aa`` onto run r28's database by a
functional ECO (``make eco-mend``, commit ``64f50e8``). Its slack, TNS and
hold are the sign-off command's, from a run of the checks that the first
whole run, killed for want of memory, had not reached. The worst endpoint is
the read-data register whose cone the ECO rebuilt (``runs/r29_mend.rst``).
Its cell count is that of the edited synthesis.

Run r30 is the 133.3 MHz round on run r29's database. Its slack, TNS and
hold are the round's own at 7.5 ns before detailed routing, and its DRC count
is that of its detailed routing. Two whole sign-off runs of it did not
finish: the first was killed for want of memory with 12 checks passed and
size open, the second was lost with its machine (``runs/r29_mend.rst``,
section 5).

Run r31 is the second 128 MHz round (``make eco-128m``, commit ``23d3efd``)
on run r29's database with the sign-off extraction of it, the 128 MHz
revision. Its slack, TNS and hold are the round's own before detailed
routing, and its DRC count is that of its detailed routing. Its database was
lost with its machine before the scan shift simulation or a sign-off run
(``runs/r31_round_128m.rst``).

Run r32 rebuilds the chain of runs r28 and r29 from an empty build folder
(commit ``27a0d0c``, 14 threads), toward runs r30 and r31 and the sign-off
runs of both revisions. Its figures are those of its 128 MHz round, taken
as for run r28, and repeat run r28's. It finished the round and its
extraction and was in the functional ECO's detailed routing when its session
ended (``runs/r32_rebuild.rst``).

Run r33 lays out the three RTL mends made after the freeze by the functional
ECO on run r32's first-round database, and both rounds on it (commit
``f3f70e1``). Its slack, TNS and hold are the sign-off command's on the
128 MHz revision; its cell count is that of the edited synthesis
(``runs/r33_mend_next.rst``).
