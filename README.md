# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Routed layout of run r19](runs/r19_routed.png)

**The block is not signed off.** The state-metric loop of its trellis was reorganised (run
r17, Block Specification section 6, Design Review F8 and R20 to R25), placed at 7.8125 ns
to -0.362 ns (run r17h) against a bar of -0.39 ns, and the RTL is frozen at commit
`d641da1`. Run r18 took the frozen RTL itself through placement, the clock tree, global
and detailed routing, antennas, fill and GDS. The sign-off command's layout and timing
checks on that base database (run r18, record section 7) pass routing, corners, power,
drop, macros, constrained and sdc, and find setup at -1.708 ns, most of it lost on long
wires whose drivers sat inside the kit's 2.5 ns slew limit, hold 0.020 ns short, clock-pin
slew, slew, capacitance and fanout misses, and four antenna nets. Run r19 is the scripted
ECO (`make eco`) on that database with the sign-off extraction: a 1.0 ns transition target,
the kit's fanout limit of 8 on data and clock nets, bounded setup repair and hold repair
took its own session's setup to -0.583 ns (TNS -312 ns) and hold to +0.050 ns; it routed
with no violation and no pin without access, and two antenna rounds left no net over the
rule. Its whole sign-off run was lost unfinished with the machine and build folder that
held it, so its figures below are the ECO session's, and the sign-off command has not
judged run r19's database. Run r20 rebuilt the databases from the committed files: it
repeated run r18 in every figure compared through GDS and run r19's ECO session in every
figure, and was stopped in the ECO's detailed routing when the session's time for runs ended.
The remaining setup miss lies in the trellis recursion, whose registers miss on both sides;
a useful-skew trial (r19s) took the total miss from -312 to -49 ns but not the worst path.
The project's insertion-delay check fails on the ECO database (2.924 ns against 2.7 ns;
the base read 2.639 ns). The picture above is run r19's routed block. Figures of the
earlier RTL's routed database (runs r10 to r14, commit `19d1947`) are kept in the run
table, `runs/README.rst`, and hold for no current RTL.

## Targets and results

