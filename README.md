# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Placed layout](runs/r07_placed.png)

**The block is not signed off.** The RTL is complete and bit-exact against the reference
model, and the first full pass (run r07, RTL of commit `1dbb886`) has been placed, given
its clock tree and hold repair, and routed with no router violation. Its antenna repair
had not finished when these figures were taken, so fill and GDS were not reached.
The trellis is still far over its planned size, and its loop misses the clock: by 3.75 ns
in run r07, and by 0.48 ns in a unit synthesis of the reworked loop (run r08, commit
`19d1947`), whose placement (run r09) misses by 4.4 ns on the loop's select fanout. The
function figures below come from commits `19d1947` (coverage), `7b5d3fe` and `96d4c6a`; the RTL is the same in all three.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`) | signoff bench, `7b5d3fe` | met |
| Testbench, ten runs | BENCH PASS | 14 of 14 items pass | signoff bench, `7b5d3fe` | met |
| Coverage, lines and branches | 90% | 99.4% of lines, 98.7% of branches | signoff coverage, `19d1947` | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 15 of 20 | signoff mutants, `7b5d3fe` | met |
| Planned size, synthesized cells | 93,000 (1.5 x 62,000) | 204,330, buffers and ties aside (signoff size) | r07, `1dbb886` | open |
| Trellis loop, unit estimate at 7.5 ns | 0 ns | -0.48 ns; trellis 128,801 cells | r08, `19d1947` | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -3.752 ns, TNS -5,344 ns (trellis) | r07, `1dbb886` | open |
| Same, every unit but the trellis | -0.39 ns | detector +0.164 ns, all others higher | r07, `1dbb886` | met |
| SRAM read path slack at placement | positive | +1.24 to +1.80 ns | r07, `1dbb886` | met |
| Core at 53% and 1.5:1 | 53% | 2,944 x 1,966 µm, 54.3% at start, 63.1% placed | r07, `1dbb886` | met; area far over plan |
| core_clk insertion delay | 2.7 ns | 2.614 ns on the r03 placement; 2.833 ns on r07 (placement parasitics) | r06, r07 | open |
| Global routing | no overflow | 0 overflow, 16.4 m of wire | r07, `1dbb886` | met |
| Early sign-off on the placed database | PARTIAL with no failure | lock, constrained, exceptions, sdc pass | r07, `1dbb886` | met |
| Floorplan and scan targets (own check) | all items | 0 failed; 8 chains of 1,761 to 1,762 | r07, `1dbb886` | met |
| Scan shift simulation (own check) | every chain | 8 of 8 chains on the r07 netlist after the tree and hold repair; final netlist not yet built | r07, `1dbb886` | open |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | `96d4c6a` | met |
| Detailed routing | no violation | 0 router violations after nine iterations; 47 antenna violations, 72 diodes, repair not finished | r07, `1dbb886` | open |
| GDS, DRC, LVS, both modes at both corners | clean | not reached | - | open |
| Static IR drop per rail | 3% | not run | - | open |
| 133.3 MHz ECO | 7.5 ns | not started | - | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R14 and the project's own F1 to F5), the reference model and its
generated cases, the RTL of every unit, the self-checking testbench with coverage and
mutants, constraints for both modes, the clock tree structure, the flow through global
routing with its own checks, the scan shift simulation script and the hand-off view
targets.

Open, each with its figure in `signoff/pending`: the trellis size and loop timing, the
placed timing target, the `core_clk` insertion delay on the current placement, and
everything from detailed routing to sign-off (GDS, parasitics, power, IR drop, DRC, LVS,
equivalence, crossings, gate-level simulation). RTL freeze has not been declared. The
133.3 MHz ECO has not started.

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
checks and the full sign-off.
