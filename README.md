# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Routed layout of run r29](runs/r29_routed.png)

**The block is not signed off.** The 128 MHz revision of record is run r29, the variant
`mend128`: run r28's database (base flow of commit `388318e`, ECO stages and 128 MHz round
of commit `93d1ed2`, all on the RTL frozen at commit `d641da1`) with the functional ECO of
the two RTL mends of commit `af339aa` (`make eco-mend`, commits `9b894bd` to `64f50e8`,
run r29). The mends make `STATUS.BUSY` cover a burst while the trellis equalizes it, and keep
`hresetn` from tearing a register write in the `core_clk` domain. The ECO added 112 cells
and removed 53, and its detailed routing and antenna rounds ended with no violation. On
that database the project's routed-net, insertion-delay (2.643 ns), floorplan and scan
checks pass.

The sign-off command judged run r29's database in two runs, because the first whole run
(`-j 14`) was killed by the kernel for want of memory after 34 minutes. That run passed
lock, design, bench (15 of 15, `status_busy` among them), structure, placement, coverage,
equivalence (6 of 6, the final netlist against the edited synthesis), mutants, antenna,
crossings (8 of 8, `hresetn` into `core_clk` now a synchronizer), grid, gate simulation
(22 of 22) and RTL comparison (7 of 7), and left size open (201,812 cells against 180,000,
on the list). A second run of the remaining checks alone (`-j 8`) passed power, LVS, DRC,
macros, electrical, parasitics, corners, drop, constrained, clocks, exceptions, sdc and
routing (6 of 6), with hold met in both modes at every corner (+0.072 ns). Its
goals check could not judge the throughput goal, whose figure (494 cycles a burst) only the
bench check measures, and the bench ran in the first run, so that goal is unjudged on
this database. It left setup open at -1.816 ns
(1,471 of 30,124 endpoints, TNS 324.9 ns) at `u_regs.reg_rdata[0]`, the read-data
register whose cone the ECO rebuilt: its path runs through address-decode gates of the
frozen synthesis that the new cone loads further. The ECO session's estimate had read
-0.474 ns there. The 133.3 MHz round on the same database (run r30), whose setup repair
starts from the sign-off extraction, took that endpoint from -2.128 ns to better than
-1.199 ns at 7.5 ns, so a setup repair on the routed 128 MHz database is the next step.
Until then the 128 MHz revision misses setup by more than run r28's -0.867 ns.

The 133.3 MHz revision was laid out on the mended database as run r30 (`make eco-133` on
`mend128`, commit `64f50e8`): 51 cells added and 93 resized, routed with no violation, no
net without wires, setup -1.144 ns at 7.5 ns on the round's own estimate. No sign-off run
has judged it yet. Its last sign-off run, of run r26's database of the frozen RTL (commit
`daba310`, lost with its machine), ended SIGNOFF FAIL with setup at -1.197 ns.

The state-metric loop of the trellis was reorganised in run r17 (Block Specification,
section 6, Design Review F8 and R20 to R25) and placed at 7.8125 ns to -0.362 ns (run r17h)
against a bar of -0.39 ns. Setup at 128 MHz stays open in the trellis recursion, where the
ECO's own setup repair left a chain of eleven one-load buffers (1.24 ns) on the worst path;
removing such chains in the round stopped the global router in both tries (run r27,
GRT-0703). Figures of the earlier RTL's routed database (runs r10 to r14, commit `19d1947`)
are kept in the run table, `runs/README.rst`, and hold for no current RTL.

## Targets and results

