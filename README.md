# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Routed layout of run r21](runs/r21_routed.png)

**The block is not signed off.** The state-metric loop of its trellis was reorganised (run
r17, Block Specification section 6, Design Review F8 and R20 to R25), placed at 7.8125 ns
to -0.362 ns (run r17h) against a bar of -0.39 ns, and the RTL is frozen at commit
`d641da1`. Run r21 built the frozen RTL from an empty build folder (`make eco`, commit
`2d401e4`) through placement, the clock tree, routing, antennas, fill and GDS, then the
scripted 128 MHz ECO on that routed database with the sign-off extraction, its routing,
antenna rounds and GDS, in 3 hours 35 minutes, repeating runs r18 and r19 in every figure
compared. The whole sign-off run on that ECO database (`signoff run
signoff/wetherby_eq.toml --record`, commit `8fedfe2`) ended **SIGNOFF FAIL**: 24 checks
passed, DRC, LVS, routing, drop, power, equivalence and gate simulation among them; the
antenna check found no net over the rule and failed only because its pending row had
nothing left under it (the row is removed); size, slack, clocks and electrical are open.
Setup is -2.151 ns (1,642 endpoints, TNS 516.5 ns, against -1.708 ns and TNS 777.2 ns on
the base database) and hold -0.353 ns. The reports give two causes in the ECO itself (run
r21, section 6): its repairs timed each edited net by its placement estimate, while the
incremental global route of the routed die detoured some of them (the worst path's net:
cells 336 µm apart, guides over 634 µm, 328 fF); and its clock sink buffers, hung one level
up the tree, undid its fanout splits under u_out and loaded a subtree of the east trunk,
which made the insertion delay (2.924 ns), hold, fanout and clock-pin slew misses. The
ECO now leaves the sink buffers out and adds a repair round on the incremental global
route's estimate of the edited nets (`flow/eco.tcl`, sections 3 and 9). Run r21g routed
that version in detail, without antenna rounds, fill or sign-off: on the flow's own
extraction its setup is -1.147 ns in the trellis recursion (TNS -104 ns) against run r21's
-2.224 ns (TNS -162 ns) on the same extraction, and its hold -0.693 ns at u_out's scan
inputs against -0.398 ns, a hold cause not yet read. The trellis recursion's own
cycles still miss on both sides of their registers (-0.583 ns in the ECO session); their
cure is shorter logic in the recursion, an RTL change after the freeze with these reports
as its reason. Figures of the earlier RTL's routed database (runs r10 to r14, commit
`19d1947`) are kept in the run table, `runs/README.rst`, and hold for no current RTL.

## Targets and results

