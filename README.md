# Wetherby-EQ

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a GSM/EDGE
base-station receiver, implemented as one flat block, `wetherby_eq`, in IHP SG13G2.
Bursts of 156 samples from both receive antennas are stored whole in three burst SRAMs,
classified as GMSK, 8PSK, 16QAM or 32QAM by residual energy against the training
sequence, equalized by a four-state reduced-state trellis with per-survivor decision
feedback, and sent to the channel decoder as 32-bit soft words in symbol order. An
AHB-Lite slave on the fabric clock holds the training tables, thresholds, counters and
status. The target is sign-off at 128 MHz, then 133.3 MHz by timing ECO.

![Routed layout of run r33, 128 MHz revision](runs/r33_routed.png)

The picture is run r33's 128 MHz revision (`mend128t`); the 133.3 MHz revision differs
from it in under 0.1% of its cells.

## State

**The block is not signed off.** Both revisions are built on the RTL frozen at commit
`d641da1` and laid out by the base flow (commit `388318e`), the scripted ECO and the first
128 MHz round (commit `93d1ed2`, figures of run r28, repeated by run r32), and the
functional ECO that carries the RTL mends made after the freeze onto the routed database
(`make eco-mend`, run r33, variant `mend128`). The mends make `STATUS.BUSY` cover a burst
while the trellis equalizes it, keep `hresetn` from tearing a register write in the
`core_clk` domain (commit `af339aa`), and keep an address phase that the master still
holds on the pins after `hresetn` falls from changing a request that the `core_clk` half
may still capture (commit `d569c10`). Run r33 ran at commit `f3f70e1`
(`runs/r33_mend_next.rst`).

- The 128 MHz revision is a second 128 MHz round on `mend128` (`make eco-128m`, run r33,
  variant `mend128t`): setup -1.525 ns on the sign-off extraction of `mend128` to
  -0.824 ns (TNS -271.9 ns) on the round's own estimate, hold +0.080 ns, 36 cells added and
  26 resized.
- The 133.3 MHz revision is a round at 7.5 ns on `mend128` (`make eco-133`, run r33,
  variant `eco133`): setup -1.838 ns to -1.137 ns (TNS -824.6 ns) on the round's estimate,
  hold +0.080 ns, 54 cells added and 77 resized.
- The sign-off command judged the 128 MHz revision in one whole run: SIGNOFF OPEN, with
  27 checks passed and two open, size (201,812 cells against 180,000) and setup (-0.881 ns
  at the slow corner in the trellis recursion, 0.014 ns worse than the -0.867 ns before the
  mends); hold +0.080 ns. It has not judged the 133.3 MHz revision.

Whole sign-off runs take `-j 4` and the machine nearly to themselves, because at `-j 14`
and `-j 8` the kernel killed them for want of memory on a 47 GB machine; each takes about
two hours.

## Targets and results

