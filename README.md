# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Placed layout](runs/r03_placed.png)

**The block is not signed off.** It is at the trial-netlist stage: the RTL is complete
and bit-exact against the reference model, and the design has been placed at full size,
but the trellis is far over its planned size and its loop missed the clock by 5.4 ns at
placement. The loop has since been reworked to -1.23 ns in a unit estimate (run r05),
and that RTL has not been placed yet. The function figures (bench, coverage, mutants)
come from commit `bf9b398`; the placement (run r03) read the RTL of commit
`d717875` and the early sign-off the constraints of `1d3c943`.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`) | signoff bench | met |
| Testbench, ten runs | BENCH PASS | 10 of 10 pass | signoff bench | met |
| Coverage, lines and branches | 90% | passed (3 of 3 items) | signoff coverage | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 15 of 20 | signoff mutants | met |
| Planned size, synthesized cells | 93,000 (1.5 x 62,000) | 184,708 without buffers (trellis of r03) | r03 | open |
| Trellis loop, unit estimate at 7.5 ns | 0 ns | -1.23 ns; trellis 127,810 cells | r05 | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -5.372 ns, TNS -7,508.6 ns (trellis loop) | r03 | open |
| Same, every unit but the trellis | -0.39 ns | detector -0.043 ns, all others positive | r03 | met |
| SRAM read path slack at placement | positive | +1.43 to +1.73 ns | r03 | met |
| Core at 53% and 1.5:1 | 53% | 2,824 x 1,886 µm, 54.5% at start, 65.6% placed | r03 | met; area far over plan |
| core_clk insertion delay (trial tree) | 2.7 ns | 5.326 ns, skew 1.011 ns | r03 | open |
| Early sign-off on the placed database | PARTIAL with no failure | lock, constrained, exceptions, sdc pass | r03 | met |
| Floorplan and scan targets (own check) | all items | 0 failed; 8 chains of 1,586 to 1,587 | r03 | met |
| Static IR drop per rail | 3% | not run | - | open |
| Routing, DRC, LVS, both modes at both corners | clean | not run | - | open |
| 133.3 MHz ECO | 7.5 ns | not started | - | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking),
the review table, the reference model and its generated cases, the RTL of every unit,
the self-checking testbench with ten runs, coverage and mutants, constraints for both
modes, and the flow through placement with its own floorplan and constraint checks.

Open, each with its figure in `signoff/pending`: the trellis size and loop timing, the
placed timing target, the `core_clk` insertion delay (the plan's upper-layer trunk is not
built), and everything from clock tree to sign-off (routing, GDS, parasitics, power, IR drop, DRC, LVS, equivalence, crossings,
gate-level simulation). The 133.3 MHz ECO has not started.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `wetherby_eq`, parameter `ENGINES` |
| `model/` | bit-exact reference model, case generator and its self-test |
| `tests/cases/` | generated test inputs and expected outputs (written by `model/gen_cases.py`) |
| `tests/xprop/` | four-state reset check of the control outputs |
| `tb/` | self-checking top-level testbench and its run table |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | flow settings and hook scripts on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks (floorplan, constraints, insertion delay, timing, picture) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed
off), Yosys with its slang front end, OpenROAD and OpenROAD-flow-scripts, Verilator,
Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

The test command is `make ci`. At the block's present size it takes about an hour,
most of it synthesis and global placement, against the 20 minutes aimed at. It runs the sign-off command's lock, design, testbench
and mutant checks, the model's self-test, the four-state reset check, the flow through
global placement with the floorplan and constraint checks, and the early sign-off on the
placed database. `make place` builds through placement, `make signoff` through the full
sign-off.
