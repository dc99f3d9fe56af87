.. ============================================================================
.. specification.rst  Wetherby-EQ block specification
.. ============================================================================

==========================================
Wetherby-EQ Block Specification
==========================================

1. Design
=========

Wetherby-EQ is the blind modulation detector and EGPRS2 equalizer of a
GSM/EDGE base-station receiver. One instance serves all carriers and both
receive antennas. Bursts of 156 symbol-spaced samples arrive from the front
end, are stored whole, classified as GMSK, 8PSK, 16QAM or 32QAM, equalized by
a four-state reduced-state trellis and leave as 32-bit soft words, one per
data symbol, in symbol order.

The block is implemented flat as one level, ``wetherby_eq``, in IHP SG13G2.
The core clock ``core_clk`` runs at 128 MHz (7.8125 ns) at netlist freeze and
at 133.3 MHz (7.5 ns) after the timing ECO, with the RTL unchanged, so the RTL
is pipelined for 7.5 ns. The fabric clock ``hclk`` runs at 50 MHz,
asynchronous to ``core_clk``.

Ports, registers and what is seen at them are specified in the interface
document (Wetherby-EQ Interface Specification). This document specifies the
function bit-exactly, the units and their boundaries, and the physical plan.

2. Number formats
=================

All arithmetic is two's complement integer arithmetic. The following
operators are used throughout.

================  ===========================================================
Operator          Meaning
================  ===========================================================
``x >>> n``       arithmetic shift right (floor division by 2^n)
``x >> n``        shift right of a value that is never negative
``sat(x, n)``     clamp to the n-bit signed range [-2^(n-1), 2^(n-1)-1]
``clamp(x,a,b)``  clamp to [a, b]
``x mod 2^n``     the n low bits, read unsigned
complex ``x``     a pair (xI, xQ) of integers
``conj(x)``       (xI, -xQ)
``x * y``         complex product (xI*yI - xQ*yQ, xI*yQ + xQ*yI)
================  ===========================================================

A complex shift or saturation applies to both parts.

2.1 Rotation table
------------------

Rotations are by multiples of pi/8. For an angle index ``n`` (0 to 15)
``C[n] = round(1024 * cos(n*pi/8))`` and ``S[n] = round(1024 * sin(n*pi/8))``,
rounded half away from zero. The values are listed below.

====  =====  =====  ====  =====  =====
n     C      S      n     C      S
====  =====  =====  ====  =====  =====
0      1024      0  8     -1024      0
1       946    392  9      -946   -392
2       724    724  10     -724   -724
3       392    946  11     -392   -946
4         0   1024  12        0  -1024
5      -392    946  13      392   -946
6      -724    724  14      724   -724
7      -946    392  15      946   -392
====  =====  =====  ====  =====  =====

``rot(x, n) = ((xI*C[n] - xQ*S[n] + 512) >>> 10, (xI*S[n] + xQ*C[n] + 512) >>> 10)``

2.2 Constant products
---------------------

``mulc(x, K) = (x*K + 128) >>> 8`` for an integer constant K, applied to each
part of a complex value. The constants are ``K_8PSK = 181`` (cos pi/4),
``K_16QAM = 81`` (1/sqrt(10)) and ``K_32QAM = 57`` (1/sqrt(20)).

3. Burst format
===============

A burst has 156 symbols, indexed k = 0 to 155, one sample beat each.

===========  =========  ==============================
Symbols      Count      Use
===========  =========  ==============================
0 to 2       3          tail
3 to 60      58         data, left half
61 to 86     26         training
87 to 144    58         data, right half
145 to 147   3          tail
148 to 155   8          guard
===========  =========  ==============================

Each beat carries a 48-bit sample word. Bits [11:0] are antenna 0 I, [23:12]
antenna 0 Q, [35:24] antenna 1 I and [47:36] antenna 1 Q, each a 12-bit signed
value. ``y_a[k]`` is the complex sample of antenna ``a`` at symbol ``k``.

The burst header (timeslot 3 bits, training code ``tsc`` 3 bits, carrier
7 bits) is taken with the first beat, which is marked by ``smp_sob``.

4. Hypotheses and training references
=====================================

The four hypotheses are numbered by their modulation code ``m``.

===  ==========  ===================  =================  ================
m    Modulation  Rotation per symbol  Angle index ``P``  Bits per symbol
===  ==========  ===================  =================  ================
0    GMSK        pi/2                 4                  1
1    8PSK        3pi/8                3                  3
2    16QAM       pi/4                 2                  4
3    32QAM       -pi/4                14                 5
===  ==========  ===================  =================  ================

For each training code and hypothesis the registers hold a training sequence
``b[m][i]`` of 26 bits (bit ``i`` for training symbol i, symbol index
``61 + i``) and, for each hypothesis, a symbol map of two points ``p[m][0]``
and ``p[m][1]`` (8-bit signed I and Q each). A map point of magnitude 64
stands for unit amplitude, and the scaling of sections 5 and 6 assumes map
points of magnitude 64. Points of another magnitude scale the channel
estimate by the same factor and are not a supported setting.

The rotated training reference of hypothesis ``m`` is, for i = 0 to 25,

``r_m[i] = rot(p[m][b[m][i]], (P_m * i) mod 16)``

5. Detection
============

5.1 Jobs and rounds
-------------------

Detection runs eight jobs per burst, one for each hypothesis ``m`` and
antenna ``a``. Job ``j`` (0 to 7) is hypothesis ``m = j >> 1`` on antenna
``a = j & 1``. A round gives one job to each of the ``ENGINES`` hypothesis
engines, in job order, so detection takes ``ceil(8 / ENGINES)`` rounds. Each
round reads the training window (symbols 61 to 86) once from the burst SRAM
and broadcasts it to all engines. A round takes at most 150 cycles.

5.2 Job arithmetic
------------------

For hypothesis ``m`` on antenna ``a``:

Channel estimate, for taps ``l = 0`` to 4::

    c[l] = sum over k = 65..80 of  y_a[k] * conj(r_m[k - 61 - l])
    h[l] = sat(c[l] >>> 10, 13)

Prediction and residual, for ``k = 65`` to 86::

    yp[k] = (sum over l = 0..4 of  h[l] * r_m[k - 61 - l]) >>> 6
    e[k]  = sat(y_a[k] - yp[k], 14)

Residual energy (unsigned, at most 32 bits)::

    E[m][a] = sum over k = 65..86 of  eI[k]^2 + eQ[k]^2

5.3 Decision
------------

``E[m] = E[m][0] + E[m][1]`` (33 bits). The detected modulation ``mw`` is the
``m`` with the lowest ``E[m]``; ties select the lower ``m``. ``E2`` is the
lowest ``E[m]`` among the other three hypotheses.

The burst is flagged low quality when ``E[mw] > LOWQ_THRESH`` or
``E2 - E[mw] < MARGIN_THRESH`` (registers, zero-extended, compared unsigned).