The following table gives each target with its measured figure and the run behind it, on
the RTL of the reorganised loop. The function figures come from the sign-off command on
commit `4e7b5b8` and in run r29 (the mended RTL of commit `af339aa`); the layout figures of
the 128 MHz revision from run r29 where a row names it, and otherwise from run r25 (the 128 MHz round, commit `f795a88`, on run r24's ECO database,
commit `711334c`, and the whole sign-off run on it, configuration of commit `3125546`),
and from runs r18 (base database) and r17h (placement) where a row names them; those of
the 133.3 MHz revision from run r26 (commit `daba310`). Rows that name run r28 give the
rebuild of the 128 MHz revision with the round's new cures (commits `388318e` and
`93d1ed2`). A sign-off run of its slack, clocks and electrical checks alone has judged that rebuild, and no whole run has.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`); the trellis takes 489 cycles a burst | sign-off bench, `9089f10` | met |
| Testbench | BENCH PASS | 15 of 15 items pass (11 runs, `status_busy` among them) on the RTL, and 22 of 22 on the edited synthesis and run r29's final netlist (gate simulation) | sign-off bench and gatesim, r29 (`64f50e8`) | met |
| Coverage, lines and branches | 90% | 99.72% of lines (2,156 of 2,162), 99.24% of branches (918 of 925) | sign-off coverage, `4e7b5b8` (`make check-function`) and r29 | met |
| Mutants, all / control | 85% / 70% | 28 of 30 / 16 of 20, one more of each proved equivalent; the six survivors (1, 3, 92, 94, 100, 102) are argued in `tb/README.rst`, and mutant 100 still wants a test | sign-off mutants, `4e7b5b8` and r29 | met |
| Planned size, synthesized cells | 180,000 (1.5 x 120,000; the plan corrected from the 137,500 cells of run r16 at `ENGINES` = 1, against the requirements' estimate of about 31,000) | 201,812 on the edited synthesis of run r29 (the frozen synthesis with the mends' 92 cells added and 40 removed), buffers and ties aside; 201,760 on the frozen synthesis (201,636 in r17h, 186,030 in r17c, 137,500 in r16) | sign-off size, r29 and r18 | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -0.773 ns (TNS -220 ns) in r18; -0.362 ns (TNS -54 ns) in r17h on the logically identical `0d73ac1` | r18, r17h | met in r17h, missed in r18 |
| Placed setup slack of r17h at 7.5 ns | reported | -0.674 ns (TNS -344 ns) | r17h | reported |
| Core at 53% and 1.5:1 | 53% | die 2,963.04 x 1,988.28 µm, core 2,932.32 x 1,958.04 µm (5.74 mm²); 54.7% at start, 60.5% with buffers (own check) | r18 | met; area over plan |
| Floorplan and scan targets (own check) | all items | 0 failed on run r29's database and on runs r28's and r25's: 14,875 scan registers on eight chains of 1,859 to 1,860; scan shift of the routed netlist intact | r29, r28, r25 | met |
| Constraints (own check), both modes, lockup exception scope included | clean | 0 failed | r17h placement | met |
| Early sign-off of the constraints (sdc, constrained, exceptions) | pass | 3 of 3 checks pass, the lockup exception included | r17h placement | met |
| core_clk insertion delay (own check) | 2.7 ns | 2.643 ns on run r29's database and on run r25's (2.642 ns on run r24's ECO database, 2.639 ns on the base database); port skew 0.448 ns at the slow corner by the sign-off command (at most 0.5) | r25 | met |
| Global routing | no overflow | 0 overflow; setup -1.396 ns and one hold endpoint at -0.343 ns on global route parasitics | r18 | met |
| Detailed routing | no violation | base 0 after eight iterations, 47 minutes on 14 threads (r21, again in r28); the ECO's 8,045 nets 0 (r24, again in r28); the round's 880 nets 0 (r25) and, with the new cures, its 968 nets 0 (r28), the functional ECO's 216 nets 0 (r29), no pin without access | r21, r24, r25, r28, r29 | met |
| Routing rules (sign-off) | pass | 6 of 6 on run r25's database: 0 of 260,488 signal nets open, 0 violations, 0 shorts | sign-off, r25 | met |
| Routed nets (own check, `make check-routed-nets`) | every net with pins to join has wires | pass on run r29's database (260,550 nets with wires), on run r28's (260,492), on run r25's database (260,480 nets with wires) and on run r24's (260,325); seen to fail on run r22's (`net114619`) | r29, r28, r25, r24, r22 | met |
| Antennas | none | sign-off: no net over the rule on run r25's database (ECO: 239 and 4 diodes; round: 15); run r28's round put 10 diodes, after which the router found no net over the rule | sign-off, r25; r28 | met |
| Setup slack, 7.8125 ns, slow corner | 0 | sign-off: -1.816 ns (TNS -324.9 ns, 1,471 endpoints) on run r29's database, at `u_regs.reg_rdata[0]`, whose cone the functional ECO rebuilt; -0.867 ns on run r28's (partial run); -0.860 ns (TNS -304.8 ns, 1,425 endpoints) on run r25's database, in the trellis recursion, 1.24 ns of it in a chain of eleven one-load buffers from the ECO's setup repair; -2.630 ns on run r22's; -1.708 ns (TNS -777.2 ns) on the base database (r18); the shift mode meets setup | sign-off r29, r28, r25, r22, r18 | open |
| Hold slack, both modes | 0 | sign-off: +0.072 ns, met at every corner in both modes on run r29's database; +0.075 ns on run r25's; +0.008 ns on run r22's; -0.020 ns on the base database (r18) | sign-off r29, r25, r22, r18 | met |
| Slew, capacitance, fanout | none | sign-off on run r25's database: no slew or fanout miss, 1 capacitance pin (`u_surv_ram_1.u_macro/A_DOUT[3]`, 64.95 fF against 64); port buffers: `scan_out[2]` to `scan_out[4]` meet logic with no buffer between; run r22's: 9 slew and 2 capacitance pins. Run r28's round put a drive buffer on each of the eight SRAM outputs that its own reading put over 57.6 fF (61.4 to 67.5 fF, `A_DOUT[3]` of `u_surv_ram_1` among them) and a port buffer on each of the three scan outputs; the sign-off electrical check on run r28's database passes every item (a run of slack, clocks and electrical alone), and on run r29's database, 19 of 19 items | sign-off r25, r22; r28 | met on r29 |
| Clock-pin slew, typical corner | 150 ps | sign-off: 180.03 ps at 1 pin (`u_trellis.cycle_1`) on run r25's database, after the round's split of u_out's long leaf nets; 302.55 ps at 20 pins under u_out on run r22's. Run r28's round split that pin's leaf net (`clknet_3_7`, 848 µm) over four buffers and `clknet_3_5` (540 µm) over three, in place of two halves; the sign-off clocks check on run r28's database passes every item (partial run), and on run r29's, 16 of 16 | sign-off r25, r22; r28 | met on r29 |
| Static drop (sign-off) | within limit | 1.75 mV (0.15%) on VDD and 2.05 mV on VSS on run r29's database, supplies on the 26 TopMetal2 pin shapes of each net; 2.04 mV on VSS and 1.76 mV on VDD on run r25's | sign-off r29, r25 | met |
| Power, macros, corners, constrained, sdc, exceptions (sign-off) | pass | pass on run r29's database; power 207 mW (206.5 mW on run r25's) | sign-off, r29 | met |
| DRC, LVS and parasitics (sign-off) | pass | all three pass on run r29's database (DRC 3 of 3, LVS 11 of 11) and on run r25's (the kit's extra rules and density left out by the command for a design of this size; SRAMs as black boxes); run r22's failed LVS and parasitics on one open net | sign-off, r29, r25 | met |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | r21 (`8fedfe2`) | met |
| STATUS.BUSY over the life of one burst (bench `status_busy`) | BUSY 1 on every read until the last soft word | pass on the mended RTL and on both netlists of run r29; fails on the frozen RTL (reads 0 from 972 to 990 cycles after the last beat) | sign-off bench and gatesim, r29 | met |
| Reset domains (own check, `make check-reset-domains`) | no `hresetn`-cleared register reaching a `core_clk` register that it does not clear | pass on the mended RTL (13 registers cleared by `hresetn`, none on `core_clk`); fails on the frozen RTL with 54 crossings | `af339aa` | met |
| Sign-off run of the 128 MHz revision | SIGNOFF PASS | run r29's database in two runs (a whole run killed for want of memory after 14 checks, then the remaining checks alone): every check passed but size and slack, both on the pending list, and goals unjudged (the split left its bench figure in the first run); run r25's whole run ended SIGNOFF OPEN with 25 checks passed | sign-off, r29, r25 | open |
| 133.3 MHz revision (round at 7.5 ns) | SIGNOFF PASS | run r30 on run r29's database: setup -1.144 ns (TNS -803.9 ns) and hold +0.080 ns on the round's estimate, 51 cells added, 93 resized, routed with no violation, no sign-off run yet; run r26 on the frozen RTL's database ended SIGNOFF FAIL (setup -1.197 ns) | r30, `64f50e8`; r26 | open |
| Hand-off views | as locked | written for both revisions (`make views`: GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per corner, one session each), not read back; no release, since neither revision is signed off | r25, r26 | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R25 and F1 to F8), the reference model and its generated cases, the
RTL of every unit with the reorganised loop (frozen at commit `d641da1`, with the two
mends of commit `af339aa`), the self-checking testbench with coverage and mutants,
constraints for both modes, the flow from RTL to the 128 MHz revision's GDS (`make
eco-mend` on `make eco-128`: in run r28, from an empty build folder on 14 threads, the base
flow took 2 hours 5 minutes, the base extraction 23 minutes, the ECO stages 1 hour 44
minutes with one fallback session, and the round with its extraction 55 minutes; the
functional ECO took 78 minutes in run r29), with its own floorplan, constraint, scan,
scan-shift, insertion-delay and routed-net checks, placed setup at 7.8125 ns (run r17h),
the scripted ECO, the timing ECO rounds and the functional ECO on a routed database. On
run r29's database the sign-off command passes lock, design, bench, coverage, mutants,
structure, equivalence, RTL comparison, gate simulation, crossings, placement, grid,
antenna, power, LVS, DRC, macros, electrical, parasitics, corners, drop, constrained,
clocks, exceptions, sdc and routing, and hold in both modes at every corner; its goals
check was not judged in either run (section above).
The scan lockup latch's path has its functional-mode exception (bounded like a crossing,
without hold, starting at the latch).

Open, each with its figure in `signoff/pending` or the table above: the block's size
(201,812 cells against 180,000); setup at 128 MHz, -1.816 ns on run r29's database at
the read-data register whose cone the functional ECO rebuilt, which a setup repair on the
routed database should take back to the trellis recursion's -0.87 ns (the 133.3 MHz
round's repair did so at 7.5 ns); the trellis recursion itself, where the ECO's own setup
repair left a chain of eleven one-load buffers (1.24 ns), whose removal stopped the global
router in both tries of run r27 (GRT-0703), and whose own cycles miss on both sides of
their registers, so that their cure is shorter logic in the recursion, an RTL change with
these reports as its reason; the 133.3 MHz revision, laid out on run r29's database (run
r30: -1.144 ns at 7.5 ns on the round's estimate, routed with no violation) and not yet
judged by the sign-off command; and the hand-off views and release. The CI command passed
on commit `fb7e64a` in the CI run of the last stop in 965 seconds; `make check-function`
passed on commit `4e7b5b8` in 9 minutes 19 seconds.

Weaknesses found and not mended, from the RTL mends: one `STATUS` read takes about 18
`core_clk` cycles, so `status_busy` can miss a spell of `BUSY` 0 shorter than that (the
frozen RTL's 14-cycle gap was caught at 27 of 41 read start times in a sweep of 0 to 200 ns,
and at the bench's own timing); `make check-reset-domains` reads the RTL in functional mode
only, sees nothing that synthesis or scan insertion change, checks no timing, and takes
every output of an arithmetic cell as depending on every input; it judges only `core_clk`
registers, and in the `hclk` domain the held request registers of `u_ahb` (no reset) load
under a transfer whose enable comes from registers that `hresetn` clears, so a master that
presents a transfer at the instant `hresetn` is asserted could change them while the core
half, which now enters reset two or three `core_clk` edges later, still captures them
(AMBA AHB-Lite has masters drive IDLE during reset, and no test covers it); the path into
`u_regs.reg_rdata[0]` that the functional ECO rebuilt read -0.474 ns on its session's
estimate. Earlier weaknesses: the six surviving mutants (1, 3, 92, 94, 100 and 102)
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
driving cell, and each mode's SDC; it wrote both revisions' views (runs r25 and r26), and no
view was read back or checked. The flow's own static drop analysis on run r18's routed database
reads worst drops of 84.6 mV on `VDD` and 127.4 mV on `VSS` in small spots near the north
edge (`runs/r18_ir_drop.png`); the sign-off command's drop check, with the supplies on the
TopMetal2 pin shapes, passes the same database. The ECO's clock sink buffers, fed one level up the
tree, loaded u_out's level-0 and split clock nets past the fanout limit and a subtree of
the east trunk, which made the insertion-delay, hold, fanout and clock-slew misses of run
r21; the edit is off by default since. The detailed router reports no violation for a net
that has no global-route guides and leaves it unrouted (run r22); the ECO and the rounds
now route such a net again, and only the project's routed-net check and the sign-off
command would find one left. The flow's own electrical report counts
antenna diodes as fanout loads (17 pins over the limit on run r22's database), the
sign-off command does not (none); the round's drive buffers follow the flow's count, so
they also buffer nets that only their diodes take over the limit. OpenROAD reads a
script as it runs it: a script edited while a stage runs breaks that stage (run r24's
first start), so the runs of record ran from a separate checkout of their commit. The
setup repair of the ECO and of the round can leave chains of one-load buffers that it
never removes (run r25's worst path). Removing them after the ECO's setup repair works
inside its session (run r28, `ECO_LATE_CHAINS`). The second setup repair without buffering
then gained 41 ns of TNS but lost 0.05 ns of worst slack on the session's estimate. The
step's rule compared figures across a parasitics reload, so it is not known whether the step
helps. Commit `b66d54d` makes that comparison like for like, but it has not run. The
round's own reading of the SRAM outputs' load (eight over 57.6 fF, up to 67.5 fF) differs
from its Liberty check in the same session (none over 64 fF) and from run r25's sign-off
run (one at 64.95 fF), for a reason not found.

## RTL changes

The RTL was first frozen at commit `19d1947`, the RTL of run r10, and changed after that
freeze for reasons from reports and reviews: the trellis's size (run r11, Design Review
F6), its placed timing (run r16, F7) and the loop's organisation (run r17, F8). It is
frozen again at commit `d641da1`, the RTL of run r17h's placement. Later changes need a
reason from a report, a review or a failing test. Two mends followed the layout (commit
`af339aa`): `STATUS.BUSY` also counts a burst while the trellis equalizes it (bench run
`status_busy` failed on the frozen RTL), and `hresetn` reaches the bridge's `core_clk` half
only through a two-register `core_clk` synchronizer, so that it can no longer clear the
write strobe inside the setup window of the registers (`make check-reset-domains` failed
on the frozen RTL with 54 crossings). The base flow still lays out the frozen RTL, which
`make` takes from git at commit `d641da1`, and the functional ECO (`make eco-mend`, run
r29) carries the mends onto its routed database.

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
| `eco/` | the timing ECO rounds on a routed database (128 MHz and 133.3 MHz): repair and global routing, detailed routing of what they changed; the functional ECO of the RTL mends |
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
self-test, the four-state reset check, the reset-domain check and the GMSK survivor record
check beside the flow
through global placement with the floorplan and constraint checks, and then the early
sign-off on the placed database. The flow's part runs in a build folder of its own
(`build/ci`) with the placer's timing and routability modes off, because its checks read
the floorplan, pins, chains and constraints, not the placement's quality. A clean clone
of commit `fa6c673` took 27.6 minutes (19.9 minutes on the earlier loop, commit
`484378f`); the CI run of the last stop passed on commit `388318e` in 761 seconds.

| Command | What it builds or runs |
|---|---|
| `make place`, `make route`, `make final` | the base flow through placement, routing, or fill and GDS |
| `make eco` | the scripted 128 MHz ECO on the routed base database with the sign-off extraction of it (`flow/eco.tcl`, `flow/eco_route.tcl` retried on pins without access, `flow/eco_antenna.tcl` to zero antenna violations), then the final report and GDS, as the variant `eco`; `ECO_SKEW_PASSES=3 ECO_VARIANT=eco_skew` adds the useful skew of `flow/eco_skew.tcl`, `ECO_GRT_ROUNDS` sets the repair rounds on the incremental global route (0, off since run r22), `ECO_CLOCK_SLEW` turns the clock sink buffers on above that slew (0, off), `ECO_LATE_CHAINS` (1) removes the rebuffer chains of its own setup repair and repairs again without buffering, and runs the session again without that step where it stops or loses over `ECO_LATE_CHAINS_LOSS` (0.02 ns) of worst slack |
| `make eco-128` | the 128 MHz timing ECO round (`eco/round.tcl`) on the ECO's routed database with the sign-off extraction of that database: a drive buffer beside each driver over the slew or capacitance limit on the extracted wires, electrical, setup and hold repair within 3% of the cells changed and 2% moved, then the detailed routing of what it changed retried on pins without access (`eco/round_route.tcl`), the antenna rounds of `flow/eco_antenna.tcl`, the final report and GDS, as the variant `eco128`, the 128 MHz revision of record; it splits clock leaf nets whose registers see over `ECO128_CLOCK_SLEW` (0.16 ns at the slow corner) into parts of about `ROUND_CLOCK_SPAN` (250 µm), puts a drive buffer at each SRAM output loaded over 57.6 fF, and buffers output ports whose driver is no buffer; `ROUND_CHAINS=1` removes rebuffer chains first and keeps the setup repair from buffering (it stopped the global router with GRT-0703 in both tries of run r27) |
| `make eco-mend` | the functional ECO of the RTL mends made after the freeze on the 128 MHz round's database (`MEND_START`, `eco128`) with the sign-off extraction of it: the present RTL synthesized as the variant `mend`, the fan-in cones of the changed register pins (`MEND_PINS`) taken from it by `eco/mend_patch.py`, the same edit to the frozen synthesis (`eco/mend_netlist.tcl`, written as `mend128/mend_synth.v`, the synthesized netlist of both revisions) and to the routed database (`eco/mend.tcl`: new cells beside their register, `repair_design`, a short setup repair where a changed pin misses), then the routing, antenna rounds, final report and GDS of a round, as the variant `mend128`, the 128 MHz revision of record |
| `make eco-133` | the same round at 7.5 ns on the 128 MHz revision (`REV128_VARIANT`, `mend128` by default), with the clock tree held and no clock split, as the variant `eco133` |
| `make check-reset-domains` | fails on each register cleared by `hresetn` (directly or through registers it clears) whose output reaches through logic alone a `core_clk` register it does not clear, outside two named synchronizer first stages (`scripts/check_reset_domains.py`, Yosys `read_slang`, `test_mode` at 0, `RTL_ROOT` for another tree); part of `make ci` |
| `make views` | GDS, netlist, LEF, SPEF per corner from the sign-off extraction, SDC per mode and a Liberty view per corner (one session each, `flow/write_view.tcl`) of each revision, in `build/views/mend128` and `build/views/eco133` |
| `make signoff` | both revisions from a clean checkout: the project's own checks, then `signoff run` on `signoff/wetherby_eq.toml` (128 MHz) and `signoff/wetherby_eq-eco.toml` (133.3 MHz) |
| `make trellis-size`, `make repair-trial`, `make routed-picture` | the trellis's cells by submodule, a setup repair trial on the placement, the small routed picture (`runs/r22_routed.png` was made by it from the ECO database's routing image: `make routed-picture REPORTS=$PWD/build/flow/reports/ihp-sg13g2/wetherby_eq/eco PICTURE_PNG=runs/r22_routed.png`) |
| `make check-routed-nets` | fails on each net with pins to join and no wire in a routed database (`CHECK_ODB`, the ECO database by default) |
| `make routed-timing` | setup, hold and electrical violators of a routed database (`ROUTED_ODB`, `ROUTED_SDC`) on the flow's own extraction, before fill, GDS and sign-off |
| `make density-map`, `make check-insertion`, `make clock-path` | placement density by 100 µm bin with each unit's centre, the core_clk insertion delay of a tree, and the clock path to named sinks buffer by buffer (`CHECK_ODB`, `CLOCK_PATH_SINKS`) |
