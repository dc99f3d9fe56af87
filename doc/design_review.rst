.. ============================================================================
.. design_review.rst  Wetherby-EQ plan review findings
.. ============================================================================

==========================
Wetherby-EQ Design Review
==========================

1. Findings
===========

The plan of Wetherby-EQ was reviewed before any design work, from the
requirements and the plan alone, and each finding below was shown on a
concrete case. Findings F1 to F3 arose while the bit-exact specification was
written, and each of them changed the plan. The findings are listed in the
following table with their fixes and the runs that cover them.

===  ========================================  ========  ==========================================  ======================
ID   Failing case                              Severity  Fix                                         Covered by
===  ========================================  ========  ==========================================  ======================
R1   After three bursts the front end stops,   high      Each slot keeps its own state, and each     bench run ``idle``
     and with the slots rotating as a group              stage takes the oldest slot in the state
     the third burst waits in detection for a            it needs (Block Specification, section
     fourth burst that never comes.                      9.1).

R2   The master starts a write in the first    high      ``hresetn`` is released synchronously to    bench run
     cycle after ``hresetn`` rises while a               ``hclk`` by the system and resets the       ``ahb_reset``
     reset synchronizer still holds the                  ``hclk`` half directly (Block
     slave, and the write ends OKAY with                 Specification, section 11.3).
     nothing written.

R3   ``core_rst_n`` pulses for three cycles    high      Each bridge half leaves reset in a wait     bench runs
     while the ``hclk`` half holds a write               state until the other half's handshake      ``core_reset`` and
     with its request high, and the core half            signal reads low, ``core_rst_n`` sets an    ``ahb_reset``
     executes the write again or completes               ERROR flag in the ``hclk`` domain, and the
     the next read with a stale acknowledge.             held address and data take no reset
                                                         (Interface Specification, section 6.3).

R4   Software rewrites a training-table entry  medium    Detection copies the burst's training       bench run ``tables``
     between two detection rounds of a burst,            sequences, maps and thresholds when it
     and the energy compare chooses between              starts (Interface Specification, section
     mismatched references without a flag.               5).

R5   With one hypothesis per engine, three     medium    Detection runs eight jobs in ``ceil(8 /     cell count of run
     engines need the same two rounds as two,            ENGINES)`` rounds, and one engine is        r01, burst
     so the sizing rule could add an idle                accepted only with rounds of at most 95     interval of bench run
     engine, and one engine misses the                   cycles (Block Specification, sections 5.1   ``workload``
     800-cycle interval.                                 and 9.4).

R6   The first floorplan put about 19,000      high      The macros stand in a west and an east      placed density and
     cells west of the survivor SRAMs at 65%             column, the engines and the trellis fill    routability estimate of
     local density and left the east column              the free middle, and each region is sized   run r03 (placement);
     at about 13%.                                       from its cell area (Block Specification,
                                                         section 12.2).

R7   6,000 scan flops at 63.5 µm² take         medium    The area is estimated as flops at 63.5 µm²  synthesized area of
     381,000 µm² of a 500,000 µm² estimate,              and other cells at 10 µm², and the flow     runs r02 and r03
     which leaves less than the smallest                 recomputes the core from the synthesized
     inverter for each other cell.                       area (Block Specification, section 12.1).

R8   Two SRAMs on the north edge pushed        medium    The centre of the north edge is free of     insertion delay of the
     ``core_clk`` off-centre, and with the               macros, ``core_clk`` enters there, and the  routed tree: 4.154 ns in
     farthest sink about 2,000 µm away and               trunk runs on the upper layers with         run r10, 2.636 ns after
     repeaters 100 µm apart the insertion                repeaters at least 150 µm apart (Block      the ECO of run r13
     delay exceeds 2.7 ns.                               Specification, section 14).                 (own check passes)