The following table gives each target with its measured figure and the run behind it, on
the RTL of the reorganised loop. The function figures come from the sign-off command on
commit `9089f10` and the bench alone on `d641da1`; the layout figures from run r18 (the
frozen commit `d641da1`, flow of commits `0cd199b` to `4478689`) and its ECO run r19
(scripts of commit `3d178ad`) as each row names; run r20 (commit `189a9cc`) repeated run
r18's figures and run r19's ECO session figures.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`); the trellis takes 489 cycles a burst | sign-off bench, `9089f10` | met |
| Testbench | BENCH PASS | 14 of 14 items pass (also on `d641da1`) | sign-off bench, `9089f10` | met |
| Coverage, lines and branches | 90% | 99.7% of lines, 99.4% of branches | sign-off coverage, `9089f10` | met |
| Mutants, all / control | 85% / 70% | 28 of 30 / 16 of 20; the six survivors are argued in `tb/README.rst`, and mutant 100 still wants a test | sign-off mutants, `9089f10` | met |
| Planned size, synthesized cells | 180,000 (1.5 x 120,000; the plan corrected from the 137,500 cells of run r16 at `ENGINES` = 1, against the requirements' estimate of about 31,000) | 201,760, buffers and ties aside (201,636 in r17h, 186,030 in r17c, 137,500 in r16) | sign-off size, r18 | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -0.773 ns (TNS -220 ns) in r18; -0.362 ns (TNS -54 ns) in r17h on the logically identical `0d73ac1` | r18, r17h | met in r17h, missed in r18 |
| Placed setup slack of r17h at 7.5 ns | reported | -0.674 ns (TNS -344 ns) | r17h | reported |
| Core at 53% and 1.5:1 | 53% | die 2,963.04 x 1,988.28 µm, core 2,932.32 x 1,958.04 µm (5.74 mm²); 54.7% at start, 60.5% with buffers (own check) | r18 | met; area over plan |
| Floorplan and scan targets (own check) | all items | 0 failed | r18 | met |
| Constraints (own check), both modes, lockup exception scope included | clean | 0 failed | r17h placement | met |
| Early sign-off of the constraints (sdc, constrained, exceptions) | pass | 3 of 3 checks pass, the lockup exception included | r17h placement | met |
| core_clk insertion delay (own check) | 2.7 ns | 2.924 ns on the ECO database (r19), latest at `u_reorder_ram_1.rdata[5]`; 2.639 ns on the base database (r18, flow extraction), SRAM clock pins at most 1.970 ns | r19, r18 | missed in r19 |
| Global routing | no overflow | 0 overflow; setup -1.396 ns and one hold endpoint at -0.343 ns on global route parasitics | r18 | met |
| Detailed routing | no violation | 0 after eight iterations, 77 minutes on 14 threads (r18); the ECO's routing of 8,120 nets 0 in 50 minutes on 8 threads, no pin without access (r19) | r18, r19 | met |
| Routing rules (sign-off) | pass | 6 of 6 on the base database | sign-off, r18 | met on r18 |
| Antennas | none | sign-off: 4 nets on the base database (worst 279.66 against 200); router's check after the ECO's two antenna rounds (212 and 1 diodes): 0 | sign-off r18, r19 | open until the sign-off command reads r19 |
| Setup slack, 7.8125 ns, slow corner | 0 | sign-off: -1.708 ns (TNS -777.2 ns, 2,006 endpoints) on the base database; ECO session -0.583 ns (TNS -312.3 ns) before routing; useful-skew trial -0.584 ns (TNS -48.6 ns) | sign-off r18, r19, r19s | open |
| Hold slack, both modes | 0 | sign-off: -0.020 ns (fast) on the base database; ECO session +0.050 ns | sign-off r18, r19 | open until the sign-off command reads r19 |
| Slew, capacitance, fanout | none | sign-off on the base database: 42, 28 and 10 pins at the slow corner; the ECO repaired 2,177 slew, 49 fanout and 19 capacitance violations (13 left in its session) | sign-off r18, r19 | open |
| Clock-pin slew, typical corner | 150 ps | sign-off: 313.91 ps at 20 pins in `u_out` on the base database; the ECO gave 25 sinks a buffer of their own | sign-off r18, r19 | open |
| Static drop (sign-off) | within limit | pass, supplies on the 26 TopMetal2 pin shapes of each net | sign-off, r18 | met on r18 |
| Power, macros, corners, constrained, sdc (sign-off) | pass | pass on the base database | sign-off, r18 | met on r18 |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | `0d73ac1` | met |
| Sign-off run of the ECO database, 128 MHz | SIGNOFF PASS | not judged: the run on run r19's database had passed lock, design, bench, coverage, structure, mutants, equivalence, crossings and gate simulation, with size open, when it was lost unfinished with its machine; run r20's rebuild was stopped in the ECO's detailed routing | r19, r20 | open |
| 133.3 MHz round, hand-off views | as locked | not run on this RTL | - | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R25 and F1 to F8), the reference model and its generated cases, the
RTL of every unit with the reorganised loop, frozen at commit `d641da1`, the self-checking
testbench with coverage and mutants (coverage joins CI from the freeze), constraints for
both modes, the flow through detailed routing with its own floorplan, constraint and scan
checks, placed setup at 7.8125 ns (run r17h), and the scripted ECO on the routed database
(run r19: routed clean, no pin without access, antennas to zero by the router's check).
The scan lockup latch's path has its functional-mode exception (bounded like a crossing,
without hold, starting at the latch). On run r18's base database the sign-off command
passes routing, corners, parasitics (every net annotated, so that pending row is gone),
power, drop, macros, constrained and sdc.

Open, each with its figure in `signoff/pending`: the block's size (201,760 cells against
180,000); setup in the trellis recursion (-0.583 ns in the ECO session, -1.708 ns by the
sign-off command on the base database), whose registers miss on both sides, so that
neither sizing nor the useful-skew trial reaches the worst path; its cure is shorter logic
in the recursion, an RTL change after the freeze with these reports as its reason; the
insertion delay on the ECO database (2.924 ns); the sign-off command's verdict on an ECO
database (run r19's run was lost unfinished, and run r20's rebuild stopped in the ECO);
the 133.3 MHz round and the hand-off views. The round's scripts now follow the 128 MHz
ECO's routing (no antenna repair after the incremental global route, which run r14 did and
which is taken as the likely cause of its pins without access, and antenna rounds after
detailed routing); they have not run on the current RTL. The exceptions check of run r18's timing run
read two versions of the constraints file, which was edited while its sessions started,
and is not taken as the constraints' verdict; DRC and LVS of the base database did not
report, since that run was stopped by the machine's memory limit. The CI command passed in
a clean clone of commit `fa6c673` under an empty HOME in 27.6 minutes, against an aim of
20; it has not been timed since.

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
TopMetal2 pin shapes, passes the same database. The ECO's clock slew edit measured the
sinks' slew after its fanout splits, on nets whose parasitics were by then stale, and it
made the registers it fed earlier, which cost 0.6 ns of hold at `u_reorder_ram_1` until the
hold repair; the insertion-delay miss on the ECO database may come from these edits.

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
| `make eco` | the scripted 128 MHz ECO on the routed base database with the sign-off extraction of it (`flow/eco.tcl`, `flow/eco_route.tcl` retried on pins without access, `flow/eco_antenna.tcl` to zero antenna violations), then the final report and GDS, as the variant `eco`; `ECO_SKEW_PASSES=3 ECO_VARIANT=eco_skew` adds the useful skew of `flow/eco_skew.tcl` |
| `make eco-133` | the 133.3 MHz ECO round (`eco/round_133.tcl`) on the 128 MHz database, with the sign-off extraction of that database, then its detailed routing retried on pins without access (`eco/round_133_route.tcl`) and the antenna rounds of `flow/eco_antenna.tcl`, as the variant `eco133` |
| `make views` | GDS, netlist, LEF, SPEF per corner from the sign-off extraction, SDC per mode and a Liberty view per corner (one session each, `flow/write_view.tcl`) of each revision, in `build/views/eco` and `build/views/eco133` |
| `make signoff` | both revisions from a clean checkout: the project's own checks, then `signoff run` on `signoff/wetherby_eq.toml` (128 MHz) and `signoff/wetherby_eq-eco.toml` (133.3 MHz) |
| `make trellis-size`, `make repair-trial`, `make routed-picture` | the trellis's cells by submodule, a setup repair trial on the placement, the small routed picture |
| `make density-map`, `make check-insertion` | placement density by 100 µm bin with each unit's centre, and the core_clk insertion delay of a tree |
