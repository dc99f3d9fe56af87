# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Routed layout of run r28](runs/r28_routed.png)

**The block is not signed off.** The last sign-off figures are those of run r25. Its database was lost with the
machine that made it. Run r28 (commits `388318e` for the base flow and `93d1ed2` from the ECO on) rebuilt it from an empty build folder:

- The base database and the ECO database repeated runs r21 and r24 in every figure compared.
- The 128 MHz round added three cures: long clock leaves split into parts of about 250 µm, a drive buffer on each SRAM output loaded over 90% of its 64 fF limit, and a port buffer on each output that no buffer drives.
- The round routed 968 nets with no violation, and the project's own routed-net, floorplan, insertion-delay and scan checks ran on it.

A sign-off run of the slack, clocks and electrical checks alone on run r28's database passed clocks and electrical in every item (no clock pin over the slew limit, no SRAM output over its capacitance limit, every port buffered). It left setup at -0.867 ns (1,415 endpoints, TNS 304.8 ns), with hold at +0.075 ns. Their pending rows are removed. No whole sign-off run has judged run r28's database, and the text below gives run r25's figures wherever it cites a whole run.

 The state-metric loop of its trellis was reorganised (run
r17, Block Specification section 6, Design Review F8 and R20 to R25), placed at 7.8125 ns
to -0.362 ns (run r17h) against a bar of -0.39 ns, and the RTL is frozen at commit
`d641da1`. The 128 MHz revision of record is run r25: run r21's base database (`make eco`
from an empty build folder, commit `2d401e4`), the scripted ECO on that routed database
(run r24, `make eco-stages`, commit `711334c`) and one timing ECO round at 7.8125 ns on the
ECO's routed database with the sign-off extraction of it (`make eco-128`, commit
`f795a88`; its final stage was finished by hand after the fix of commit `3125546`). The
round put a drive buffer on each net over the electrical limits, split the long clock
leaf nets under u_out, repaired setup and hold, and routed its 880 nets with no violation
and no net without wires. The whole sign-off run on it (`signoff run
signoff/wetherby_eq.toml --record`, 64 minutes) ended **SIGNOFF OPEN**: 25 checks passed,
routing, LVS, parasitics, DRC, antenna, equivalence, gate simulation, power and drop among
them, hold met in both modes at every corner (+0.075 ns), and every miss is on the pending
list: setup -0.860 ns (1,425 endpoints, TNS 304.8 ns, against -2.630 ns in run r22), one
clock pin at 180.03 ps against 150 (20 pins in run r22), one SRAM output at 64.95 fF
against 64, three scan outputs without a port buffer, and the size (201,760 cells against
180,000). The worst setup path is in the trellis recursion and carries a chain of eleven
one-load buffers (1.24 ns) that the ECO's own setup repair made; removing such chains in
the round stopped the global router in both tries (run r27, GRT-0703). The 133.3 MHz
round (run r26, `make eco-133`) ran on the 128 MHz revision: 64 cells added and 97 resized, routed with no violation, and its sign-off run (`signoff/wetherby_eq-eco.toml`) ended **SIGNOFF FAIL** with 24 checks passed, frozen and equivalence among them: setup -1.197 ns at 7.5 ns (2,452 endpoints), hold met (+0.080 ns), the same clock pin and SRAM output as at 128 MHz, the size, and power and drop, which failed on a workload run at 7.8125 ns; with the bench given 7.5 ns in the configuration, those two checks pass alone (215.1 mW). Figures of the
earlier RTL's routed database (runs r10 to r14, commit `19d1947`) are kept in the run
table, `runs/README.rst`, and hold for no current RTL.

## Targets and results