R9   A Metal5 pitch set by the current of the  low       Over each SRAM the Metal5 straps follow     grid and macros checks
     cell rails misses the ``VDD!`` band of              the macro's own supply shapes, at most 30   of runs r10 and r13, pass
     an SRAM near its pin edge, and the macro            µm apart (Block Specification, section
     supply check fails.                                 13.1).

R10  A 32QAM symbol needs five soft values,    high      The trellis writes two survivor words per   bench runs ``cases``
     but one survivor word per symbol holds              step with the compare margin and the        (case ``qam``) and
     only 3 bits of reliability for each                 slicer margin of each state, and the soft   ``workload``
     state and nothing for the bits inside a             word of each modulation is defined (Block
     subset.                                             Specification, sections 6.7 and 7).

R11  After derotation the two GMSK points      high      A GMSK state is its last two symbols, with  bench run ``cases``
     fall into one subset, so only one state             two branches per state (Block               (case ``gmsk2path``)
     is reachable and the equalizer degrades             Specification, section 6.5).
     to decision feedback.

F1   A backward recursion from the training    high      The left half runs forward from the start   bench runs ``cases``
     sequence with a causal channel model                of the burst, where the guard period ahead  (``gmsk2path``,
     would weight each symbol only by the                of the burst leaves the channel memory      ``decay``) and
     last channel tap. On h = (1, 0.5, 0.25,             empty (Block Specification, section 6.6).   ``workload``; model
     0.1, 0.05) that tap is 26 dB below the                                                          self-test, zero hard
     first.                                                                                          errors on ``decay``

F2   Derotating every training sample needs a  low       Rotating the 26 reference symbols is        detection results of
     sample multiplier in each engine.                   equivalent for the residual energy, so the  bench run ``workload``
                                                         engines rotate the reference (Block
                                                         Specification, section 4).

F3   A metric forced to its maximum can still  high      GMSK branches that do not exist are         bench run ``cases``
     win under modulo comparison, so a GMSK              excluded from the compare and from the      (``gmsk2path``,
     branch that does not exist could be                 margin instead of being forced to the       ``gmskspread``);
     selected.                                           maximum (Block Specification, section       survivor record check
                                                         6.5).                                       of ``make
                                                                                                     trellis-probe``
F4   One five-lane engine is 22,555 cells,     high      ``ENGINES`` is 1, which meets the interval  run r01; open for the
     not 3,800, and the trellis about                    at 492 cycles a burst; the trellis is       trellis (runs r02,
     108,000, not 10,000, so the block is                being reduced, and the planned size is      r03)
     about six times its planned size and                corrected (Block Specification, sections
     its core three times the plan's area.               8 and 9.4).

F5   The trellis loop as first written has a   high      Partly fixed. The 8PSK product is formed    runs r03, r05, r08
     path of about 13 ns in its second                   one step early, the wide additions use      and r09; open
     cycle, and the placed block misses                  prefix and carry-save forms, and the loop
     7.8125 ns by 5.4 ns.                                runs on partial sums one symbol behind the
                                                         front end, which leaves -0.48 ns in a unit
                                                         estimate. Placed, the loop's phase and
                                                         select fanout still misses by 4.4 ns
                                                         (Block Specification, section 6.6).

R12  The decoder holds ``soft_ready`` low      high      The detector holds its result until the     bench runs ``stalls``
     until every buffer is full; the                     trellis takes it, and starts no detection   (seeds 1 and 2)
     detector finishes burst A, takes burst              meanwhile; the trellis copies the taps,
     B and overwrites A's taps, so A is                  modulation and flags when it accepts a
     equalized with B's channel.                         burst (Block Specification, section 9).

R13  ``core_rst_n`` falls just before an       high      The flag passes a second synchronizer, and  bench run
     ``hclk`` edge; the flag, set from one               after a core reset the core half executes   ``core_reset``
     register that sampled an asynchronous               nothing until the flag has been set and     (one-cycle resets at
     level, reaches the response logic                   cleared, so that no request answered ERROR  76 phases)
     within the setup window.                            is executed (Interface Specification,
                                                         section 6.3).

R14  Survivor records do not show which label  medium    Records name the runner-up predecessor,     model self-test
     bits the compare margin applies to, so              and the traceback applies the compare       (``midway`` cases);
     two 8PSK samples midway between                     margin of the step that decided the         bench run ``cases``
     different neighbours give the same soft             subset only to the bits in which the
     values.                                             runner-up's symbol differs (Block
                                                         Specification, sections 6.7 and 7).