The following table gives each target with its measured figure and the run behind it, on
the RTL of the reorganised loop. The function figures come from the sign-off command on
commit `9089f10` and the bench alone on `d641da1`; the layout figures from run r21 (the
frozen commit `d641da1` built by `make eco` on commit `2d401e4`, and the whole sign-off run
on commit `8fedfe2`), and from runs r18 (base database) and r19 (ECO session) where a row
names them; runs r20 and r21 repeated those runs' figures.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`); the trellis takes 489 cycles a burst | sign-off bench, `9089f10` | met |
| Testbench | BENCH PASS | 14 of 14 items pass | sign-off bench, `9089f10`; r21 (`8fedfe2`) | met |
| Coverage, lines and branches | 90% | 99.7% of lines, 99.4% of branches | sign-off coverage, `9089f10` | met |
| Mutants, all / control | 85% / 70% | 28 of 30 / 16 of 20; the six survivors are argued in `tb/README.rst`, and mutant 100 still wants a test | sign-off mutants, `9089f10` | met |
| Planned size, synthesized cells | 180,000 (1.5 x 120,000; the plan corrected from the 137,500 cells of run r16 at `ENGINES` = 1, against the requirements' estimate of about 31,000) | 201,760, buffers and ties aside (201,636 in r17h, 186,030 in r17c, 137,500 in r16) | sign-off size, r18 | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -0.773 ns (TNS -220 ns) in r18; -0.362 ns (TNS -54 ns) in r17h on the logically identical `0d73ac1` | r18, r17h | met in r17h, missed in r18 |
| Placed setup slack of r17h at 7.5 ns | reported | -0.674 ns (TNS -344 ns) | r17h | reported |
| Core at 53% and 1.5:1 | 53% | die 2,963.04 x 1,988.28 µm, core 2,932.32 x 1,958.04 µm (5.74 mm²); 54.7% at start, 60.5% with buffers (own check) | r18 | met; area over plan |
| Floorplan and scan targets (own check) | all items | 0 failed on the ECO database: 14,875 scan registers on eight chains of 1,859 to 1,860; scan shift of the routed netlist intact | r21 | met |
| Constraints (own check), both modes, lockup exception scope included | clean | 0 failed | r17h placement | met |
| Early sign-off of the constraints (sdc, constrained, exceptions) | pass | 3 of 3 checks pass, the lockup exception included | r17h placement | met |
| core_clk insertion delay (own check) | 2.7 ns | 2.924 ns on the ECO database, latest at `u_reorder_ram_1.rdata[5]`, caused by the ECO's sink buffers (run r21, section 4); 2.639 ns on the base database (flow extraction) | r21 | missed |
| Global routing | no overflow | 0 overflow; setup -1.396 ns and one hold endpoint at -0.343 ns on global route parasitics | r18 | met |
| Detailed routing | no violation | base 0 after eight iterations, 47 minutes on 14 threads; the ECO's routing of 8,120 nets 0 in 17 minutes, no pin without access | r21 | met |
| Routing rules (sign-off) | pass | 6 of 6 on the ECO database, 0 router violations | sign-off, r21 | met |
| Antennas | none | sign-off: no net over the rule on the ECO database (two rounds, 212 and 1 diodes); the check fails only on its pending row, now removed | sign-off, r21 | met |
| Setup slack, 7.8125 ns, slow corner | 0 | sign-off: -2.151 ns (TNS -516.5 ns, 1,642 endpoints) on the ECO database, worst on a net that the ECO's incremental global route detoured; -1.708 ns (TNS -777.2 ns) on the base database (r18); ECO session -0.583 ns before routing; useful-skew trial -0.584 ns (TNS -48.6 ns) | sign-off r21, r18, r19s | open |
| Hold slack, both modes | 0 | sign-off: -0.353 ns (typical), -0.351 ns (fast), 18 to 42 endpoints, under the subtree that the ECO's sink buffers loaded; -0.020 ns on the base database (r18) | sign-off r21, r18 | open |
| Slew, capacitance, fanout | none | sign-off on the ECO database: 19, 9 and 3 pins at the slow corner (worst slew 4.207 ns on the detoured net; fanout 20 at u_out's clock, loaded by sink buffers); 42, 28 and 10 on the base database (r18) | sign-off r21, r18 | open |
| Clock-pin slew, typical corner | 150 ps | sign-off: 591.64 ps at 4 pins under u_out's clock on the ECO database; 313.91 ps at 20 pins on the base database (r18) | sign-off r21, r18 | open |
| Static drop (sign-off) | within limit | pass, 2.06 mV (0.17%), supplies on the 26 TopMetal2 pin shapes of each net | sign-off, r21 | met |
| Power, macros, corners, parasitics, constrained, sdc, exceptions (sign-off) | pass | pass on the ECO database; power 207.3 mW | sign-off, r21 | met |
| DRC and LVS (sign-off) | pass | pass on the ECO database and on the base database (the kit's extra rules and density left out by the command for a design of this size; SRAMs as black boxes) | sign-off, r21 | met |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | r21 (`8fedfe2`) | met |
| Sign-off run of the ECO database, 128 MHz | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; antenna failed on its pending row alone; size, slack, clocks and electrical open | sign-off, r21, `8fedfe2` | open |
| 133.3 MHz round, hand-off views | as locked | not run on this RTL | - | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R25 and F1 to F8), the reference model and its generated cases, the
RTL of every unit with the reorganised loop, frozen at commit `d641da1`, the self-checking
testbench with coverage and mutants (coverage joins CI from the freeze), constraints for
both modes, the flow from RTL to the ECO database's GDS (`make eco`, 3 hours 35 minutes
from an empty build folder on 14 threads, run r21), with its own floorplan, constraint,
scan and scan-shift checks, placed setup at 7.8125 ns (run r17h), and the scripted ECO on
the routed database. On run r21's ECO database the sign-off command passes lock, design,
bench, coverage, mutants, structure, equivalence, RTL comparison, gate simulation,
crossings, placement, grid, routing, DRC, LVS, macros, power, drop, corners, parasitics,
constrained, sdc, exceptions and goals, and finds no net over the antenna rule. The scan
lockup latch's path has its functional-mode exception (bounded like a crossing, without
hold, starting at the latch).

