# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Routed layout of run r22](runs/r22_routed.png)

**The block is not signed off.** The state-metric loop of its trellis was reorganised (run
r17, Block Specification section 6, Design Review F8 and R20 to R25), placed at 7.8125 ns
to -0.362 ns (run r17h) against a bar of -0.39 ns, and the RTL is frozen at commit
`d641da1`. Run r21 built the frozen RTL from an empty build folder (`make eco`, commit `2d401e4`)
through placement, the clock tree, routing, antennas, fill and GDS, then the scripted
128 MHz ECO on that routed database with the sign-off extraction, its routing, antenna
rounds and GDS, in 3 hours 35 minutes. Run r22 reran the ECO stages on that base database
(commit `83fa4f3`, 63.6 minutes) with the cures read from run r21's and r21g's reports: no
clock sink buffers, the setup repair's rebuffer chains removed before the repairs, less
capacity held back in the incremental global route, and a report of the nets that route
detours. The whole sign-off run on run r22's ECO database (`signoff run
signoff/wetherby_eq.toml --record`, 60 minutes) ended **SIGNOFF FAIL**: 22 checks passed,
DRC, antenna, equivalence, gate simulation, power and drop among them; hold is met in
both modes at every corner (+0.008 ns, against -0.353 ns in run r21), no pin is over the
fanout limit and the insertion delay passes the project's check (2.641 ns). Routing, LVS
and parasitics fail on one net, `net114619`, that the ECO's incremental global route left
without guides, so that detailed routing left it without wires and reported nothing (run
r22, section 7); the ECO now routes such nets again and stops if one stays without, and
`make check-routed-nets` finds the open, but that version has not been routed to a
sign-off run. Setup is -2.630 ns (1,506 endpoints, TNS 374.3 ns against 516.5 ns in run
r21), on a u_detect net that the incremental global route detoured after the repairs had
timed it by its placement estimate (guides over 1,080 µm for a 357 µm pin box, 381.5 fF);
run r21g's repair round on the global route's estimate had mended that path, but in run
r22 every form of that round stopped the tool (GRT-0013, signal 11), so it is off by
default. The trellis recursion's own
cycles still miss on both sides of their registers (-0.583 ns in the ECO session); their
cure is shorter logic in the recursion, an RTL change after the freeze with these reports
as its reason. Figures of the earlier RTL's routed database (runs r10 to r14, commit
`19d1947`) are kept in the run table, `runs/README.rst`, and hold for no current RTL.

## Targets and results

The following table gives each target with its measured figure and the run behind it, on
the RTL of the reorganised loop. The function figures come from the sign-off command on
commit `9089f10` and the bench alone on `d641da1`; the layout figures from run r22 (the ECO
stages on commit `83fa4f3` from run r21's base database, and the whole sign-off run on that
ECO database), from run r21 (the frozen commit `d641da1` built by `make eco` on commit
`2d401e4`) and from runs r18 (base database) and r19 (ECO session) where a row names them;
runs r20 and r21 repeated those runs' figures.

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
| Floorplan and scan targets (own check) | all items | 0 failed on run r22's ECO database: 14,875 scan registers on eight chains of 1,859 to 1,860; scan shift of the routed netlist intact | r22 | met |
| Constraints (own check), both modes, lockup exception scope included | clean | 0 failed | r17h placement | met |
| Early sign-off of the constraints (sdc, constrained, exceptions) | pass | 3 of 3 checks pass, the lockup exception included | r17h placement | met |
| core_clk insertion delay (own check) | 2.7 ns | 2.641 ns on run r22's ECO database, latest at `u_trellis.tr_rd_slot[1]`; 2.924 ns on run r21's, caused by its sink buffers (run r21, section 4); 2.639 ns on the base database | r22 | met |
| Global routing | no overflow | 0 overflow; setup -1.396 ns and one hold endpoint at -0.343 ns on global route parasitics | r18 | met |
| Detailed routing | no violation | base 0 after eight iterations, 47 minutes on 14 threads (r21); the ECO's routing of 8,045 nets 0, no pin without access, but one net left without guides was not routed (`net114619`) | r21, r22 | open |
| Routing rules (sign-off) | pass | 5 of 6 on run r22's ECO database: `net114619` open; 0 router violations | sign-off, r22 | failed |
| Routed nets (own check, `make check-routed-nets`) | every net with pins to join has wires | FAIL on run r22's ECO database (`net114619`, 1 of 260,325); pass on run r23's detailed routing (260,325 with wires) and on run r21g's | r22, r23, r21g | met on r23's routing, not signed off |
| Antennas | none | sign-off: no net over the rule on run r22's ECO database (two rounds, 243 and 7 diodes) | sign-off, r22 | met |
| Setup slack, 7.8125 ns, slow corner | 0 | sign-off: -2.630 ns (TNS -374.3 ns, 1,506 endpoints) on run r22's ECO database, worst on a net that the ECO's incremental global route detoured; -2.151 ns (TNS -516.5 ns) on run r21's; -1.708 ns (TNS -777.2 ns) on the base database (r18); ECO session -0.528 ns before routing (r22); useful-skew trial -0.584 ns (TNS -48.6 ns) | sign-off r22, r21, r18, r19s | open |
| Hold slack, both modes | 0 | sign-off: +0.008 ns, met at every corner in both modes on run r22's ECO database; -0.353 ns on run r21's; -0.020 ns on the base database (r18) | sign-off r22, r21, r18 | met on r22's database |
| Slew, capacitance, fanout | none | sign-off on run r22's ECO database: 9 slew and 2 capacitance pins at the slow corner (worst slew 4.891 ns on the detoured net), no fanout miss; 19, 9 and 3 on run r21's; 42, 28 and 10 on the base database (r18) | sign-off r22, r21, r18 | open |
| Clock-pin slew, typical corner | 150 ps | sign-off: 302.55 ps at 20 pins, all under u_out, on run r22's ECO database; 313.91 ps at 20 pins on the base database (r18) | sign-off r22, r18 | open |
| Static drop (sign-off) | within limit | pass on run r22's ECO database; 2.06 mV (0.17%) on run r21's, supplies on the 26 TopMetal2 pin shapes of each net | sign-off r22, r21 | met |
| Power, macros, corners, constrained, sdc, exceptions (sign-off) | pass | pass on run r22's ECO database; power 206.4 mW | sign-off, r22 | met |
| DRC, LVS and parasitics (sign-off) | pass | DRC passes on run r22's ECO database; LVS (one open, `net114619` in 2 pieces) and parasitics (that net has none) fail there; all three passed on run r21's ECO database and DRC and LVS on the base database (the kit's extra rules and density left out by the command for a design of this size; SRAMs as black boxes) | sign-off, r22, r21 | DRC met; LVS, parasitics failed |
| Four-state reset check (own check) | no unknown control output | XPROP PASS | r21 (`8fedfe2`) | met |
| Sign-off run of the ECO database, 128 MHz | SIGNOFF PASS | SIGNOFF FAIL: 22 checks passed; routing, LVS and parasitics failed on one unrouted net; size, slack, clocks and electrical open | sign-off, r22, `83fa4f3` | open |
| 133.3 MHz round, hand-off views | as locked | not run on this RTL | - | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R25 and F1 to F8), the reference model and its generated cases, the
RTL of every unit with the reorganised loop, frozen at commit `d641da1`, the self-checking
testbench with coverage and mutants (coverage joins CI from the freeze), constraints for
both modes, the flow from RTL to the ECO database's GDS (`make eco`, 3 hours 35 minutes
from an empty build folder on 14 threads in run r21; the ECO stages alone 63.6 minutes in
run r22), with its own floorplan, constraint, scan, scan-shift, insertion-delay and
routed-net checks, placed setup at 7.8125 ns (run r17h), and the scripted ECO on the
routed database. On run r22's ECO database the sign-off command passes lock, design,
bench, coverage, mutants, structure, equivalence, RTL comparison, gate simulation,
crossings, placement, grid, DRC, antenna, macros, power, drop, corners, constrained, sdc,
exceptions and goals, and hold in both modes at every corner. The scan lockup latch's
path has its functional-mode exception (bounded like a crossing, without hold, starting
at the latch).

Open, each with its figure in `signoff/pending` or the table above: the block's size
(201,760 cells against 180,000); setup (-2.630 ns, TNS 374.3 ns on run r22's ECO
database), 9 slew and 2 capacitance pins, all on or beside one net that the ECO's
incremental global route detoured (run r22, section 7); clock-pin slew under u_out
(302.55 ps at 20 pins, as on the base database); and routing, LVS and parasitics, which
fail on one net that the ECO left without wires. The ECO script now gives such a net one
more incremental route and stops if one stays without (`flow/eco.tcl`,
`flow/routed_nets.tcl`, moving the net's pins to a new net, which the global router
routes); run r23 (variant `eco_r23`, commit `39a6df3`) did so for `net114619` and routed in
detail with no violation and no net without wires (`make check-routed-nets`), and was
stopped in its antenna rounds without fill, GDS or a sign-off run. The repair round on the global route's estimate, which
mended the detoured path in run r21g, stopped the tool in each of run r22's tries and is
off by default; the round's setup repair now removes no buffer, which has not been tried.
Below those, the trellis recursion's own cycles miss on both sides of their registers, so
that neither sizing nor the useful-skew trial reaches them; their cure is shorter logic in
the recursion, an RTL change after the freeze with these reports as its reason. The
133.3 MHz round and the hand-off views have not run on the current RTL. The CI command
passed on commit `b014cef` in the CI run of the last stop in 860 seconds (14.3 minutes);
it has not been timed here since.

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
r21; the edit is off by default since. The detailed router reports no violation for a net
that has no global-route guides and leaves it unrouted (run r22); only the project's
routed-net check and the sign-off command find it. The flow's own electrical report counts
antenna diodes as fanout loads (17 pins over the limit on run r22's database), the
sign-off command does not (none).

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
`484378f`); the CI run of the last stop passed on commit `b014cef` in 860 seconds.

| Command | What it builds or runs |
|---|---|
| `make place`, `make route`, `make final` | the base flow through placement, routing, or fill and GDS |
| `make eco` | the scripted 128 MHz ECO on the routed base database with the sign-off extraction of it (`flow/eco.tcl`, `flow/eco_route.tcl` retried on pins without access, `flow/eco_antenna.tcl` to zero antenna violations), then the final report and GDS, as the variant `eco`; `ECO_SKEW_PASSES=3 ECO_VARIANT=eco_skew` adds the useful skew of `flow/eco_skew.tcl`, `ECO_GRT_ROUNDS` sets the repair rounds on the incremental global route (0, off since run r22), `ECO_CLOCK_SLEW` turns the clock sink buffers on above that slew (0, off) |
| `make eco-128` | the 128 MHz timing ECO round (`eco/round.tcl`) on the ECO's routed database with the sign-off extraction of that database: a drive buffer beside each driver over the slew or capacitance limit on the extracted wires, electrical, setup and hold repair within 3% of the cells changed and 2% moved, then the detailed routing of what it changed retried on pins without access (`eco/round_route.tcl`), the antenna rounds of `flow/eco_antenna.tcl`, the final report and GDS, as the variant `eco128`, the 128 MHz revision of record |
| `make eco-133` | the same round at 7.5 ns on the 128 MHz revision (`REV128_VARIANT`, `eco128` by default), as the variant `eco133` |
| `make views` | GDS, netlist, LEF, SPEF per corner from the sign-off extraction, SDC per mode and a Liberty view per corner (one session each, `flow/write_view.tcl`) of each revision, in `build/views/eco128` and `build/views/eco133` |
| `make signoff` | both revisions from a clean checkout: the project's own checks, then `signoff run` on `signoff/wetherby_eq.toml` (128 MHz) and `signoff/wetherby_eq-eco.toml` (133.3 MHz) |
| `make trellis-size`, `make repair-trial`, `make routed-picture` | the trellis's cells by submodule, a setup repair trial on the placement, the small routed picture (`runs/r22_routed.png` was made by it from the ECO database's routing image: `make routed-picture REPORTS=$PWD/build/flow/reports/ihp-sg13g2/wetherby_eq/eco PICTURE_PNG=runs/r22_routed.png`) |
| `make check-routed-nets` | fails on each net with pins to join and no wire in a routed database (`CHECK_ODB`, the ECO database by default) |
| `make routed-timing` | setup, hold and electrical violators of a routed database (`ROUTED_ODB`, `ROUTED_SDC`) on the flow's own extraction, before fill, GDS and sign-off |
| `make density-map`, `make check-insertion`, `make clock-path` | placement density by 100 µm bin with each unit's centre, the core_clk insertion delay of a tree, and the clock path to named sinks buffer by buffer (`CHECK_ODB`, `CLOCK_PATH_SINKS`) |
