# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Placed layout of run r16](runs/r16_placed.png)

**The block is not signed off.** Its trellis was rebuilt on narrow, normalized
arithmetic (run r15, Block Specification section 6, Design Review F6 and R15 to R19):
a shift taken from each burst's tap-0 gain scales the loop, whose sums now saturate at
12 to 16 bits instead of running 22 to 24 bits wide, and weak QAM bursts that the
wide arithmetic lost now decode. Run r16 then gave every state and feedback lane its
own copies of the registers that are constant for a burst or decoded once a step,
moved the shift of the residual energy into the loop's second cycle, and added setup
repair to the placement stage (Design Review F7). The RTL of commit `cfa7dab` is
bit-exact against the reference model, and the testbench, coverage and mutant checks
pass on it. The block is 137,500 cells (204,480 before the narrowing), still over the
size limit of 93,000. It has been taken through placement, a trial clock tree and
global routing (run r16): placed setup at 7.8125 ns is -2.060 ns against -0.39 ns
(-3.497 ns in run r15), with all three cycles of the loop and the front's shared
multiplier within 0.5 ns of each other. The picture above is that placement.

The results below from the clock tree onwards (runs r10, r13 and r14), but for the trial
tree and global routing of run r16, are those of the earlier RTL, frozen at commit
`19d1947`, and have not been redone on the new RTL. Run r10 took that RTL
from an empty build folder through placement, the own clock tree, routing, fill and
GDS. Run r13, a scripted ECO on that routed database (`make eco`), repaired slew, setup
and hold, and the whole sign-off command then ran on its result. That database is the
earlier 128 MHz revision. It misses its clock by 3.02 ns at the slow corner (the
trellis loop), 36 nets break the antenna rule after the ECO's reroute, and the
sign-off items below list every other miss. Its hand-off views have been written
(`make views-eco`). Its figures come from run r13 (RTL of `19d1947`, ECO of `6df8242`
with the antenna stage of `110fd67` run with no round, sign-off configuration of
`110fd67`, bench of `b7bb6cf`) unless the table names another run.

The 133.3 MHz round (run r14, `make eco-133`) is one ECO round on that database (round
script of `ecfadea`). On the sign-off extraction it took setup at 7.5 ns from -3.332 to
-2.706 ns, hold from -0.007 to +0.080 ns and the slew and capacitance misses from 178
to none, changing 500 of 280,858 cells (0.18% against 3%). Its detailed routing has not
finished: every try stopped on pins without an access point (`DRT-1231`) on nets that
the round did not touch. Its sign-off configuration (`signoff/wetherby_eq-eco.toml`)
passed the lock, design, bench, coverage and mutant checks on the earlier RTL.

## Targets and results