Each row names the run and commit behind its figure. Function figures come from the
sign-off command's whole run on the 128 MHz revision of run r33 (RTL at commit `d569c10`,
bench and records at `4d8a0a8`, started at commit `992829d`); layout figures from run r33
(the functional ECO of the three mends and both rounds on it, the rounds' own figures and
the project's checks) and earlier runs where a row names them.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles a burst | 800 | 494 (bench `workload`); the trellis takes 489 cycles a burst | sign-off bench, r33 | met |
| Testbench | BENCH PASS | 16 of 16 items pass (12 runs, `status_busy` and `ahb_reset_next` among them) on the RTL, and 24 of 24 on the edited synthesis and run r33's 128 MHz final netlist (gate simulation) | sign-off bench and gatesim, r33 | met |
| Coverage, lines and branches | 90% | 99.72% of lines, 99.24% of branches | sign-off coverage, r33 | met |
| Mutants, all / control | 85% / 70% | 93.3% (28 of 30) / 80% (16 of 20); the survivors of the earlier runs (1, 3, 92, 94, 100, 102) are argued in `tb/README.rst`, and mutant 100 still wants a test | sign-off mutants, r33 | met |
| STATUS.BUSY over the life of one burst (bench `status_busy`) | BUSY 1 on every read until the last soft word | pass on the mended RTL and on both netlists of run r33; fails on the frozen RTL (reads 0 from 972 to 990 cycles after the last beat) | sign-off bench and gatesim, r33 | met |
| No register takes data that no write addressed to it, `hresetn` during a write's wait states (bench `ahb_reset_next`) | both registers read back as the Interface Specification, section 6.3, allows, 1,333 cases | pass on the RTL of `d569c10` and on both netlists of run r33; fails at `1c070e5` (745 errors) and at `802d416` (1,186 errors, every one-cycle reset) | sign-off bench and gatesim, r33; `4d8a0a8` | met |
| Reset domains (own check, `make check-reset-domains`) | no `hresetn`-cleared register reaching a `core_clk` register that it does not clear | pass on the RTL of `d569c10`; fails on the frozen RTL with 54 crossings | `d569c10`, `af339aa` | met |
| Crossings (sign-off) | pass | 8 of 8 on run r33's 128 MHz database, `hresetn` into `core_clk` through a synchronizer | sign-off, r33 | met |
| Planned size, synthesized cells | 180,000 (1.5 x 120,000; the specification's figure, corrected from the 137,500 cells of run r16 at `ENGINES` = 1, against the requirements' estimate of about 31,000) | 201,812 on the edited synthesis of both revisions (the frozen synthesis with the three mends: 148 cells and one register added, 200 cells removed), buffers and ties aside; 201,760 on the frozen synthesis | sign-off size, r33 and r18 | open |
| Placed setup slack, 7.8125 ns, scan and 5% derate | -0.39 ns | -0.773 ns (TNS -220 ns) in r18; -0.362 ns (TNS -54 ns) in r17h on the logically identical `0d73ac1` | r18, r17h | met in r17h, missed in r18 |
| Core at 53% and 1.5:1 | 53% | die 2,963.04 x 1,988.28 µm, core 2,932.32 x 1,958.04 µm (5.74 mm²); 54.7% at start, 60.5% with buffers (own check) | r18 | met; area over plan |
| Floorplan and scan targets (own check) | all items | 0 failed on both revisions of run r33 and on its functional ECO's database: 14,876 scan registers (the new `u_ahb.ready_held` among them) on eight chains of 1,859 to 1,860; scan shift of both routed netlists intact | r33 | met |
| Constraints (own check), both modes, lockup exception scope included | clean | 0 failed | r17h placement | met |
| Early sign-off of the constraints (sdc, constrained, exceptions) | pass | 3 of 3 checks pass, the lockup exception included, in CI | CI, `27a0d0c` | met |
| core_clk insertion delay (own check) | 2.7 ns | 2.645 ns (128 MHz) and 2.644 ns (133.3 MHz) on run r33's databases, skew 0.900 ns; port skew 0.448 ns at the slow corner by the sign-off command on run r25's (at most 0.5) | r33, r25 | met |
| Global routing | no overflow | 0 overflow in the base flow | r18, r28 | met |
| Detailed routing | no violation | base 0 (r28, repeated by r32); the ECO's 8,045 nets 0 and the first round's 968 nets 0 (r28, r32); the functional ECO's 377 nets 0, the 128 MHz round's 147 nets 0 and the 133.3 MHz round's 316 nets 0 (r33); no pin without access | r28, r32, r33 | met |
| Routing rules, antennas (sign-off) | pass | routing 6 of 6; antenna 1 of 1 on run r33's 128 MHz database | sign-off, r33 | met at 128 MHz |
| Routed nets (own check, `make check-routed-nets`) | every net with pins to join has wires | pass on run r33's databases (260,585 nets with wires at 128 MHz, 260,603 at 133.3 MHz); seen to fail on run r22's (`net114619`) | r33, r22 | met |
| Setup slack, 7.8125 ns, slow corner | 0, and no worse than -0.867 ns, the figure before the mends (run r28) | sign-off: -0.881 ns (TNS -293.5 ns, 1,433 of 30,126 endpoints) on run r33's 128 MHz database, in the trellis recursion (`u_trellis.u_lanes.third[3][117]`), 0.014 ns worse than before the mends; the round's own estimate read -0.824 ns; the shift mode meets setup | sign-off, r33 | open |
| Setup slack, 7.5 ns, slow corner | 0, and no worse than -1.197 ns (run r26) | -1.137 ns (TNS -824.6 ns) on run r33's 133.3 MHz round estimate, not judged by the sign-off command | r33 | open |
| Hold slack, both modes | 0 | sign-off: +0.080 ns, met at every corner in both modes on run r33's 128 MHz database; +0.080 ns on the 133.3 MHz round's estimate | sign-off, r33 | met at 128 MHz |
| Slew, capacitance, fanout (sign-off electrical) | none | 19 of 19 items on run r33's 128 MHz database | sign-off, r33 | met at 128 MHz |
| Clock-pin slew, typical corner (sign-off clocks) | 150 ps | 16 of 16 items on run r33's 128 MHz database | sign-off, r33 | met at 128 MHz |
| Static drop (sign-off) | within limit | 2.05 mV (0.17%) on run r33's 128 MHz database (ir 2 of 2), supplies on the 26 TopMetal2 pin shapes of each net | sign-off, r33 | met at 128 MHz |
| Power, corners, constrained, sdc, exceptions, grid, structure, placement, macros (sign-off) | pass | power 4 of 4 (206.6 mW), corners 12 of 12, constrained 19 of 19, sdc 21 of 21, exceptions 3 of 3, grid 7 of 7, structure 7 of 7, placement 3 of 3, macros 11 of 11 on run r33's 128 MHz database | sign-off, r33 | met at 128 MHz |
| DRC, LVS and parasitics (sign-off) | pass | all three pass on run r33's 128 MHz database (DRC 3 of 3, LVS 11 of 11; the kit's extra rules and density left out by the command for a design of this size; SRAMs as black boxes) | sign-off, r33 | met at 128 MHz |
| Equivalence, RTL comparison, gate simulation (sign-off) | pass | equivalence 6 of 6 (final netlist against the edited synthesis), RTL comparison 7 of 7, gate simulation 24 of 24 on run r33's 128 MHz database | sign-off, r33 | met at 128 MHz |
| Four-state reset check (own check) | no unknown control output | XPROP PASS on the RTL of `d569c10` | `d569c10` | met |
| Sign-off run of the 128 MHz revision | SIGNOFF PASS | SIGNOFF OPEN on run r33's database in one whole run (`-j 4 --record`, 18:54 to 20:36): 27 checks passed, goals 1 of 1 (throughput) among them; size and setup open, both listed in `signoff/pending` | sign-off, r33 | open |
| Sign-off run of the 133.3 MHz revision | SIGNOFF PASS | not run on run r33's database | - | open |
| Hand-off views | as locked | none written for run r33's revisions; no release, since neither revision is signed off | - | open |

