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

===  ============================  ==============  ===============  ========  =========  ========  ===  ===================
Run  Purpose                       Stage           WNS (ns)         TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)
===  ============================  ==============  ===============  ========  =========  ========  ===  ===================
r01  engine count                  unit synthesis  -                -         -          -         -    -
r02  first synthesis of the block  synthesis       -                -         -          -         -    5,008,096 (cells)
r03  placement of the full block   placement       -5.372           -7,508.6  -0.411     -         -    3,495,684 (cells)
r04  own checks seen to fail       -               -                -         -          -         -    -
r05  trellis loop timing and area  unit synthesis  -1.23 (trellis)  -         -          -         -    1,610,417 (trellis)
r06  core_clk tree (r03 database)  clock tree      -                -         -          -         -    -
r07  first full pass to GDS        detailed route  -3.865           -6,067    -0.228     0         0        204,330 (cells)
r08  trellis loop, partial sums    unit synthesis  -0.48 (trellis)  -         -          -         -    128,801 (cells)
r09  placement of the r08 trellis  placement       -4.414           -3,843    -0.403     -         -    204,479 (cells)
r10  full pass of the frozen RTL   sign-off        -5.551           -5,810    -1.803     0         0    204,480 (cells)
r11  trellis cells by submodule    unit synthesis  -                -         -          -         -    172,080 (trellis)
r12  setup repair trial (r10)      placement       -2.372           -2,561    -          -         -    -
r13  ECO on the r10 database       sign-off        -3.020           -4,604    -0.163     -         0    204,480 (cells)
r14  133.3 MHz round on r13        global route    -2.706 (7.5 ns)  -4,545    +0.080     -         -    -
r15  narrow trellis arithmetic     placement       -3.497           -4,483    -0.547     -         -    143,767 (cells)
r16  loop fanout, placed repair    trial tree      -2.060           -2,175    -0.446     0         -    137,500 (cells)
===  ============================  ==============  ===============  ========  =========  ========  ===  ===================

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