Open, each with its figure in `signoff/pending`: the block's size (201,759 cells against
180,000); setup (-2.151 ns, TNS 516.5 ns on the ECO database), hold (-0.353 ns), 19 slew,
9 capacitance and 3 fanout pins, clock-pin slew (591.64 ps at 4 pins) and the insertion
delay (2.924 ns by the project's check). Of these, the ECO itself caused the worst setup
path (a net detoured by its incremental global route) and, through its clock sink
buffers, hold, fanout, clock-pin slew and insertion delay (run r21, sections 4 and 6).
The ECO script now leaves the sink buffers out by default and repairs once more on the
incremental global route's estimate of the edited nets before detailed routing; that
version, routed in run r21g, moved the worst setup path back to the recursion (-1.147 ns
on the flow's extraction) and made hold at u_out's scan inputs worse (-0.693 ns), and the
sign-off command has not judged it. Below those, the trellis
recursion's own cycles miss on both sides of their registers, so that neither sizing nor
the useful-skew trial reaches them; their cure is shorter logic in the recursion, an RTL
change after the freeze with these reports as its reason. The 133.3 MHz round and the
hand-off views have not run on the current RTL. The CI command passed in a clean clone of
commit `fa6c673` under an empty HOME in 27.6 minutes, against an aim of 20; it has not
been timed since.

Weaknesses found and not mended: the six surviving mutants (1, 3, 92, 94, 100 and 102)
are argued from the RTL, none is proved, and mutant 100 has no test that reaches it; the
record codes follow `G`, so equal reliabilities give soft magnitudes that differ by up to
a factor of two between bursts (Design Review, section 1); the two-stage rotation and the
decoded copies cost more cells in the flat synthesis (about 8,700 and 6,000) than their
unit estimates; the 13-bit residual gives the same output as 14 bits on every case, which
also means no case reaches its limit apart from the 14-bit saturation; the frozen commit's
feedback lanes differ in the form of one block from run r17h's commit, and that block's
equivalence was not proved (an attempt with Yosys's equivalence passes did not finish in 25
minutes); run r18 placed the frozen commit itself. The hand-off view target (`make views`, `flow/write_view.tcl`) now writes each corner's
Liberty view in a session of its own from the sign-off extraction without the ports'
driving cell, and each mode's SDC; it was tried on run r18's base database only (fast
Liberty view, shift SDC). The flow's own static drop analysis on run r18's routed database
reads worst drops of 84.6 mV on `VDD` and 127.4 mV on `VSS` in small spots near the north
edge (`runs/r18_ir_drop.png`); the sign-off command's drop check, with the supplies on the
TopMetal2 pin shapes, passes the same database. The ECO's clock sink buffers, fed one level up the
tree, loaded u_out's level-0 and split clock nets past the fanout limit and a subtree of
the east trunk, which made the insertion-delay, hold, fanout and clock-slew misses of run
r21; the edit is off by default since.

## RTL changes

The RTL was first frozen at commit `19d1947`, the RTL of run r10, and changed after that
freeze for reasons from reports and reviews: the trellis's size (run r11, Design Review
F6), its placed timing (run r16, F7) and the loop's organisation (run r17, F8). It is
frozen again at commit `d641da1`, the RTL of run r17h's placement. Later changes need a
reason from a report, a review or a failing test.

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
| `eco/` | the 133.3 MHz ECO round: repair and global routing, detailed routing of what it changed |
| `scripts/` | the project's own checks (floorplan, constraints, insertion delay, timing, scan shift, picture) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and records |

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed
off), Yosys with its slang front end, OpenROAD and OpenROAD-flow-scripts, Verilator 5.046,
Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