The following table gives each target with its measured figure and the run behind it, on
the RTL of the reorganised loop. The function figures come from the sign-off command on
commit `9089f10` and the bench alone on `d641da1`; the layout figures of the 128 MHz
revision from run r25 (the 128 MHz round, commit `f795a88`, on run r24's ECO database,
commit `711334c`, and the whole sign-off run on it, configuration of commit `3125546`),
and from runs r18 (base database) and r17h (placement) where a row names them; those of
the 133.3 MHz revision from run r26 (commit `daba310`). Rows that name run r28 give the
rebuild of the 128 MHz revision with the round's new cures (commits `388318e` and
`93d1ed2`). A sign-off run of its slack, clocks and electrical checks alone has judged that rebuild, and no whole run has.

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
| Floorplan and scan targets (own check) | all items | 0 failed on run r28's database and on run r25's: 14,875 scan registers on eight chains of 1,859 to 1,860; scan shift of the routed netlist intact | r28, r25 | met |
| Constraints (own check), both modes, lockup exception scope included | clean | 0 failed | r17h placement | met |
| Early sign-off of the constraints (sdc, constrained, exceptions) | pass | 3 of 3 checks pass, the lockup exception included | r17h placement | met |
| core_clk insertion delay (own check) | 2.7 ns | 2.643 ns on run r25's database (2.642 ns on run r24's ECO database, 2.639 ns on the base database); port skew 0.448 ns at the slow corner by the sign-off command (at most 0.5) | r25 | met |
| Global routing | no overflow | 0 overflow; setup -1.396 ns and one hold endpoint at -0.343 ns on global route parasitics | r18 | met |
| Detailed routing | no violation | base 0 after eight iterations, 47 minutes on 14 threads (r21, again in r28); the ECO's 8,045 nets 0 (r24, again in r28); the round's 880 nets 0 (r25) and, with the new cures, its 968 nets 0 (r28), no pin without access | r21, r24, r25, r28 | met |
| Routing rules (sign-off) | pass | 6 of 6 on run r25's database: 0 of 260,488 signal nets open, 0 violations, 0 shorts | sign-off, r25 | met |
| Routed nets (own check, `make check-routed-nets`) | every net with pins to join has wires | pass on run r28's database (260,492 nets with wires), on run r25's database (260,480 nets with wires) and on run r24's (260,325); seen to fail on run r22's (`net114619`) | r28, r25, r24, r22 | met |
| Antennas | none | sign-off: no net over the rule on run r25's database (ECO: 239 and 4 diodes; round: 15); run r28's round put 10 diodes, after which the router found no net over the rule | sign-off, r25; r28 | met |
| Setup slack, 7.8125 ns, slow corner | 0 | sign-off: -0.860 ns (TNS -304.8 ns, 1,425 endpoints) on run r25's database, in the trellis recursion, 1.24 ns of it in a chain of eleven one-load buffers from the ECO's setup repair; -2.630 ns on run r22's; -1.708 ns (TNS -777.2 ns) on the base database (r18); the shift mode meets setup | sign-off r25, r22, r18 | open |
| Hold slack, both modes | 0 | sign-off: +0.075 ns, met at every corner in both modes on run r25's database; +0.008 ns on run r22's; -0.020 ns on the base database (r18) | sign-off r25, r22, r18 | met |
| Slew, capacitance, fanout | none | sign-off on run r25's database: no slew or fanout miss, 1 capacitance pin (`u_surv_ram_1.u_macro/A_DOUT[3]`, 64.95 fF against 64); port buffers: `scan_out[2]` to `scan_out[4]` meet logic with no buffer between; run r22's: 9 slew and 2 capacitance pins. Run r28's round put a drive buffer on each of the eight SRAM outputs that its own reading put over 57.6 fF (61.4 to 67.5 fF, `A_DOUT[3]` of `u_surv_ram_1` among them) and a port buffer on each of the three scan outputs; the sign-off electrical check on run r28's database passes every item (a run of slack, clocks and electrical alone) | sign-off r25, r22; r28 | met on r28 |
| Clock-pin slew, typical corner | 150 ps | sign-off: 180.03 ps at 1 pin (`u_trellis.cycle_1`) on run r25's database, after the round's split of u_out's long leaf nets; 302.55 ps at 20 pins under u_out on run r22's. Run r28's round split that pin's leaf net (`clknet_3_7`, 848 µm) over four buffers and `clknet_3_5` (540 µm) over three, in place of two halves; the sign-off clocks check on run r28's database passes every item (partial run) | sign-off r25, r22; r28 | met on r28 |
| Static drop (sign-off) | within limit | 2.04 mV (0.17%) on VSS and 1.76 mV on VDD on run r25's database, supplies on the 26 TopMetal2 pin shapes of each net | sign-off r25 | met |
| Power, macros, corners, constrained, sdc, exceptions (sign-off) | pass | pass on run r25's database; power 206.5 mW | sign-off, r25 | met |
| DRC, LVS and parasitics (sign-off) | pass | all three pass on run r25's database (the kit's extra rules and density left out by the command for a design of this size; SRAMs as black boxes); run r22's failed LVS and parasitics on one open net | sign-off, r25 | met |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | r21 (`8fedfe2`) | met |
| Sign-off run of the 128 MHz revision | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; size, slack, clocks and electrical open, each on the pending list | sign-off, r25 | open |
| 133.3 MHz revision (round at 7.5 ns) | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; setup -1.197 ns (TNS -838.4 ns, 2,452 endpoints), hold +0.080 ns, clock pin 180.03 ps, SRAM output 64.95 fF, size; power and drop failed on the workload's period and pass alone with the configuration's fix; 0.061% of the cells changed, 0.019% moved | r26, `daba310` | open |
| Hand-off views | as locked | written for both revisions (`make views`: GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per corner, one session each), not read back; no release, since neither revision is signed off | r25, r26 | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R25 and F1 to F8), the reference model and its generated cases, the
RTL of every unit with the reorganised loop, frozen at commit `d641da1`, the self-checking
testbench with coverage and mutants (coverage joins CI from the freeze), constraints for
both modes, the flow from RTL to the 128 MHz revision's GDS (`make eco-128`: in run r28,
from an empty build folder on 14 threads, the base flow took 2 hours 5 minutes, the base
extraction 23 minutes, the ECO stages 1 hour 44 minutes with one fallback session, and the
round with its extraction 55 minutes), with its own floorplan, constraint, scan, scan-shift, insertion-delay and routed-net
checks, placed setup at 7.8125 ns (run r17h), the scripted ECO and the timing ECO rounds
on a routed database. On run r25's database the sign-off command passes lock, design,
bench, coverage, mutants, structure, equivalence, RTL comparison, gate simulation,
crossings, placement, grid, DRC, LVS, antenna, routing, parasitics, macros, power, drop,
corners, constrained, sdc, exceptions and goals, and hold in both modes at every corner.
The scan lockup latch's path has its functional-mode exception (bounded like a crossing,
without hold, starting at the latch).