The detector passes ``mw``, the flag and both antennas' taps ``h[l]`` of
hypothesis ``mw`` to the trellis.

6. Trellis equalizer
====================

6.1 Setup
---------

With ``P = P_mw``, for each antenna ``a`` and tap ``l``:

Derotated tap::

    g_a[l] = rot(h_a[l], (-P * l) mod 16)

Scaled tap, with ``d`` the constellation scale of section 6.3::

    u_a[l] = g_a[l]                       for m = 0, 1
    u_a[l] = mulc(g_a[l], K_16QAM)        for m = 2
    u_a[l] = mulc(g_a[l], K_32QAM)        for m = 3

Gain and normalization shift, over both antennas::

    Graw = sum over a of  u_aI[0]^2 + u_aQ[0]^2
    NS   = max(0, bitlength(Graw) - 8)
    G    = Graw >> NS

``bitlength(x)`` is the number of bits of the unsigned value x (0 for x = 0),
so ``G`` lies in [128, 255] whenever ``NS > 0``. The shift ``NS`` scales every
quantity of the combined domain and the residual energies, so that the loop
works at the same widths for weak and strong bursts. It is constant for a
burst.

Combined terms, over both antennas::

    Q[j] = sat((sum over a of  conj(u_a[0]) * u_a[j]) >>> NS, 14)      j = 1..4

For 8PSK also ``v_a[j] = mulc(u_a[j], K_8PSK)`` and
``Qv[j] = mulc(Q[j], K_8PSK)``.

Terms of the second tap, which the residual energy of section 6.5 is
expanded with::

    H    = min((sum over a of  u_aI[1]^2 + u_aQ[1]^2) >> NS, 2^13 - 1)
    R[j] = sat((sum over a of  conj(u_a[1]) * u_a[j]) >>> NS, 14)      j = 2..4

For 8PSK also ``Rv[j] = mulc(R[j], K_8PSK)``.

Residual shift::

    ZS = max(0, (NS - 7) >> 1)
    ZN = NS - 2 * ZS

6.2 Sample derotation and combining
-----------------------------------