F6   The trellis as built is 172,080 cells     high      The trellis arithmetic is narrowed and      run r15; model
     (run r11) and the block 204,480 against             normalized per burst: a shift from the      self-test (``weak``);
     a limit of 93,000, because its sums are             tap-0 gain puts ``G`` in [128, 255], and    bench run ``cases``
     22 to 24 bits wide at every burst level.            the loop's sums saturate at 12 to 16 bits   (case ``saturate``)
     The same fixed shifts lose every QAM                (Block Specification, sections 6.1 to
     burst below about a sixth of full scale.            6.5).

F7   The placed loop misses 7.8125 ns by       high      Each state and lane holds its own copies    run r16; bench run
     3.5 ns (run r15). Registers that are                of those registers, the multiples are       ``cases``
     constant for a burst (``ZN``, ``G``,                selected a cycle ahead, ``Z`` is shifted
     the select of the tap multiples) or                 and clamped in the second cycle, and the
     decoded once a step (the phase flags)               placement repairs setup (Block
     each drive hundreds of selects across               Specification, section 6.6). The loop
     the loop, and their buffer chains take              still misses after the change.
     1.5 to 2.3 ns of a cycle.

R15  With tap 0 about 14 dB below a later      medium    ``W`` and ``w`` are 16 bits and ``Q`` 14    bench run ``cases``
     tap, a 32QAM burst at 34 dB saturates               bits, which equals unsaturated arithmetic   (case ``saturate``)
     ``W`` (14 bits) on 16 samples and loses             on every swept channel (Block
     95 of 116 symbols, against none with                Specification, sections 6.1 and 6.5).
     wider sums.

R16  ``Z`` has no stated width and reaches     medium    ``Z`` is clamped at 2^18 - 1 (Block         bench run ``cases``
     2^24 at a shift of 0 (case ``tapsat``).             Specification, section 6.5). Since F8 the   (cases ``tapsat`` and
     An 18-bit ``Z`` that wraps changes 108              clamp is part of the branch metric's        ``saturate``)
     of that burst's 116 words.                          definition, which no longer clamps.

R17  The schedule text put the products of     medium    The text follows the loop as built (Block   unit timing of run r15
     the chosen point into cycle 1, one                  Specification, section 6.6).
     15-bit addition more than the plan's
     cycle 1.

R18  ``n`` names both the normalization        low       The shift is named ``NS``.                  -
     shift and a symbol index.

R19  The residual energy squares a             low       Since F8 the squares are formed a step      bench run ``cases``
     survivor's sample in the loop, although             ahead, outside the loop, and take no tap
     the plan allows no general multiplier               product (Block Specification,
     there.                                              section 6.5).

F8   The placed loop still misses 7.8125 ns    high      The residual energy of a new state is       run r17; bench run
     by 2.1 ns after the changes of F7 (run              expanded about its predecessor's own        ``cases``; model
     r16), with the worst paths of all three             residual: the squares and the cross term    error counts
     cycles and of the front's multiplier                run a step ahead, the branch metric is
     within 0.5 ns of each other, so no                  not summed on its own, the slicer's
     fanout change is left.                              threshold distances move into the first
                                                         cycle, the metric is 23 bits, and the
                                                         front's multiplies are pipelined (Block
                                                         Specification, sections 6.1 to 6.6).