Open, each with its figure in `signoff/pending` or the table above: the block's size
(201,760 cells against 180,000); setup at 128 MHz (-0.860 ns, TNS 304.8 ns on run r25's
database), in the trellis recursion, where the ECO's own setup repair left a chain of
eleven one-load buffers (1.24 ns) on the worst path; the round's removal of such chains
(`ROUND_CHAINS=1`) stopped the global router in both tries of run r27 (GRT-0703), so the
chain stands; below that, the recursion's own cycles miss on both sides of
their registers, so that neither sizing nor the useful-skew trial reaches them, and their
cure is shorter logic in the recursion, an RTL change after the freeze with these reports
as its reason; one clock pin over the slew limit (`u_trellis.cycle_1`, 180.03 ps); one SRAM
output over its capacitance limit by 0.95 fF; three scan outputs without a port buffer. Run r28's round now
buffers those scan outputs and eight SRAM outputs, and splits the long clock leaves into
parts of about 250 µm; a partial sign-off run on that database passes the clocks and electrical checks and leaves setup at -0.867 ns; the 133.3 MHz revision
(run r26: setup -1.197 ns at 7.5 ns and the 128 MHz revision's other misses); and the hand-off views and release. The CI command passed on commit `388318e`
in the CI run of the last stop in 761 seconds; it has not been timed here since.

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
| `eco/` | the timing ECO rounds on a routed database (128 MHz and 133.3 MHz): repair and global routing, detailed routing of what they changed |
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
`484378f`); the CI run of the last stop passed on commit `388318e` in 761 seconds.

