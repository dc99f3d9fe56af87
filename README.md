# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Routed layout of run r10](runs/r10_routed.png)

**The block is not signed off.** The RTL is complete, bit-exact against the reference
model and frozen at commit `19d1947`. Run r10 took it from an empty build folder through
placement, the own clock tree, routing with no router violation, fill and GDS, and the
sign-off command then ran on the result in seven groups. The design misses its size bar by
a factor of 2.2, its clock by 5.55 ns at sign-off (the trellis loop), and its
`core_clk` insertion delay bar by 1.45 ns; two nets break the antenna rule, and the
sign-off items below list every other miss. Figures come from run r10 (RTL of `19d1947`,
flow of `ae3389a`, bench of `b7bb6cf`) unless the table names another run.

## Targets and results

The following table gives each target with its measured figure and the run behind it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`) | sign-off bench, r10, `b7bb6cf` | met |
| Testbench | BENCH PASS | 14 of 14 items pass | sign-off bench, r10, `b7bb6cf` | met |
| Coverage, lines and branches, at freeze | 90% | 99.5% of lines, 98.9% of branches | sign-off coverage, r10, `b7bb6cf` | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 15 of 20; six survivors argued in `tb/README.rst` | sign-off mutants, r10, `b7bb6cf` | met |
| Gate-level simulation, synthesized and final netlists | every run | 20 of 20 items | sign-off gatesim, r10 | met |
| Planned size, synthesized cells | 93,000 (1.5 x 62,000) | 204,480, buffers and ties aside | sign-off size, r10 | open |
| Trellis size with the flow's mapping | - | 172,080 cells, submodules kept | r11 | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -4.414 ns (TNS -3,843 ns); -2.372 ns after setup repair (trial) | r10, r12 | open |
| Core at 53% and 1.5:1 | 53% | 2,918 x 1,947 µm, 54.6% at start, 64.0% placed, 67% routed | r10 | met; area far over plan |
| core_clk insertion delay, routed and extracted (own check) | 2.7 ns | 4.154 ns, skew 2.453 ns | r10 | open |
| Global routing | no overflow | 0 overflow, 17.2 m | r10 | met |
| Detailed routing | no violation | 0 violations; 13.03 m of wire, 1.73 million vias | r10 | met |
| Antenna rule | no violation | 2 nets over (ratios 296 and 280 against 200) | sign-off antenna, r10 | open |
| Floorplan and scan targets (own check) | all items | 1 failed: chain 7 feeds its lockup latch from a synchronizer's first stage | r10 | open |
| Scan shift simulation, final netlist (own check) | every chain | 8 of 8 chains | r10 | met |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | `96d4c6a` | met |
| Equivalence, final against synthesized netlist | proved | passes | sign-off equiv, r10 | met |
| Final netlist against the RTL | proved | passes, once design.json calls hresetn's registers asynchronous (the first attempt failed on that entry) | sign-off rtl, r10 | met |
| Structure of the final netlist | clean | passes (one listed latch, eight listed unread inputs) | sign-off structure, r10 | met |
| Clock-domain crossings | every crossing listed and built as listed | 7 of 8 items; chain 7's lockup latch loads a synchronizer's first stage | sign-off crossings, r10 | open |
| Placement, macros, supply grid | clean | pass | sign-off placement, macros, grid, r10 | met |
| Routing rules and opens | clean | 5 of 6 items; the rules item, killed for want of memory at first and run again alone, had listed 183 spacing markers in its first tiles when these figures were taken | sign-off routing, r10 | open |
| Power on the workload | reported | 192.8 mW (clock tree 74.0 mW) | sign-off power, r10 | met |
| Static IR drop per rail | 3% | 0.21% (2.5 mV), fed at every supply pin shape on TopMetal2 | sign-off ir, r10 | met |
| DRC, the kit's deck without its extra rules | no marker | passes; density rules not run, SRAMs checked as black boxes | sign-off drc, r10 | met |
| LVS | clean | passes | sign-off lvs, r10 | met |
| Parasitics on every loaded net | every net | one net (net124590) partial at all corners | sign-off parasitics, r10 | open |
| Setup and hold, both modes, three corners | 0 ns | setup -5.551 ns (slow, 3,639 endpoints); hold -1.803 ns (slow, 288 endpoints into the traceback) | sign-off slack, r10 | open |
| Slew, capacitance, fanout | Liberty limits | 258 slew, 119 capacitance and 16 fanout misses at the slow corner | sign-off electrical, r10 | open |
| SDC, constraints, exceptions | clean | pass | sign-off sdc, constrained, exceptions, r10 | met |
| Propagated clocks | sharp edges, built tree | 14 of 16 items; one clock pin at 190 ps of slew against 150 ps (typical corner) | sign-off clocks, r10 | open |
| Throughput goal in a run with the bench | 800 | 494 | sign-off goals, `b7bb6cf` | met |
| 133.3 MHz ECO | 7.5 ns | not started | - | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R14 and F1 to F5), the reference model and its generated cases, the
RTL of every unit, frozen at commit `19d1947`, the self-checking testbench with coverage,
mutants and gate-level simulation, constraints for both modes, the flow from RTL to GDS
with its own checks, and the first full pass (run r10) with its sign-off.

Open, each with its figure in `signoff/pending`: the trellis size and loop timing, the
`core_clk` insertion delay, the two antenna nets, the scan chain 7 lockup feed (fixed in
`flow/scan_stitch.tcl` after run r10, not yet rebuilt), the sign-off misses of run r10 (setup and hold slack, slew and capacitance, clock fanout and slew, one net's parasitics, the crossing above), and the routing-rule result. The 133.3 MHz ECO
has not started.

## RTL freeze

The RTL is frozen at commit `19d1947`, which is the RTL of run r10. Coverage at freeze is
99.5% of lines and 98.9% of branches (sign-off coverage on that RTL). From here on an RTL
change needs a reason from a report, a review or a failing test, and names it. Such
changes are already called for: the trellis loop misses the clock (runs r10 and r12) and
the trellis is far over its planned size (run r11).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `wetherby_eq`, parameter `ENGINES` |
| `model/` | bit-exact reference model, case generator and its self-test |
| `tests/cases/` | generated test inputs and expected outputs (written by `model/gen_cases.py`) |
| `tests/xprop/` | four-state reset check of the control outputs |
| `tests/scan/` | scan chain tracer and shift testbench |
| `tb/` | self-checking top-level testbench and its run table |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | flow settings and hook scripts on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks (floorplan, constraints, insertion delay, timing, scan shift, picture) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed
off), Yosys with its slang front end, OpenROAD and OpenROAD-flow-scripts, Verilator 5.046,
Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

The test command is `make ci`. At the block's present size it takes about 75 minutes,
most of it synthesis and global placement, against the 20 minutes aimed at. It runs the
sign-off command's lock, design, testbench and mutant checks, the model's self-test, the
four-state reset check, the GMSK survivor record check, the flow through global placement
with the floorplan and constraint checks, and the early sign-off on the placed database.
`make place` builds through placement, `make route` through routing, and `make signoff`
rebuilds to GDS, writes the hand-off views (`make views`) and runs the project's own
checks and the full sign-off. `make trellis-size` counts the trellis's cells by
submodule, `make repair-trial` tries setup repair on the placement, and `make
routed-picture` writes the small picture of the routed block.
