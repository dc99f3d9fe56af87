.. ============================================================================
.. r04_own_checks.rst  The project's own checks seen to fail
.. ============================================================================

==========================================
Run r04: Own Checks Seen to Fail
==========================================

1. Purpose
==========

Each check that the project writes must be seen to fail once on a bad input.
This record lists the bad input of each and what the check printed.

2. Results
==========

The checks and their failing inputs are listed in the following table.

========================================  ==========================================  ==========================================
Check                                     Bad input                                   Output
========================================  ==========================================  ==========================================
``model/check_model.py``                  a copy of ``workload.exp`` with one bit     ``word 200: file 0ee6c0f3c1c5, model
                                          flipped, given with ``--expected``          0ee6c0f3c145``, then ``FAIL``, exit 1
``scripts/xprop.sh``                      a copy of the RTL in which ``soft_valid``   ``XPROP FAIL: 104 unknown samples``,
                                          resets to X                                 exit 1
``scripts/check_floorplan.tcl``           the flow run with ``MAX_ROUTING_LAYER =     ``check_floorplan: 15 failed``, exit 1
                                          TopMetal1`` and a 40 µm halo (rows inside
                                          the halos, no soft blockage, wrong top
                                          layer)
``scripts/check_constraints.tcl``         the placed database of run r03 with the     ``Warning: There is 1 unconstrained
                                          earlier constraints, which left             endpoint.`` and ``check_constraints
                                          ``core_rst_n`` free in shift mode           shift: 1 failed``, exit 1
``scripts/check_insertion.tcl``           the trial tree of run r03, a real miss      ``FAIL  insertion delay 5.326 ns exceeds
                                                                                      2.7 ns``, exit 1
========================================  ==========================================  ==========================================

3. Not checked
==============

The floorplan check's failing run used an early test top of the flow
scripts, not the block's RTL; its passing run is the block's placement in
run r03.