| Command | What it builds or runs |
|---|---|
| `make place`, `make route`, `make final` | the base flow through placement, routing, or fill and GDS |
| `make eco` | the scripted 128 MHz ECO on the routed base database with the sign-off extraction of it (`flow/eco.tcl`, `flow/eco_route.tcl` retried on pins without access, `flow/eco_antenna.tcl` to zero antenna violations), then the final report and GDS, as the variant `eco`; `ECO_SKEW_PASSES=3 ECO_VARIANT=eco_skew` adds the useful skew of `flow/eco_skew.tcl`, `ECO_GRT_ROUNDS` sets the repair rounds on the incremental global route (0, off since run r22), `ECO_CLOCK_SLEW` turns the clock sink buffers on above that slew (0, off), `ECO_LATE_CHAINS` (1) removes the rebuffer chains of its own setup repair and repairs again without buffering, and runs the session again without that step where it stops or loses over `ECO_LATE_CHAINS_LOSS` (0.02 ns) of worst slack |
| `make eco-128` | the 128 MHz timing ECO round (`eco/round.tcl`) on the ECO's routed database with the sign-off extraction of that database: a drive buffer beside each driver over the slew or capacitance limit on the extracted wires, electrical, setup and hold repair within 3% of the cells changed and 2% moved, then the detailed routing of what it changed retried on pins without access (`eco/round_route.tcl`), the antenna rounds of `flow/eco_antenna.tcl`, the final report and GDS, as the variant `eco128`, the 128 MHz revision of record; it splits clock leaf nets whose registers see over `ECO128_CLOCK_SLEW` (0.16 ns at the slow corner) into parts of about `ROUND_CLOCK_SPAN` (250 µm), puts a drive buffer at each SRAM output loaded over 57.6 fF, and buffers output ports whose driver is no buffer; `ROUND_CHAINS=1` removes rebuffer chains first and keeps the setup repair from buffering (it stopped the global router with GRT-0703 in both tries of run r27) |
| `make eco-133` | the same round at 7.5 ns on the 128 MHz revision (`REV128_VARIANT`, `eco128` by default), with the clock tree held and no clock split, as the variant `eco133` |
| `make views` | GDS, netlist, LEF, SPEF per corner from the sign-off extraction, SDC per mode and a Liberty view per corner (one session each, `flow/write_view.tcl`) of each revision, in `build/views/eco128` and `build/views/eco133` |
| `make signoff` | both revisions from a clean checkout: the project's own checks, then `signoff run` on `signoff/wetherby_eq.toml` (128 MHz) and `signoff/wetherby_eq-eco.toml` (133.3 MHz) |
| `make trellis-size`, `make repair-trial`, `make routed-picture` | the trellis's cells by submodule, a setup repair trial on the placement, the small routed picture (`runs/r22_routed.png` was made by it from the ECO database's routing image: `make routed-picture REPORTS=$PWD/build/flow/reports/ihp-sg13g2/wetherby_eq/eco PICTURE_PNG=runs/r22_routed.png`) |
| `make check-routed-nets` | fails on each net with pins to join and no wire in a routed database (`CHECK_ODB`, the ECO database by default) |
| `make routed-timing` | setup, hold and electrical violators of a routed database (`ROUTED_ODB`, `ROUTED_SDC`) on the flow's own extraction, before fill, GDS and sign-off |
| `make density-map`, `make check-insertion`, `make clock-path` | placement density by 100 µm bin with each unit's centre, the core_clk insertion delay of a tree, and the clock path to named sinks buffer by buffer (`CHECK_ODB`, `CLOCK_PATH_SINKS`) |