## What is closed and what is open

Closed: the specification (bit-exact arithmetic, interface, floorplan, clocking), the
review table (R1 to R25 and F1 to F8), the reference model and its generated cases, the
RTL of every unit with the reorganised loop (frozen at commit `d641da1`, with the mends of
commits `af339aa` and `d569c10`), the self-checking testbench with coverage and mutants,
constraints for both modes, and the flow from RTL to both revisions' GDS with its own
floorplan, constraint, scan, scan-shift, insertion-delay and routed-net checks. In run
r28, from an empty build folder on 14 threads, the base flow took 2 hours 5 minutes, the
base extraction 23 minutes, the ECO stages 1 hour 44 minutes with one fallback session,
and the round with its extraction 55 minutes. In run r33 the functional ECO took about 75
minutes with its synthesis and antenna crash, its extraction 24 minutes, both rounds side
by side on 7 threads each about 50 minutes, and the whole sign-off run of the 128 MHz
revision 1 hour 42 minutes. The scan lockup latch's path has its functional-mode exception
(bounded like a crossing, without hold, starting at the latch).

Open, each with its figure in `signoff/pending` or the table above: the block's size
(201,812 cells against 180,000); setup at 128 MHz (-0.881 ns by the sign-off command on run
r33's database, 0.014 ns worse than before the mends), in the trellis recursion, where the
ECO's own setup repair left a chain of one-load buffers (1.24 ns on run r25's database)
whose removal stopped the global router in both tries of run r27 (GRT-0703), and whose
own cycles miss on both sides of their registers, so that their cure is shorter logic in
the recursion, an RTL change with these reports as its reason; setup at 133.3 MHz (-1.137
ns on the round's estimate); a whole sign-off run of the 133.3 MHz revision, whose
database run r33 built; and the hand-off views and release.

Weaknesses found and not mended, from the RTL mends: one `STATUS` read takes about 18
`core_clk` cycles, so `status_busy` can miss a spell of `BUSY` 0 shorter than that (the
frozen RTL's 14-cycle gap was caught at 27 of 41 read start times in a sweep of 0 to 200 ns,
and at the bench's own timing); `make check-reset-domains` reads the RTL in functional mode
only, sees nothing that synthesis or scan insertion change, checks no timing, and takes
every output of an arithmetic cell as depending on every input; it judges only `core_clk`
registers, so it did not see the fault of the held request registers of `u_ahb` (the bench
run `ahb_reset_next` fails on the RTL before its mend). The slave now accepts a transfer and loads those
registers under `ready_held`, a copy of `ahb_hreadyout` that `hresetn` does not set, which
while `hresetn` is low is high after an `hclk` edge unless the pins showed a transfer
while it was high. A master that, against AMBA AHB-Lite, still drives a transfer at the
second `hclk` edge after the fall can therefore change them at that edge, which can come
before the core half's reset at the second or third `core_clk` edge after the fall; and
one that drives transfers at the last edges before the release can have its first
transfer after the release answered without being accepted. The
functional ECO's session of run r29 read the path into `u_regs.reg_rdata[0]` at -0.474 ns on its
placement estimate where the sign-off command read -1.816 ns, so its estimate of a rebuilt
cone is not to be trusted; in run r33 the 128 MHz round's estimate read the recursion at
-0.824 ns where the sign-off command read -0.881 ns. The functional ECO's removal of dead
logic leaves gaps in the diodes' numbers, which `flow/eco_antenna.tcl` now closes by
renaming diodes before its rounds. Earlier weaknesses: the six surviving mutants (1, 3, 92, 94, 100 and 102)
are argued from the RTL, none is proved, and mutant 100 has no test that reaches it; the
record codes follow `G`, so equal reliabilities give soft magnitudes that differ by up to
a factor of two between bursts (Design Review, section 1); the two-stage rotation and the
decoded copies cost more cells in the flat synthesis (about 8,700 and 6,000) than their
unit estimates; the 13-bit residual gives the same output as 14 bits on every case, which
also means no case reaches its limit apart from the 14-bit saturation; the frozen commit's
feedback lanes differ in the form of one block from run r17h's commit, and that block's
equivalence was not proved (an attempt with Yosys's equivalence passes did not finish in 25
minutes); run r18 placed the frozen commit itself. The hand-off view target (`make
views`, `flow/write_view.tcl`) writes each corner's Liberty view in a session of its own
from the sign-off extraction without the ports' driving cell, and each mode's SDC; no view
it wrote was read back or checked. The flow's own static drop analysis on run r18's routed database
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
first start), so runs r24 to r29 ran from a separate checkout of their commit; runs r32
and r33 ran in the main checkout, where a script that it reads is changed only by replacing the
file whole. The
setup repair of the ECO and of the round can leave chains of one-load buffers that it
never removes (run r25's worst path). Removing them after the ECO's setup repair works
inside its session (run r28, `ECO_LATE_CHAINS`). The second setup repair without buffering
then gained 41 ns of TNS but lost 0.05 ns of worst slack on the session's estimate. The
step's rule compared figures across a parasitics reload, so it is not known whether the step
helps. Commit `b66d54d` makes that comparison like for like, but it has not run; run r32
passes `ECO_LATE_CHAINS=0`, since run r28's ECO database came from the session without
the step. The
round's own reading of the SRAM outputs' load (eight over 57.6 fF, up to 67.5 fF) differs
from its Liberty check in the same session (none over 64 fF) and from run r25's sign-off
run (one at 64.95 fF), for a reason not found.

## RTL changes

The RTL was first frozen at commit `19d1947`, the RTL of run r10, and changed after that
freeze for reasons from reports and reviews: the trellis's size (run r11, Design Review
F6), its placed timing (run r16, F7) and the loop's organisation (run r17, F8). It is
frozen again at commit `d641da1`, the RTL of run r17h's placement. Later changes need a
reason from a report, a review or a failing test. Three mends followed the layout. Commit
`af339aa`: `STATUS.BUSY` also counts a burst while the trellis equalizes it (bench run
`status_busy` failed on the frozen RTL), and `hresetn` reaches the bridge's `core_clk` half
only through a two-register `core_clk` synchronizer, so that it can no longer clear the
write strobe inside the setup window of the registers (`make check-reset-domains` failed
on the frozen RTL with 54 crossings). Commits `802d416` and `d569c10`: the AHB-Lite slave
accepts a transfer and loads its held address, write flag and size under `ready_held`, a
copy of `ahb_hreadyout` that `hresetn` does not set, so that an address phase still on the
pins after `hresetn` falls cannot change a request that the `core_clk` half may still
capture (bench run `ahb_reset_next` fails on the RTL before them). The base flow still
lays out the frozen RTL, which `make` takes from git at commit `d641da1`, and the
functional ECO (`make eco-mend`, run r33) carries the mends onto its routed database.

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
of commit `f2470e9` passed it with an empty `HOME` (`.ci/run`) in 19 minutes, from 20:42 to
21:01, at a lower priority, with the machine otherwise idle; the lock check reads N/A in a
clone outside the project's own folder.

The scripts on the routed database run at these commits, outside CI: the scripted ECO
(`flow/eco.tcl`, `flow/eco_route.tcl`, `flow/eco_antenna.tcl`) and the first 128 MHz round
(`eco/round.tcl`, `eco/round_route.tcl`, `eco/start_cells.tcl`) at `93d1ed2` (run r28) and
again at `27a0d0c` (run r32, whose databases the present revisions start from); the
functional ECO (`eco/mend_patch.py`, `eco/mend_edit.tcl`, `eco/mend_netlist.tcl`,
`eco/mend.tcl`) at `471587d` up to its detailed routing, and its antenna rounds, final
report and GDS (`flow/eco_antenna.tcl`, by hand after the first try crashed) at
`f3f70e1`; both rounds on it (`make eco-128m`, `make eco-133`) at `f3f70e1` (run r33).
Scripts that no present database needs, such as the useful skew (`flow/eco_skew.tcl`),
stay in the tree with the commit of their last run in its record.

| Command | What it builds or runs |
|---|---|
| `make place`, `make route`, `make final` | the base flow through placement, routing, or fill and GDS |
| `make eco` | the scripted 128 MHz ECO on the routed base database with the sign-off extraction of it (`flow/eco.tcl`, `flow/eco_route.tcl` retried on pins without access, `flow/eco_antenna.tcl` to zero antenna violations), then the final report and GDS, as the variant `eco`; `ECO_SKEW_PASSES=3 ECO_VARIANT=eco_skew` adds the useful skew of `flow/eco_skew.tcl`, `ECO_GRT_ROUNDS` sets the repair rounds on the incremental global route (0, off since run r22), `ECO_CLOCK_SLEW` turns the clock sink buffers on above that slew (0, off), `ECO_LATE_CHAINS` (1) removes the rebuffer chains of its own setup repair and repairs again without buffering, and runs the session again without that step where it stops or loses over `ECO_LATE_CHAINS_LOSS` (0.02 ns) of worst slack |
| `make eco-128` | the 128 MHz timing ECO round (`eco/round.tcl`) on the ECO's routed database with the sign-off extraction of that database: a drive buffer beside each driver over the slew or capacitance limit on the extracted wires, electrical, setup and hold repair within 3% of the cells changed and 2% moved, then the detailed routing of what it changed retried on pins without access (`eco/round_route.tcl`), the antenna rounds of `flow/eco_antenna.tcl`, the final report and GDS, as the variant `eco128`, on which the functional ECO starts; it splits clock leaf nets whose registers see over `ECO128_CLOCK_SLEW` (0.16 ns at the slow corner) into parts of about `ROUND_CLOCK_SPAN` (250 µm), puts a drive buffer at each SRAM output loaded over 57.6 fF, and buffers output ports whose driver is no buffer; `ROUND_CHAINS=1` removes rebuffer chains first and keeps the setup repair from buffering (it stopped the global router with GRT-0703 in both tries of run r27) |
| `make eco-mend` | the functional ECO of the RTL mends made after the freeze on the 128 MHz round's database (`MEND_START`, `eco128`) with the sign-off extraction of it: the present RTL synthesized as the variant `mend`, the fan-in cones of the changed register pins (`MEND_PINS`) taken from it by `eco/mend_patch.py`, with new registers (`+NEW@PEER`, here `u_ahb.ready_held`) clocked and reset as a peer and put on its scan chain, the same edit to the frozen synthesis (`eco/mend_netlist.tcl`, written as `mend128/mend_synth.v`, the synthesized netlist of both revisions) and to the routed database (`eco/mend.tcl`: new cells beside their register, `repair_design`, a short setup repair where a changed pin misses), then the routing, antenna rounds, final report and GDS of a round, as the variant `mend128`, on which both revisions' rounds start |
| `make eco-128m` | the same round at 7.8125 ns on the functional ECO's database (`mend128`) with its sign-off extraction, 100 setup repair iterations (`ECO128M_SETUP_ITERATIONS`) and no clock split, as the variant `mend128t`, the 128 MHz revision (`REV128_VARIANT`) |
| `make eco-133` | the same round at 7.5 ns on the functional ECO's database (`ECO133_START`, `mend128`), with the clock tree held and no clock split, as the variant `eco133`, the 133.3 MHz revision |
| `make check-reset-domains` | fails on each register cleared by `hresetn` (directly or through registers it clears) whose output reaches through logic alone a `core_clk` register it does not clear, outside two named synchronizer first stages (`scripts/check_reset_domains.py`, Yosys `read_slang`, `test_mode` at 0, `RTL_ROOT` for another tree); part of `make ci` |
| `make views` | GDS, netlist, LEF, SPEF per corner from the sign-off extraction, SDC per mode and a Liberty view per corner (one session each, `flow/write_view.tcl`) of each revision, in `build/views/mend128t` and `build/views/eco133` |
| `make signoff` | both revisions from a clean checkout: the project's own checks, then `signoff run` on `signoff/wetherby_eq.toml` (128 MHz) and `signoff/wetherby_eq-eco.toml` (133.3 MHz), each whole run with `SIGNOFF_CORES` (4) cores and alone on the machine, since one takes over 21 GB |
| `make trellis-size`, `make repair-trial`, `make routed-picture` | the trellis's cells by submodule, a setup repair trial on the placement, the small routed picture (`runs/r22_routed.png` was made by it from the ECO database's routing image: `make routed-picture REPORTS=$PWD/build/flow/reports/ihp-sg13g2/wetherby_eq/eco PICTURE_PNG=runs/r22_routed.png`) |
| `make check-routed-nets` | fails on each net with pins to join and no wire in a routed database (`CHECK_ODB`, the ECO database by default) |
| `make routed-timing` | setup, hold and electrical violators of a routed database (`ROUTED_ODB`, `ROUTED_SDC`) on the flow's own extraction, before fill, GDS and sign-off |
| `make density-map`, `make check-insertion`, `make clock-path` | placement density by 100 µm bin with each unit's centre, the core_clk insertion delay of a tree, and the clock path to named sinks buffer by buffer (`CHECK_ODB`, `CLOCK_PATH_SINKS`) |