The following table gives each target with its measured figure and the run behind it.
Figures of runs r10 to r14 are of the earlier RTL of commit `19d1947`, those of run r15
of the narrow trellis of commit `9aba4b2`, and those of run r16 of commit `cfa7dab`
(testbench of `484378f`).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`) | sign-off bench, r16, `484378f` | met |
| Testbench | BENCH PASS | 14 of 14 items pass | sign-off bench, r16, `484378f` | met |
| Coverage, lines and branches | 90% | 99.7% of lines, 98.8% of branches | sign-off coverage, r16, `484378f` | met |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20; the five survivors are argued, not proved, in `tb/README.rst` | sign-off mutants, r16, `484378f` | met |
| Gate-level simulation, synthesized and final netlists | every run | synthesized netlist of r16: all 10 runs from three random starts and all ones; no final netlist yet (20 of 20 items in r13, RTL of `19d1947`) | sign-off gatesim, r16, `cfa7dab` | met on the synthesized netlist; final open |
| Planned size, synthesized cells | 93,000 (1.5 x 62,000) | 137,500, buffers and ties aside (143,767 in r15, 204,480 in r13) | sign-off size, r16, `cfa7dab` | open |
| Trellis size with the flow's mapping | - | 109,556 cells without ABC's buffers, submodules kept (110,527 in r15, 172,080 in r11) | r16, `cfa7dab` | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -2.060 ns (TNS -2,175 ns); -3.497 ns in r15, -4.414 ns on the earlier RTL (r10) | r16, `cfa7dab` | open |
| Core at 53% and 1.5:1 | 53% | 2,544 x 1,697 µm, 54.8% at start, 63.8% with buffers after placement (own check) | r16 | met; area far over plan |
| Placement density by 100 µm bin (own report, `make density-map`) | read at placement; no region packed while another stands empty | densest bin 0.75, none above 0.85, one below 0.20; west half 0.63, east half 0.59 | r16 | read; no packed region |
| core_clk insertion delay, trial tree on the new RTL (own check) | 2.7 ns | 2.863 ns, skew 1.032 ns, placement parasitics | r16 | open |
| core_clk insertion delay, routed and extracted (own check) | 2.7 ns | 2.636 ns, skew 1.010 ns (4.154 ns and 2.453 ns before the ECO, run r10) | r13 | met |
| Global routing | no overflow | 0 overflow, 11.8 m on the new RTL (r16); 17.2 m in r10 | r16 | met |
| Detailed routing | no violation | 0 violations after the ECO's reroute of 2,792 nets; 13.09 m of wire, 1.73 million vias | r13 | met |
| Antenna rule | no violation | 36 nets over (worst ratio 446 against 200) after the ECO's reroute; 2 in run r10 | sign-off antenna, r13 | open |
| Floorplan and scan targets (own check) | all items | 0 failed; chain 7 feeds its lockup latch from u_bridge.u_flag_sync.second_stage | r13 | met |
| Scan shift simulation, final netlist (own check) | every chain | 8 of 8 chains | r13 | met |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | `96d4c6a` | met |
| Equivalence, final against synthesized netlist | proved | passes | sign-off equiv, r13 | met |
| Final netlist against the RTL | proved | passes | sign-off rtl, r13 | met |
| Structure of the final netlist | clean | passes (one listed latch, eight listed unread inputs) | sign-off structure, r13 | met |
| Clock-domain crossings | every crossing listed and built as listed | 8 of 8 crossing items pass; the check failed in the whole run only on its pending row, which the pass made stale; with the row removed, a run of the check alone passes | sign-off crossings, r13 | met |
| Placement, macros, supply grid | clean | pass | sign-off placement, macros, grid, r13 | met |
| Routing rules and opens | clean | every item passes: no marker besides the tiles' edge markers that the check leaves out (run r10's 183 were such markers), no open, short or wire outside; the check failed in the run only on its pending row, now removed | sign-off routing, r13 | met |
| Power on the workload | reported | 193.6 mW (clock tree 74.5 mW), typical corner | sign-off power, r13 | met |
| Static IR drop per rail | 3% | 0.21% on VDD (2.5 mV), 0.11% on VSS, fed ideally at every supply pin shape on TopMetal2; the flow's own analysis in the final report gives 11.9% with its default supply points; the real pad or bump positions are not known to the project | sign-off ir, r13 | met by the check; weakness listed |
| DRC, the kit's deck without its extra rules | no marker | passes; density rules not run, SRAMs checked as black boxes | sign-off drc, r13 | met |
| LVS | clean | passes | sign-off lvs, r13 | met |
| Parasitics on every loaded net | every net | one net (net124590) partial at all corners | sign-off parasitics, r13 | open |
| Setup and hold, both modes, three corners | 0 ns | setup -3.020 ns (slow, 3,456 endpoints, TNS -4,604 ns); at the typical and fast corners only the scan lockup path misses (setup -0.233 and -0.069 ns, hold -0.209 and -0.213 ns), and at the slow corner it misses hold by 0.163 ns; shift mode misses hold by 0.007 ns at one fast endpoint | sign-off slack, r13 | open |
| Slew, capacitance, fanout | Liberty limits | 131 slew and 47 capacitance misses at the slow corner (258 and 119 in run r10); 14 SRAM data inputs over the slew limit at the fast corner; no fanout miss (16 clock buffers in run r10) | sign-off electrical, r13 | open |
| SDC, constraints, exceptions | clean | pass | sign-off sdc, constrained, exceptions, r13 | met |
| Propagated clocks | sharp edges, built tree | every item passes (run r10 had one clock pin at 190 ps against 150 ps); the check failed in the run only on its pending row, now removed | sign-off clocks, r13 | met |
| Throughput goal in a run with the bench | 800 | 494 | sign-off goals, r13 | met |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; crossings, routing, clocks and record fail only on pending rows that the run made stale (now removed); size, antenna, parasitics, slack and electrical are open | `signoff run` with `--record`, r13 | open |
| Hand-off views, 128 MHz | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | written, each corner's Liberty in a session of its own; SPEF from the flow's one extraction | `make views-eco`, r13 database | met; estimates listed in the integration notes |
| 133.3 MHz ECO round, flow timing | 7.5 ns | setup -2.706 ns, hold +0.080 ns, no slew or capacitance miss, before detailed routing | r14 | open |
| 133.3 MHz ECO round, cells changed and moved | 3% and 2% | 500 of 280,858 changed (0.18%), none moved but the resized | r14 | met in the round's own count |
| 133.3 MHz revision, sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the layout is not routed | `signoff run --only`, r14 | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R19 and F1 to F6), the reference model and its generated cases, the
RTL of every unit, the self-checking testbench with coverage and mutants, constraints
for both modes, the flow from RTL to GDS with its own checks, and, on the earlier RTL of
commit `19d1947`, the first full pass (run r10), the scripted ECO on its routed database
(run r13) and one whole sign-off run on the result.

Since run r14 the trellis arithmetic has been narrowed and normalized (run r15) and the
loop's shared registers copied per state and lane (run r16). The testbench, coverage and
mutant bars pass on the new RTL, with every surviving mutant argued, and the flow through
placement, the trial clock tree and global routing run on it, with the floorplan,
constraint and scan checks passing. The CI command took 19.9 minutes in a clean clone of
commit `484378f`.

Open, each with its figure in `signoff/pending`: the block's size (137,500 cells against
93,000), the trellis loop's placed timing on the new RTL (-2.060 ns against -0.39 ns),
the insertion delay of the trial tree (2.863 ns against 2.7 ns), and everything after
global routing on the new RTL: detailed routing, the 128 MHz sign-off and the 133.3 MHz
round. Placed timing has been attacked in runs r08, r12, r15 and r16 and size in run
r15, and both are kept with their best figures. The
layout misses of the earlier RTL stay listed with their runs: the scan lockup path's
timing in the functional mode, the 36 antenna nets after the ECO's reroute, the slew and
capacitance misses, one net's parasitics, and the 133.3 MHz round's detailed routing.

Weaknesses found and not mended: the five surviving mutants (1, 4, 94, 98 and 109) are
argued from the RTL, and mutant 4 by a reset sweep, but none is proved; the record codes follow `G`, so equal reliabilities
give soft magnitudes that differ by up to a factor of two between bursts (Design Review,
section 1); the Liberty views of the earlier revision are timed on the flow's one
extraction and written from constraints that keep the ports' driving cell; the 133.3
MHz round's own stop on its cell budget has not been seen to fail; the flow's own IR
analysis and the sign-off one disagree, and neither knows the real supply points.

## RTL changes

The RTL was frozen at commit `19d1947`, the RTL of run r10. It changed after that
freeze for a reason from a report and a review: the trellis was 172,080 cells against
the block's limit of 93,000 (run r11, Design Review F6). The narrowed trellis of commit
`9aba4b2`, with the register copies of commit `cfa7dab` (Design Review F7), is the RTL
now under work. It is not frozen, because it still misses the size limit and placed
timing.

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
| `flow/` | flow settings and hook scripts on OpenROAD-flow-scripts, and the 128 MHz ECO |
| `eco/` | the 133.3 MHz ECO round: repair and global routing, detailed routing, the pins cleared before routing |
| `scripts/` | the project's own checks (floorplan, constraints, insertion delay, timing, scan shift, picture) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed
off), Yosys with its slang front end, OpenROAD and OpenROAD-flow-scripts, Verilator 5.046,
Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

The test command is `make -j 3 ci NUM_CORES=8 SIGNOFF_CORES=6`, which `.ci/run` calls.
It runs the sign-off command's lock, design, testbench and mutant checks, the model's
self-test, the four-state reset check and the GMSK survivor record check beside the flow
through global placement with the floorplan and constraint checks, and then the early
sign-off on the placed database. The flow's part runs in a build folder of its own
(`build/ci`) with the placer's timing and routability modes off, because its checks read
the floorplan, pins, chains and constraints, not the placement's quality. A clean clone
of commit `484378f` took 19.9 minutes (67 minutes on the earlier RTL, with those modes on
and in the flow's own folder).

| Command | What it builds or runs |
|---|---|
| `make place`, `make route`, `make final` | the base flow through placement, routing, or fill and GDS |
| `make eco` | the scripted 128 MHz ECO on the routed base database (`flow/eco.tcl`, `flow/eco_antenna.tcl`), then the final report and GDS, as the variant `eco` |
| `make eco-133` | the 133.3 MHz ECO round (`eco/round_133.tcl`) on the 128 MHz database, with the sign-off extraction of that database, as the variant `eco133` |
| `make views` | GDS, netlist, SPEF, SDC, LEF and a Liberty view per corner of each revision, in `build/views/eco` and `build/views/eco133` |
| `make signoff` | both revisions from a clean checkout: the project's own checks, then `signoff run` on `signoff/wetherby_eq.toml` (128 MHz) and `signoff/wetherby_eq-eco.toml` (133.3 MHz) |
| `make trellis-size`, `make repair-trial`, `make routed-picture` | the trellis's cells by submodule, a setup repair trial on the placement, the small routed picture |
| `make density-map`, `make check-insertion` | placement density by 100 µm bin with each unit's centre, and the core_clk insertion delay of a tree |