For each symbol ``k`` processed::

    y'_a[k] = rot(y_a[k], (-P * (k - 61)) mod 16)
    W[k]    = sat((sum over a of  conj(u_a[0]) * y'_a[k]) >>> NS, 16)
    V[k]    = sat((sum over a of  conj(u_a[1]) * y'_a[k]) >>> NS, 16)

6.3 Constellations and set partitioning
---------------------------------------

A data symbol has an index ``n`` (0 to 2^bits - 1) whose two low bits are its
subset ``t = n mod 4`` and whose high bits are its point ``pt = n >> 2``
within the subset. Each point has integer coordinates ``A = (AI, AQ)``; the
transmitted symbol is ``d * A``.

GMSK (``d = 1``): ``n`` is one bit, ``A = (+1, 0)`` for n = 0 and
``(-1, 0)`` for n = 1. GMSK does not use subsets; see 6.5.

8PSK (``d = 1``): ``A_n = exp(j*n*pi/4)``, so ``n`` and ``n + 4`` are
opposite. Diagonal points (n odd) have coordinates ``(+-c, +-c)``, where a
product with ``c`` is taken as ``mulc(., K_8PSK)``. ``pt = 0`` for n = t and
1 for n = t + 4.

16QAM (``d = 1/sqrt(10)``): coordinates in {-3, -1, 1, 3}. With
``ix = (AI + 3) / 2`` and ``iq = (AQ + 3) / 2``, the subset is
``t = (ix mod 2) + 2*(iq mod 2)``. Within the subset each axis has two values
four apart, ascending order index ``jx`` and ``jy`` (0 or 1), and
``pt = jx + 2*jy``.

32QAM (``d = 1/sqrt(20)``): the cross, coordinates in {-5 .. 5} odd without
the four corners (+-5, +-5). With ``ix = (AI + 5) / 2`` and
``iq = (AQ + 5) / 2``, ``t = (ix mod 2) + 2*(iq mod 2)``. Each axis of a
subset has three values, ascending index ``jx``, ``jy`` (0 to 2), and one
combination is the excluded corner ``qc``. With ``q = jx + 3*jy``,
``pt = q`` when ``q < qc`` and ``q - 1`` otherwise.

=====  ==============  ==============  =======================
t      I values        Q values        excluded corner, ``qc``
=====  ==============  ==============  =======================
0      -5, -1, 3       -5, -1, 3       (-5, -5), 0
1      -3, 1, 5        -5, -1, 3       (5, -5), 2
2      -5, -1, 3       -3, 1, 5        (-5, 5), 6
3      -3, 1, 5        -3, 1, 5        (5, 5), 8
=====  ==============  ==============  =======================

``|A|^2`` is the integer ``AI^2 + AQ^2`` for 16QAM and 32QAM, and 1 for GMSK
and 8PSK.

6.4 Survivor state
------------------

Each of the four states ``s`` keeps a 23-bit metric ``M_s``, its
predecessor ``q`` and the point ``A`` of the branch from ``q``, and its
decision-feedback terms for the next symbols: ``F_s,a[2..4]`` per antenna,
``Fw_s[2..4]`` in the combined domain of ``u[0]`` and ``Fc_s[2..4]`` in that
of ``u[1]``. ``F[j]`` applies to the j-th symbol from the one being
processed. The first terms ``F[1]``, ``Fw[1]`` and ``Fc[1]`` are not kept,
because the step forms its residuals from the predecessor's second terms
and the point. The third feedback terms are 15-bit signed values and
saturate, as given in 6.5. ``Z`` is 18 bits unsigned. ``F[4]`` is not held as a value,
because it is ``u[4]`` times the point into the state, and so are ``Fw[4]``
and ``Fc[4]``.

A product ``x * A`` of a term with a point is formed by selection and
addition only: for integer coordinates the exact complex product; for an
8PSK diagonal point ``(sI*c, sQ*c)`` (signs ``sI``, ``sQ``) it is
``(xcI*sI - xcQ*sQ, xcI*sQ + xcQ*sI)`` with ``xc = mulc(x, K_8PSK)``, which
is ``v``, ``Qv`` or ``Rv`` from setup.

6.5 Symbol step
---------------

Terms of a predecessor. Each state ``q`` forms, against the next symbol
``k`` and from its own second terms::

    r_q,a = sat(sat(y'_a[k] - F_q,a[2], 14) >>> ZS, 13)
    E_q   = min((sum over a of  r_q,aI^2 + r_q,aQ^2) >> ZN, 2^21 - 1)
    c_q   = sat(V[k] - Fc_q[2], 16)
    o_q   = W[k] - Fw_q[2]

Residuals of a new state. State ``s`` with predecessor ``q`` and point
``A`` of the branch ``q -> s`` takes::

    Z_s = clamp(E_q + |A|^2 * H - 2*Re(conj(A) * c_q), 0, 2^18 - 1)
    x_s = o_q - Q[1] * A
    w_s = sat(x_s, 16)

For an 8PSK diagonal point ``Re(conj(A) * c_q)`` is
``sI*mulc(c_qI, K_8PSK) + sQ*mulc(c_qQ, K_8PSK)``. Without saturation ``Z_s``
equals ``sum over a of |y'_a[k] - F_s,a[1]|^2 >> NS``, the residual energy
against the state's own first terms, because
``|r - u[1]*A|^2 = |r|^2 - 2*Re(conj(A) * conj(u[1]) * r) + |A|^2 * |u[1]|^2``
summed over both antennas. ``r`` is 13 bits, twice the range of the
residual against a state's own terms, because ``y' - F[2]`` still holds
``u[1]*A`` and can exceed that range at full scale, and only ``Z`` is
clamped to 18 bits. ``o`` and ``x_s`` are kept unsaturated at 18 and 19 bits. In the first step of a half
every state is its own predecessor with no point, so ``Z_s = min(E_s,
2^18 - 1)`` and ``x_s = o_s``, and ``E``, ``c`` and ``o`` are formed from
``F[1]``, ``Fc[1]`` and ``Fw[1]`` of the half's start in place of the second
terms.

Slicing. For 8PSK, 16QAM and 32QAM each branch from state ``s`` to state
``t`` takes the point ``A_s,t`` of subset ``t`` that minimizes
``G*|A|^2 - 2*Re(conj(A) * w_s)``. The axis decisions, the margins and the
32QAM corner move are taken from ``x_s``, and the branch metric's products
from ``w_s``, except the 8PSK diagonal term, which takes ``R`` below. The
axis decisions are those that ``w_s`` would give, because every threshold
lies inside the 16-bit range; the corner move and the diagonal ``R`` can
differ from those of ``w_s`` when a part of ``x_s`` saturates.

- 8PSK: ``R = Re(conj(A_t) * w_s)`` with ``A_t`` the point n = t. ``pt = 0``
  when ``R >= 0``, else 1. Slicer margin ``mg = |R|``. For a diagonal point
  ``(sI*c, sQ*c)`` it is ``R = mulc(sI*x_sI + sQ*x_sQ, K_8PSK)``, the real
  scaling of the sum, for the decision, the margin and the branch metric
  alike. For a point on an axis ``R`` is ``w_sI`` or ``w_sQ``.
- 16QAM: per axis, with the subset's two values ``lo < hi`` and midpoint
  ``mid = (lo + hi) / 2``, take ``hi`` when ``x_axis >= G*mid``, else ``lo``.
  Axis margin ``|x_axis - G*mid|``; ``mg`` is the smaller axis margin.
- 32QAM: per axis, three values ``v0 < v1 < v2`` with midpoints ``m01`` and
  ``m12``: take ``v2`` when ``x_axis >= G*m12``, else ``v1`` when
  ``x_axis >= G*m01``, else ``v0``. Axis margin is the distance of ``x_axis``
  to the nearest of ``G*m01`` and ``G*m12``. When the result is the excluded
  corner, the axis with the smaller margin (I on a tie) moves one value
  inward, to the middle value of that axis, and ``mg = 0``; otherwise ``mg``
  is the smaller axis margin. Margins are measured before the move.

Branch metric, signed and not clamped::

    BM_s,t = Z_s + G*|A_s,t|^2 - 2*Re(conj(A_s,t) * w_s)

It lies between -524,288 and 795,101 (``Z`` at 2^18 - 1, 32QAM point
(5, 3) and ``w`` at full scale), and between -65,536 and 327,934 for GMSK.

GMSK: the state is the last two bits, ``t = 2*b[k-1] + b[k]``. The branch
``s -> t`` exists only when bit 1 of ``t`` equals bit 0 of ``s``; its point
is ``A = +1`` for ``b[k] = 0`` and ``-1`` for 1, and ``mg = 0``. Branches that
do not exist are never selected.

Add, compare and select, for each new state ``t``::

    cand_s = (M_s + BM_s,t) mod 2^23

Candidate ``x`` is less than ``y`` when ``(x - y) mod 2^23`` is 2^22 or more.
For 8PSK, 16QAM and 32QAM every state is reached from every state in one
step, so the metrics of one step spread by at most one branch metric range
and the candidates by at most two, 2,638,778. A GMSK state is reached from
every state within two steps, so its candidates spread by at most three
GMSK ranges, 1,180,404. Both are less than 2^22. The winner ``s*`` is found by scanning the existing branches from the
lowest ``s`` and replacing the current winner only by a candidate that is
strictly less, so ties go to the lower ``s``. The new metric is
``cand_s*``. The compare margin ``cm`` is the least
``(cand_s - cand_s*) mod 2^23`` over the other existing branches.

Update, with ``A = A_s*,t``, for the new state ``t``::

    F_t,a[2] = F_s*,a[3] + u_a[2] * A
    F_t,a[3] = sat(F_s*,a[4] + u_a[3] * A, 15)
    F_t,a[4] = u_a[4] * A
    Fw_t[2]  = Fw_s*[3] + Q[2] * A
    Fw_t[3]  = sat(Fw_s*[4] + Q[3] * A, 15)
    Fw_t[4]  = Q[4] * A
    Fc_t[2]  = Fc_s*[3] + R[2] * A
    Fc_t[3]  = sat(Fc_s*[4] + R[3] * A, 15)
    Fc_t[4]  = R[4] * A

Only the third terms saturate. The second terms (18 bits) are read only
in ``r``, ``c`` and ``o``, whose sums saturate or are kept wide, and the
fourth terms only inside the next step's third terms.

The best state of the step is found the same way over the new metrics,
scanning from state 0.

6.6 Halves and schedule
-----------------------

The left half is steps 0 to 60, symbols k = 0 to 60. It starts with every
``M_s = 0`` and every ``F``, ``Fw`` and ``Fc`` zero, because the guard period
ahead of the burst carries no energy.

The right half is steps 61 to 121, symbols k = 87 to 147. It starts with every
``M_s = 0``, and every state holds the feedback of the last four training
symbols ``s_i = p[mw][b[mw][i]]`` (i = 22 to 25, unrotated)::

    F_a[j]  = sat((sum over l = j..4 of  g_a[l] * s_(26 + j - 1 - l)) >>> 6, 15)    j = 1..4
    Fw[j]   = sat((sum over a of  conj(u_a[0]) * F_a[j]) >>> NS, 15)
    Fc[j]   = sat((sum over a of  conj(u_a[1]) * F_a[j]) >>> NS, 15)

Both halves run forward, one symbol every three cycles. The terms of a
predecessor are formed a step ahead, against the next symbol, so the loop
holds no square and no subtraction from a sample. Each state keeps its
predecessor and the point into it in registers of its own. The loop runs
in rounds of three cycles, one for each symbol handed on by the sample
front. Round 0 forms the left half's first terms against symbol 0, and
round ``i + 1`` runs step ``i`` and forms the terms of step ``i + 1``
against its symbol. Round 61, which runs the last step of the left half,
forms the right half's first terms against symbol 87 from the right half's
start. Round 122 runs step 121, and round 123 finishes its records, so a
burst takes 124 rounds. The work of a round is divided as follows.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
1      Each new state steers ``o``, the sums of ``o`` and ``F[3]`` of its
       predecessor by the point into it, and forms ``x``, ``w``, the
       threshold distances ``x - G*m`` of both axes and the sums
       ``x_I + x_Q`` and ``x_Q - x_I`` (8PSK: ``R`` of the diagonals). The
       lanes form the new ``F[2]``, ``Fw[2]`` and ``Fc[2]``, and take the
       predecessor's point, which stands for its ``F[4]``. The new metrics
       are formed from the winners' ``M + Z`` and branch terms. The square
       sums of the round before are added, shifted and clamped to ``E``.
2      The axis decisions are taken and the branch terms
       ``G*|A|^2 - 2*Re(conj(A) * w)`` of the sixteen branches are formed.
       Each new state forms ``Z`` from its predecessor's ``E`` and ``c``.
       The lanes form the new ``F[3]``, ``Fw[3]`` and ``Fc[3]``, and each
       state forms ``r``, ``c`` and ``o`` against the next symbol. The
       metric differences and the best state of the previous step's
       metrics are formed, and the records of the previous step.
3      The 24 pair compares add the metric differences, the differences of
       ``Z`` and those of the branch terms, and the winners are decoded.
       The squares of ``r`` are summed per antenna, and the multiples of
       ``c``, the sums of ``o`` and ``M + Z`` of each state are formed.
=====  ======================================================================

The branch metric is never formed as a sum, because each compare adds its
parts directly, so that ``Z`` is needed only in the third cycle. The square
sums of ``r`` then take the third cycle and their final sum, shift and
clamp the first, a step ahead of the compare that uses them. The records of
a step are completed in the second cycle of the next round, because the
best state is found over the metrics that its compare selected, and are
written in the two cycles that follow. At the start of the right half the
metrics of the left half's last step are kept for that best state, and the
right half starts from equal metrics by taking the metric differences and
``M`` in ``M + Z`` as zero in its first round.

6.7 Survivor words
------------------

Every step writes two survivor words, which hold a 16-bit record for each
new state ``t``. Besides the winner ``s*`` the record names the runner-up
``r``, the existing branch ``s`` other than ``s*`` with the least
``min(((cand_s - cand_s*) mod 2^23) >> 4, 31)``, the lowest such ``s`` on a
tie. Spreads of 496 or more therefore rank equal. For GMSK the runner-up
is the other existing branch. The record fields are given in the following
table.

=======  ============================================================
Bits     Field
=======  ============================================================
[1:0]    predecessor state ``s*``
[3:2]    runner-up ``r``
[6:4]    point ``pt`` of ``A_s*,t`` (0 for GMSK)
[10:7]   compare code ``cc = min(cm >> 5, 15)``
[14:11]  slicer code ``sc = min(mg_s*,t >> 4, 15)``
[15]     1 for the best state of the step
=======  ============================================================

Word 0 is ``{record 1, record 0}`` at address ``2*i`` and word 1 is
``{record 3, record 2}`` at address ``2*i + 1``, for step ``i``. A burst uses
244 of the 256 addresses of one survivor SRAM.

7. Traceback and soft bits
==========================

7.1 Path
--------

For each half, the traceback starts at the best state of the half's last step
(step 60 or 121) and follows the predecessors back to its first step. This
gives the path state ``t_i`` of every step ``i`` of the half and its record
``R_i``, the record of state ``t_i`` at step ``i``. The symbol of step ``i``
has the index

- GMSK: ``n = t_i & 1``
- other modulations: ``n = t_i + 4 * R_i.pt``

7.2 Runner-up symbol
--------------------

A state is the subset of the previous symbol, so the subset of the symbol of
step ``i`` is decided by the compare of a later step, its contest step ``c``.
For 8PSK, 16QAM and 32QAM ``c = i + 1``. For GMSK the two predecessors of a
state differ in the bit two symbols back, so ``c = i + 2``. The path's record
``R_c`` at the contest step holds the runner-up ``r`` and the compare code
``cc`` of that decision. The symbol that the runner-up's path carries at
step ``i`` has the index

- GMSK: ``n_alt = n xor 1``
- other modulations: ``n_alt = r + 4 * pt``, with ``pt`` taken from the
  record of state ``r`` at step ``i``

7.3 Soft values
---------------

Data symbols (k = 3 to 60 and 87 to 144) give soft words. Bit ``b`` of the
symbol is ``nb = (n >> b) & 1``. The soft values are those of the bits of
``n``, not of the modulation's bit labels; the channel decoder maps ``n`` to
its labels. The soft value of ``nb`` is a 6-bit signed number,
``+mag`` for ``nb = 0`` and ``-mag`` for 1. With ``cc`` from ``R_c`` and
``sc`` from ``R_i``, ``mag`` is given in the following table. The subset bits
are bits 0 and 1 (bit 0 alone for GMSK), and the bits inside the subset are
bits 2 and up.

==========================  ===========================  ===========================
Bit                         ``n`` and ``n_alt`` differ   ``n`` and ``n_alt`` agree
==========================  ===========================  ===========================
subset bit                  ``2 * cc``                   30
bit inside the subset       ``min(2 * cc, 2 * sc)``      ``2 * sc``
==========================  ===========================  ===========================

A subset bit on which the runner-up agrees takes the largest magnitude,
because the records keep no competitor that differs in it. A symbol whose
contest step lies beyond the last step of its half has no runner-up. Its
subset bits take magnitude 0 and its bits inside the subset ``2 * sc``. In
the left half this is symbol 60, and for GMSK also symbol 59. Every data
symbol of the right half has its contest step in the half.

The soft word packs the soft values as given in the following table.

===========  ==================================================
Bits         Soft word field
===========  ==================================================
[5:0]        soft value of bit 0
[11:6]       soft value of bit 1 (8PSK, 16QAM, 32QAM)
[17:12]      soft value of bit 2 (8PSK, 16QAM, 32QAM)
[23:18]      soft value of bit 3 (16QAM, 32QAM)
[29:24]      soft value of bit 4 (32QAM)
[30]         bit 15 of ``R_i``: the path state was the best of its step
[31]         half: 0 left, 1 right
===========  ==================================================

Fields beyond the modulation's bits are zero. The reorder SRAM returns the
116 words in symbol order (k = 3 .. 60, then 87 .. 144).

8. Units
========

The block is built from the units below, listed in data-flow order. Every
unit runs on ``core_clk`` except the AHB-Lite slave and the ``hclk`` half of
the bridge. Synchronizers, clock gates and SRAMs are used only through their
wrappers. The cell counts are planning estimates, and the first synthesis
replaces them.

====================  ==================  =======================  =======================================  ============
Unit                  Module              Instance                 Function                                 Cells (est.)
====================  ==================  =======================  =======================================  ============
Intake                ``weq_intake``      ``u_intake``             sample stream, header capture, burst              700
                                                                   framing, burst SRAM writes
Burst memory          ``weq_ram256x48``   ``u_burst_ram_0`` to 2   SRAM with registered read data, three             300
Burst read network    ``weq_burst_read``  ``u_burst_read``         SRAM selection for each stage, read               900
                                                                   registers of each consumer
Scheduler             ``weq_sched``       ``u_sched``              slot states, stage start, back-pressure            900
Detector              ``weq_detect``      ``u_detect``             rounds, context copy, energy compare,           1,200
                                                                   result hand-off
Hypothesis engine     ``weq_hyp_engine``  ``ENGINES`` copies       one job of section 5.2, per engine              3,800
                                          in ``u_detect``
Trellis               ``weq_trellis``     ``u_trellis``            setup, derotation, branch metrics,             10,000
                                                                   add-compare-select, decision feedback
Survivor memory       ``weq_ram256x32``   ``u_surv_ram_0``, 1      SRAM with registered read data, two               200
Traceback             ``weq_traceback``   ``u_traceback``          traceback, soft words, reorder writes           2,000
Reorder memory        ``weq_ram256x32``   ``u_reorder_ram_0``, 1   SRAM with registered read data, two               200
Output                ``weq_out``         ``u_out``                soft stream in symbol order with tags             500
Registers             ``weq_regs``        ``u_regs``               control, thresholds, status, counters,          2,800
                                                                   training tables
AHB-Lite slave        ``weq_ahb``         ``u_ahb``                ``hclk`` half, ERROR responses                    400
Bridge                ``weq_cdc_bridge``  ``u_bridge``             four-phase handshake between ``hclk``             300
                                                                   and ``core_clk``, core-reset flag
Wrapped cells         ``weq_sync``,       ``u_core_rst_sync`` and  synchronizer, reset synchronizer,                 100
                      ``weq_rst_sync``,   inside the units         clock gate (``sg13g2_slgcp_1``)
                      ``weq_clock_gate``
====================  ==================  =======================  =======================================  ============

The estimates add up to about 28,100 cells at ``ENGINES = 2`` and 31,900 at
``ENGINES = 3``. ``ENGINES`` is a parameter of the top module
``wetherby_eq`` and the only one that changes the design (section 9.4).

The first syntheses replaced the estimates, as the following table gives in
mapped cells without the buffers that synthesis inserts. The engine holds
twenty real 13 x 9 multipliers, which the estimate did not count, so
``ENGINES`` is set to 1 (section 9.4). The trellis is the largest unit by
far. Its loop forms sixteen branch metrics over both antennas every three
cycles from 24 feedback lanes, 16 squares and four slicers, none of which
can be shared between states or cycles, so it cannot come near the planned
10,000 cells. The narrow arithmetic of section 6 took it from 172,080 cells
(run r11) to 110,527 (run r15), and it is 109,556 with the register copies
of run r16. The requirements estimate about 31,000 cells. The planned size
is corrected from synthesis to 120,000 cells, from the 137,500 that the
sign-off size check counts on the block of run r16 at ``ENGINES`` = 1, and
the size check allows 1.5 times that figure, 180,000 cells.

=======================================  =================  ==============================
Unit                                     Cells (measured)   Source
=======================================  =================  ==============================
One hypothesis engine                    22,555             unit synthesis, run r01
Detector at ``ENGINES = 1``              26,477             unit synthesis, run r01
Trellis                                  109,556            unit synthesis, run r16
Registers                                3,876              unit synthesis
Whole block, flat                        137,500            the flow's synthesis, run r16
=======================================  =================  ==============================

9. Burst flow and schedule
==========================

9.1 Slots
---------

A burst passes through intake, detection, trellis, traceback and output, and
the five stages work on different bursts at the same time. Each of the three
burst SRAMs is a slot, and the scheduler keeps a state for each slot. The
states are listed in the following table.

==============  ====================================================  =========================================
State           Entered when                                          Left when
==============  ====================================================  =========================================
free            reset, or the trellis has read the slot's last        the intake starts a burst in the slot
                sample (``tr_release``)
filling         the intake starts a burst (``fill_start``)            the 156th beat is written (``fill_done``),
                                                                      or the burst is discarded (``fill_abort``,
                                                                      back to free)
full            the 156th beat is written                             detection starts on the slot
detecting       detection starts (``det_start``)                      the detector presents its result
                                                                      (``res_valid``)
detected        the detector presents its result                      the trellis accepts it (``res_valid`` and
                                                                      ``res_ready``)
in trellis      the trellis accepts the result                        the trellis has read the last sample
==============  ====================================================  =========================================

The intake fills any free slot, and which one it takes is not visible at the
ports. Detection starts on the oldest full slot as soon as the detector is
idle and holds no result (the cycle is given in the Interface Specification,
section 5). The trellis accepts the detected slot as soon as it
is idle and a survivor buffer is free. Each slot advances on its own,
so bursts keep their arrival order and a front end that goes idle never
holds a complete burst back. At most one of intake, detector and trellis uses
a burst SRAM at a time, because a slot has one state at a time.

9.2 Ping-pong buffers
---------------------

The two survivor SRAMs form a ping-pong pair between the trellis and the
traceback. The trellis writes a burst into the lower-numbered free buffer
while the traceback reads the other one, and the traceback frees a buffer
when it has written the burst's last soft word. The two reorder SRAMs form a
second pair between the traceback and the output stage. The traceback writes
each soft word at its output position (0 to 115), and the output stage reads
a buffer in address order and frees it when the last word is accepted.

9.3 Stage budgets
-----------------

The stages run concurrently, so the burst interval of the block is that of
its slowest stage. The interval required is 800 cycles. A TDMA frame of
4.615 ms holds 590,769 cycles at 128 MHz, and 92 carriers of eight timeslots
send 736 bursts in it, one every 803 cycles. At 133.3 MHz, 96 carriers give
one burst every 801 cycles. Each stage has the budget given in the following
table.

==========  ===========================================================  ===========================
Stage       Work per burst                                               Budget (cycles)
==========  ===========================================================  ===========================
Intake      156 beats, one per cycle                                     156 plus the front end's
                                                                         gaps
Detection   ``ceil(8 / ENGINES)`` rounds of at most 150 cycles           150 per round plus 40,
            (section 5.1), then the decision                             640 at ``ENGINES = 2``,
                                                                         490 at 3
Trellis     setup, then 122 steps of three cycles                        500
Traceback   both words of every step read, at most 244, and the          300
            116 reorder writes
Output      116 words, one per cycle                                     116 plus the decoder's
                                                                         stalls
==========  ===========================================================  ===========================

The 124 rounds of the loop take 372 cycles (section 6.6), which leaves 128
cycles of the trellis budget for the setup's 103 cycles and the first sample
reads. A burst takes 489 trellis cycles from its acceptance to its last
survivor write in simulation of the workload (run r17). The traceback reads
both survivor words of every step in descending address order, so no read
address waits for the predecessor that the previous read returns. Its
budget covers the 244 reads and the read latency, and the reorder writes
overlap the reads.

A detection round takes 60 cycles (section 9.4), so the trellis sets the
interval at ``ENGINES = 2`` and 3. At ``ENGINES = 1`` detection sets it,
four cycles above the trellis, because the detector starts the next burst
only two cycles after the trellis has taken its result. A burst that reaches
an idle block passes the stages one after another. The interval in steady
state, and the cycles from the last beat of a burst into an idle block to its
last soft word, are given in the following table. The workload run of the
testbench measures the mean interval at ``ENGINES = 1``.

===========  ==================  =================
``ENGINES``  Interval (cycles)   Latency (cycles)
===========  ==================  =================
1                           494              1,351
2                           490              1,111
3                           490              1,052
===========  ==================  =================

The latency lies inside the bound of the Interface Specification, section 4.
A slot is held from its first beat until the trellis has read its last
sample, about 156 + 492 + 489 = 1,137 cycles at ``ENGINES = 1`` without
waiting, so three slots can carry a burst every 379 cycles and never limit
the interval.

9.4 Number of engines
---------------------

``ENGINES`` sets the detection time and moves the size more than any other
choice. It is planned at 2 and may be 1, 2 or 3. One engine runs eight
rounds, which fit the 800-cycle interval with the 40 cycles of the decision
only when a round takes at most 95 cycles. One engine is therefore
acceptable only with such a round. Three engines need three rounds.

After the first synthesis, ``ENGINES`` is set to the value, among those that
meet the interval, whose cell count comes nearest 31,000 cells. The design is
never padded or cut to reach that size. When no value comes near it, the
planned size in this document is corrected instead.

The engine as built has five complex multiply-accumulate lanes and takes 60
cycles a round, so one engine runs the eight rounds in 492 cycles a burst,
inside the interval. ``ENGINES`` is therefore 1, the value nearest the
planned size (run r01).

10. Memories
============

The seven SRAMs are single-port kit macros, each behind a wrapper that
registers the read data with no logic in between. The macros are placed as
given in the following table. The macro inside each wrapper is named
``u_macro``.

=====================  ===================================  ==============  ==============  ==========================
Instance               Macro                                Role            Orientation     Place
=====================  ===================================  ==============  ==============  ==========================
``u_burst_ram_0``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``  burst slot 0    MX, pins north  south-west corner
``u_burst_ram_1``      same                                 burst slot 1    R0, pins south  west, mid-height, lower
                                                                                            of a back-to-back pair
``u_burst_ram_2``      same                                 burst slot 2    MX, pins north  west, mid-height, upper
                                                                                            of the pair
``u_surv_ram_0``       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  survivor ping   MX, pins north  south-east corner
``u_surv_ram_1``       same                                 survivor pong   R0, pins south  north-east corner
``u_reorder_ram_0``    same                                 reorder ping    R0, pins south  east, mid-height, lower
                                                                                            of a back-to-back pair
``u_reorder_ram_1``    same                                 reorder pong    MX, pins north  east, mid-height, upper
                                                                                            of the pair
=====================  ===================================  ==============  ==============  ==========================

The kit LEF gives the 256x48 macro as 596.48 x 118.78 µm and the 256x32
macro as 416.64 x 118.78 µm, 410,500 µm² for all seven. Their signal pins
lie on Metal2 along the long south edge, and the macros obstruct Metal1 to
Metal4. They are placed in R0 or MX only. A rotation by 90 degrees would put
the Metal2 pins on a vertical edge, parallel to their own routing direction.

Each wrapper drives ``A_MEN`` from its enable, ``A_WEN`` and ``A_REN`` from
the enable and the write flag, ``A_BM`` with all ones and every BIST input
with its inactive value (``A_BIST_CLK`` low). ``A_DLY`` is tied to 1, the
kit's recommended setting of the macro's internal timing.

The read path from the macro to the wrapper's register cannot be
pipelined. Its slack at 7.5 ns is derived in the following table.

===============================================================  =========
Term                                                             ns
===============================================================  =========
Period after the ECO                                             7.50
Clock to data out at the slow corner (kit Liberty)               -5.32
5% late derate on the clock to data out                          -0.27
Setup uncertainty of ``core_clk``                                -0.25
Setup of a scan flop (``sg13g2_sdfrbpq_1``, D pin)               -0.32
Left for the wire from ``A_DOUT`` to the register                1.34
===============================================================  =========

The 1.3 ns left must cover the wire to the register and what placement and
extraction add, so the read data are registered with no logic in between,
and those registers are placed at the macro's pin edge. The burst
read network adds an address register ahead of the macro and a read
register at each consumer. A consumer that requests a word in cycle c
receives it in cycle c + 4.

11. Clocks, resets and modes
============================

11.1 Clocks
-----------

The block has two clocks, given in the following table. The names are used
by the sign-off limits and must be kept.

============  ============  ==========================  ==========  ======================
Clock         Source port   Functional mode             Shift mode  Uncertainty setup/hold
============  ============  ==========================  ==========  ======================
``core_clk``  ``core_clk``  7.8125 ns, 7.5 ns after     40 ns       0.25 / 0.05 ns
                            the ECO
``hclk``      ``hclk``      20 ns, asynchronous to      40 ns       0.6 / 0.05 ns
                            ``core_clk``
============  ============  ==========================  ==========  ======================

11.2 Modes
----------

The block is timed in the two modes of the following table, at the slow
corner (1.08 V, 125 °C) and the fast corner.

=========  ===========  =============  ===================  ==============================
Mode       ``scan_en``  ``test_mode``  Clock gates          Core reset synchronizer
=========  ===========  =============  ===================  ==============================
``func``   0            0              enabled by the unit  in use
``shift``  1            1              open                 bypassed
=========  ===========  =============  ===================  ==============================

11.3 Resets
-----------

``core_rst_n`` is asserted asynchronously and released through the reset
synchronizer ``u_core_rst_sync``, which drives the reset of every
``core_clk`` unit. ``hresetn`` is released synchronously to ``hclk`` by the
system, as AHB-Lite defines it, so it resets the ``hclk`` half directly and
is timed as an input. It resets the bridge's ``core_clk`` half through a
two-register synchronizer on ``core_clk`` (``u_hclk_reset_sync``), which the
core reset clears. The two resets act independently. What each does at
the ports is specified in the Interface Specification, section 6.3.

The bridge keeps its held address and data registers out of reset. The
held address loads only at an ``hclk`` edge where the slave is ready in a
copy of ``ahb_hreadyout`` that ``hresetn`` does not set (``ready_held``), so
an address phase still on the pins after ``hresetn`` falls cannot change a
request that the ``core_clk`` half may still capture before its own reset. Each half
leaves reset in a wait state and starts no new phase until the other half's
handshake signal reads low through its synchronizer. ``core_rst_n`` also
resets a reset synchronizer on ``hclk``, whose output passes a second,
unreset synchronizer to become the core-reset flag, so the flag is set and
cleared synchronously to ``hclk``. After a core reset the core half also
waits until it has seen the flag set and cleared, through a third
synchronizer, so that no request answered ERROR is executed. Wide datapath registers that nothing
reads before they are written take no reset.

11.4 Crossings
--------------

The signals that cross between the clocks are listed in the following table.

======================================  ==================  ================================
Signal                                  Direction           Synchronization
======================================  ==================  ================================
access request                          ``hclk`` to core    two-flop ``weq_sync``
address, write data, write flag         ``hclk`` to core    none, held while the request is
                                                            high
acknowledge                             core to ``hclk``    two-flop ``weq_sync``
read data and response                  core to ``hclk``    none, held while the acknowledge
                                                            is high
interrupt                               core to ``hclk``    two-flop ``weq_sync``
core-reset flag                         reset to ``hclk``   ``weq_rst_sync``, then
                                                            ``weq_sync``
core-reset flag                         ``hclk`` to core    two-flop ``weq_sync``
======================================  ==================  ================================

Every crossing, and the asynchronous input ``core_rst_n``, is bounded by
``set_max_delay -ignore_clock_latency`` of 7.5 ns together with
``set_false_path -hold``. The bound keeps the skew between a request and the
data it carries below one ``core_clk`` period, so the data are settled before
the synchronized request is seen. Clock groups are never used, because they
would remove that bound.

12. Floorplan
=============

12.1 Core size
--------------

The core is sized so that cells and macros fill 53% of it, in a rectangle of
1.5:1, wider than tall. Before synthesis the cell area is estimated as
6,000 flops at 63.5 µm² (``sg13g2_sdfrbpq_1``, a scan flop with reset) and
25,000 other cells at 10 µm². The size is derived in the following table.

================================================  ==================
Item                                              Area (µm²)
================================================  ==================
6,000 flops at 63.5 µm²                                      381,000
25,000 other cells at 10 µm²                                 250,000
Seven SRAMs                                                  410,500
Cells and macros                                           1,041,500
Core at 53% utilization                                    1,965,000
Core at 1.5:1                                      1,717 x 1,145 µm
================================================  ==================

These figures hold until the first synthesis. The flow recomputes the core
from the synthesized cell area and the macros at the same utilization and
aspect ratio. For the RTL of run r16 it gives a core of 2,544 x 1,697 µm,
at 54.8% before placement.

The RTL is frozen at commit ``d641da1``. Run r17h placed the logically
identical RTL of commit ``0d73ac1`` within the placed setup bar at 7.8125 ns
(-0.362 ns against -0.39 ns). For the frozen netlist 53% and 1.5:1 give the
outline in the following table, from the flow's sizing of run r18.

=======  ==========================  ==============
Item     Size (µm)                   Area (µm²)
=======  ==========================  ==============
Die      2,963.04 x 1,988.28         5,891,353
Core     2,932.32 x 1,958.04         5,741,600
=======  ==========================  ==============

The starting utilization is 54.7% and 60.5% with the placement's buffers.
Later RTL changes need a reason from a report, a review or a failing test.

12.2 Macros and regions
-----------------------

The macros stand in a west and an east column, in data-flow order, with their
pin edges facing bands of logic. In the west, ``u_burst_ram_0`` sits in the
south-west corner, and ``u_burst_ram_1`` and ``u_burst_ram_2`` stand back to
back at mid-height, inset about 100 µm from the west edge. The intake and the
sample pins sit between the pair and the west edge. In the east,
``u_surv_ram_0`` and ``u_surv_ram_1`` sit in the south-east and north-east
corners, and the reorder pair stands back to back at mid-height, inset about
100 µm from the east edge. The output stage and the soft pins sit between
that pair and the east edge. Each survivor SRAM faces one reorder SRAM across
a band, where the traceback's read and write registers lie.

The middle of the core holds no macro. It is about 460 µm wide, which is
the core width less the two columns with their insets and halos. The logic
regions are given in the following table.

=================================  ==============================================  ==================
Region                             Place                                           Units
=================================  ==============================================  ==================
West edge band                     between the burst pair and the west edge        intake, scheduler,
                                                                                   burst read network
Engines                            west side of the middle and the bands between   detector, engines
                                   the burst SRAMs
Trellis                            east side of the middle, next to the survivor   trellis
                                   SRAMs
Traceback                          bands between the survivor and reorder SRAMs    traceback
East edge band                     between the reorder pair and the east edge      output stage
Control                            under the AHB-Lite pins, north centre           registers, AHB-Lite
                                                                                   slave, bridge
=================================  ==============================================  ==================

Each region is sized from its cell area. The density map is read at
placement so that no region is packed while another stands empty.

12.3 Pins
---------

The pins are placed on the edges given in the following table. Pins on the
west and east edges are on Metal3, and pins on the north and south edges on
Metal2.

================  ========  ==============  ====
Interface         Edge      Position        Pins
================  ========  ==============  ====
Sample input      west      mid-height        64
Soft output       east      mid-height        49
AHB-Lite          north     centre            94
Clocks, resets    north     centre             4
Scan              south     centre            18
================  ========  ==============  ====

``core_clk`` enters at the centre of the north edge.

12.4 Halos and blockages
------------------------

Every macro has a halo of 20 µm. The two macros of a back-to-back pair stand
40 µm apart, so their halos close the gap between them. Soft placement
blockages cover the channels that lead to the pin edges, so that global
placement leaves room there for the wires into the pins while the resizer
can still put buffers in them. The placed design is judged on the
congestion map, the SRAM read paths and the trellis loop at global placement
and global route, before detailed routing starts.

13. Power grid
==============

13.1 Layers
-----------

The grid has one supply pair, ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and
``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to ``VSS``. The layers are used
as given in the following table. Signals route on Metal1 to Metal5.

==========  ==========  ===============================  ========  =================
Layer       Direction   Use                              Width     Pitch, each net
==========  ==========  ===============================  ========  =================
Metal1      horizontal  cell rails                       0.44 µm   7.56 µm
Metal5      horizontal  straps over each SRAM            2.2 µm    30 µm
TopMetal1   vertical    straps over the whole core       4.0 µm    75.6 µm
TopMetal2   horizontal  straps, the block's supply pins  4.0 µm    75.6 µm
==========  ==========  ===============================  ========  =================

The Metal1 rails connect to TopMetal1 by via stacks where they cross. Over
each SRAM the Metal5 straps are placed from the macro's own ``VDD!``,
``VDDARRAY!`` and ``VSS!`` shapes on Metal4. The shortest of those bands is
the 38.8 µm ``VDD!`` band at the pin edge, so a pitch of at most 30 µm crosses
every band of every macro with a strap of its net. The Metal5 straps connect
up to TopMetal1, and Metal5 stays free for signals over the logic. Metal5
straps over the logic were tried first and left the Metal1 rails beside each
strap without a via stack to TopMetal1 (PDN-0179), so the plan's Metal5 layer
is used over the SRAMs only.

The TopMetal1 pitch is set by coverage. The narrowest row segments are the
80 µm between a macro's halo and the west or east edge, and a pitch of
75.6 µm crosses each of them with at least one strap of each net.

13.2 Static drop
----------------

The drop is derived for an assumed power density of 0.2 W/mm² at 1.08 V,
which is 0.19 A/mm². The density is an estimate with a wide margin, and it
stands until the workload's power is measured. The budget is 3% of 1.08 V,
32.4 mV on each rail. The drop of one net from the TopMetal2 pins to a cell
is built up in the following table, with the kit's sheet and via
resistances.

====================================================================  ==========
Path                                                                  Drop (mV)
====================================================================  ==========
Metal1 rail, 0.44 µm at 0.135 ohm/sq, fed every 75.6 µm                     0.32
Via stack from Metal1 to TopMetal1, about 24 ohm, 107 µA                    2.6
TopMetal1 strap, 4.0 µm at 0.021 ohm/sq, fed every 75.6 µm                  0.09
TopVia2 array, about 0.7 ohm, 1.06 mA                                       0.74
Total                                                                       3.8
====================================================================  ==========

The estimate is about an eighth of the budget. The drop grows linearly with
power, so the grid holds up to several times the assumed density before the
pitch needs to change. The sign-off's static analysis at the measured power
replaces this estimate.

14. Clock tree
==============

The ``core_clk`` tree reaches about 11,300 flops, the seven SRAM clock pins,
the clock gates and the lockup latch of scan chain 7. Its insertion delay is
at most 2.7 ns at the slow corner. The root is the ``core_clk`` pin at the
centre of the north edge, and the farthest sinks lie in the south-west and
south-east corners, about 2,000 µm away along the routing directions.

The tree is built in two parts. The flow's clock hook places a buffer at the
pin and builds the upper levels by placement. A clock gate whose registers
span more than half the die stands at the root, and a trunk of buf_16
repeaters 450 µm apart runs from it to the centre of its registers. Every
other unit's gate moves to the centre of its registers and is fed by a trunk
from the root, so that the gate, which is a weak cell, drives no long wire.
On the new RTL the trellis's gate stands at the root, and the engine, output
and traceback gates at their registers. The ungated registers are split
into a west, a middle and an east third of the die, each with its own trunk,
and every SRAM clock pin has a buffer of its own. The tree builder then
builds the leaf trees below these nets. On the placement of run r03 this
took the latest sink from 5.326 ns with the stock tree (repeaters 150 µm
apart and the gated trees stacked below the ungated one) to 2.614 ns (run
r06). On the placement of run r16 the same tree reaches 2.863 ns, and on
the larger placement of run r17f 3.50 ns, over the limit, at the engine's
registers. After the tree is built, each branch that the root splits into
gets a chain of buffers (about 0.1 ns each) ahead of it, counted on that
tree, so that its mean arrival moves towards the latest branch's without
passing the latest arrival of the whole tree (``flow/branch_delays.tcl``).

One clock gate serves each hypothesis engine, the trellis, the traceback,
the output stage and the training-table registers. The intake, scheduler,
burst read network, detector control and the SRAMs run on the ungated clock.
The ``hclk`` registers lie in one strip under the AHB-Lite pins and are
buffered in groups of eight. The ``hclk`` tree has no insertion target of
its own.

15. Scan
========

Full scan uses eight chains of about 1,760 flops each, stitched in placement
order after placement. Chains 0 to 6 hold only ``core_clk`` flops. Chain 7
starts with the ``hclk`` flops and continues with ``core_clk`` flops after a
lockup latch, which is transparent while ``hclk`` is low. The latch holds the
last ``hclk`` flop's data for half a cycle, so the first ``core_clk`` flop
captures it without a hold race between the two independent trees. Every
chain's length lies within 5% of the mean length.

No chain ends on a synchronizer's first stage. That flop's output must drive
nothing but the second stage, and a chain end would add the wire and load of
``scan_out``. The scan ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]``
and ``scan_out[7:0]``, and shift runs at 25 MHz on both clocks.

16. Late change
===============

After netlist freeze ``core_clk`` rises from 128 MHz to 133.3 MHz (7.5 ns),
with the RTL unchanged. The change is made by ECO rounds, each a script on
the routed 128 MHz database. The floorplan, macros, pins, clock tree and scan
chains stay frozen, and each round obeys the limits of the following table.

=================================================  ==========================
Change in one round                                Limit
=================================================  ==========================
cells resized, buffered or added                   at most 3% of instances
cells moved                                        at most 2% of instances
flops added or removed                             none
=================================================  ==========================

Instances are counted on the routed database without filler cells. At the
planned 31,000 cells 3% would be about 930. The routed 128 MHz database
holds about 280,800 such instances, so a round may change about 8,400 of
them and move about 5,600. Each round is proved equivalent to
the unchanged RTL and signed off again, and its WNS and TNS are recorded.
The hold, transition and insertion delay targets keep holding after every
round.

The 128 MHz implementation is closed with its setup repair aimed at 7.5 ns
wherever that costs no other target, and its whitespace is kept at the
planned utilization. The ECO rounds then only recover what routing and
extraction take away. The 133.3 MHz revision is signed off by a variant of
the block's sign-off configuration, named ``wetherby_eq-eco``. It includes
the same limits, tightens the period of ``core_clk`` and carries the table
of frozen objects.

A round holds every clock net, and every cell whose inputs are all clock
nets, so the repairs change no cell or net of the tree. A leaf net whose
register was resized is routed again afterwards. It reads the sign-off extraction of its
start database at the slow and fast corners. It first puts a strong buffer
beside each driver whose routed net misses the slew or capacitance limit,
then repairs slew and capacitance, setup at 7.5 ns (100 iterations on the
worst tenth of the failing endpoints) and hold with a 0.08 ns
margin. Only new and resized cells are legalized, and only the nets that
changed are routed again, with antenna diodes placed on their new global
routes. The round stops with an error when it has changed more than 3% or
moved more than 2% of the instances.