R20  A 32QAM burst on a strong second tap      medium    ``r`` is 13 bits, which holds the case,     model error counts
     (u[1] = 0.63 u[0]) with ``y' - F[2]`` =             ``E`` is 21 bits, and only ``Z`` is         (run r17); bench run
     (2675, 815) clips the 12-bit ``r``, and             clamped to 18 bits (Block Specification,    ``cases`` (case
     the wrong predecessor's branch metric               section 6.5). The 14 bits first chosen      ``tapsat``)
     becomes -10,154 instead of +1,429,                  gave the same output on every case and
     ahead of the right one by 38 G.                     cost about 2,500 cells more.

R21  With ``x`` = (39967, -32768) the 8PSK     medium    The claim of equal decisions is kept for    bench run ``cases``
     diagonal decided from ``x`` and from                the axis thresholds only, and the           (cases ``tapsat``
     ``w`` differ, as does a 32QAM corner                diagonal ``R`` from ``x`` is defined once   and ``saturate``)
     move at a tie; the text also left open              for the decision, margin and branch
     which ``R`` the branch metric takes.                metric (Block Specification, section
                                                         6.5).

R22  The best-state bit of a record needs      medium    Records are completed in the next round's   bench run ``cases``
     the metrics formed in the next round,               second cycle; the right half starts by
     and at the hand-over the right half's               zeroing the metric differences and ``M``
     zero metrics would overwrite the left               in ``M + Z``, so the left half's last
     half's last metrics before the best                 metrics stay for its best state; two
     state is found.                                     rounds follow step 121 (Block
                                                         Specification, section 6.6).

R23  The compare bound counted the metric      low       The bound is derived from the candidates:   -
     spread, not the candidates'; with the               2,638,778 for 8PSK and QAM, 1,180,404 for
     stated range the candidates could spread            GMSK, both below 2^22 (Block
     by 4,741,080, over 2^22.                            Specification, section 6.5).

R24  The cycle in which ``F[4]`` is written    low       ``F[4]`` is the point into the state, and   bench run ``cases``
     was not stated; writing it in cycle 1               cycle 1 takes the predecessor's point
     makes cycle 2 read the new state's                  before it is replaced (Block
     value.                                              Specification, sections 6.4 and 6.6).

R25  The left half's first step needs terms    low       Round 0 forms them against symbol 0, and    bench run ``cases``
     formed a step ahead, with no step before            a burst takes 124 rounds (Block
     it to form them.                                    Specification, section 6.6).
===  ========================================  ========  ==========================================  ======================

Findings R12 to R14 come from a second review of the plan, which also raised
the cases of F1 and F3 again. Findings R15 to R19 come from a review of the
narrowed trellis arithmetic of F6, from the requirements, the plan and the
changed specification. Findings R20 to R25 come from a review of the
reorganised loop of F8, from the requirements and the changed sections of
the specification alone; the same review found no fault in the expansion's
algebra, the widths of ``o``, ``x``, ``c``, ``H`` and ``R``, the axis
decisions from ``x`` and the availability of every value of the schedule. Two weaknesses remain with R14. A subset bit on
which the runner-up agrees takes the largest magnitude, although a third
path may differ in it. The record codes follow ``G``, which lies anywhere in
[128, 255], so equal reliabilities give soft magnitudes that differ by up to
a factor of two between bursts, and clean 8PSK subset bits take magnitudes of
only 2 to 8. R13 makes the core half's return
from a reset wait for the ``hclk`` domain, so both clocks must run.

The bench runs are those of the top-level testbench. The flow runs are
recorded in the project's run table.

2. Corrections without a finding
================================

Two figures of the plan were corrected without a finding. The SRAM read-path
slack was restated as about 1.3 ns at 7.5 ns after a scan flop's setup (Block
Specification, section 10). The state metrics use modulo arithmetic, which
takes normalization out of the three-cycle loop (Block Specification,
section 6.5).