`make` first dates each tracked file without uncommitted changes at the commit that last
changed it (`scripts/stamp_sources.sh`), so that a build folder kept from an earlier
checkout is redone only where the content of a stage's inputs has changed.

The test command is `make -j 3 ci NUM_CORES=8 SIGNOFF_CORES=6`, which `.ci/run` calls.
It runs the sign-off command's lock, design, testbench and mutant checks, the model's
self-test, the four-state reset check and the GMSK survivor record check beside the flow
through global placement with the floorplan and constraint checks, and then the early
sign-off on the placed database. The flow's part runs in a build folder of its own
(`build/ci`) with the placer's timing and routability modes off, because its checks read
the floorplan, pins, chains and constraints, not the placement's quality. A clean clone
of commit `fa6c673` took 27.6 minutes (19.9 minutes on the earlier loop, commit
`484378f`).

| Command | What it builds or runs |
|---|---|
| `make place`, `make route`, `make final` | the base flow through placement, routing, or fill and GDS |
| `make eco` | the scripted 128 MHz ECO on the routed base database with the sign-off extraction of it (`flow/eco.tcl`, `flow/eco_route.tcl` retried on pins without access, `flow/eco_antenna.tcl` to zero antenna violations), then the final report and GDS, as the variant `eco`; `ECO_SKEW_PASSES=3 ECO_VARIANT=eco_skew` adds the useful skew of `flow/eco_skew.tcl`, `ECO_GRT_ROUNDS` sets the repair rounds on the incremental global route (1), `ECO_CLOCK_SLEW` turns the clock sink buffers on above that slew (0, off) |
| `make eco-133` | the 133.3 MHz ECO round (`eco/round_133.tcl`) on the 128 MHz database, with the sign-off extraction of that database, then its detailed routing retried on pins without access (`eco/round_133_route.tcl`) and the antenna rounds of `flow/eco_antenna.tcl`, as the variant `eco133` |
| `make views` | GDS, netlist, LEF, SPEF per corner from the sign-off extraction, SDC per mode and a Liberty view per corner (one session each, `flow/write_view.tcl`) of each revision, in `build/views/eco` and `build/views/eco133` |
| `make signoff` | both revisions from a clean checkout: the project's own checks, then `signoff run` on `signoff/wetherby_eq.toml` (128 MHz) and `signoff/wetherby_eq-eco.toml` (133.3 MHz) |
| `make trellis-size`, `make repair-trial`, `make routed-picture` | the trellis's cells by submodule, a setup repair trial on the placement, the small routed picture (`runs/r21_routed.png` was made by it from the ECO database's routing image: `make routed-picture REPORTS=$PWD/build/flow/reports/ihp-sg13g2/wetherby_eq/eco PICTURE_PNG=runs/r21_routed.png`) |
| `make routed-timing` | setup, hold and electrical violators of a routed database (`ROUTED_ODB`, `ROUTED_SDC`) on the flow's own extraction, before fill, GDS and sign-off |
| `make density-map`, `make check-insertion`, `make clock-path` | placement density by 100 µm bin with each unit's centre, the core_clk insertion delay of a tree, and the clock path to named sinks buffer by buffer (`CHECK_ODB`, `CLOCK_PATH_SINKS`) |
