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
===  ============================  ==============  ===============  ========  =========  ========  ===  ===================

Run r03's slack is from ``scripts/placed_timing.tcl`` on the detailed
placement with estimated parasitics and ideal clocks, worst over the slow and
fast corners. Its hold figure comes before any hold repair. Its trial clock
tree measured 5.326 ns of ``core_clk`` insertion delay against 2.7 ns.

Run r05's slack is the trellis alone at 7.5 ns, from a unit synthesis
without scan flops or wires, and its area is the trellis's cell area.
