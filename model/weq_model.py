# ============================================================================
# weq_model.py  Bit-exact reference model of Wetherby-EQ
# ============================================================================

import os

COS = (1024, 946, 724, 392, 0, -392, -724, -946,
       -1024, -946, -724, -392, 0, 392, 724, 946)
SIN = (0, 392, 724, 946, 1024, 946, 724, 392,
       0, -392, -724, -946, -1024, -946, -724, -392)

K_8PSK = 181
K_16QAM = 81
K_32QAM = 57

GMSK = 0
PSK8 = 1
QAM16 = 2
QAM32 = 3

MODULATION_NAMES = ("GMSK", "8PSK", "16QAM", "32QAM")
ROTATION_INDEX = (4, 3, 2, 14)
BITS_PER_SYMBOL = (1, 3, 4, 5)

BURST_LENGTH = 156
TRAINING_START = 61
TRAINING_LENGTH = 26
DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))
LEFT_SYMBOLS = range(0, 61)
RIGHT_SYMBOLS = range(87, 148)

METRIC_MASK = (1 << 23) - 1
METRIC_HALF = 1 << 22
FEEDBACK_BITS = 15
COMBINED_BITS = 16
CROSS_BITS = 14
ENERGY_MAX = (1 << 18) - 1
FIRST_GAIN_MAX = (1 << 13) - 1
PREDECESSOR_ENERGY_MAX = (1 << 21) - 1
RESIDUAL_BITS = 13
GAIN_BITS = 8

# GSM normal-burst training sequences (3GPP TS 45.002, section 5.2.3), bit 0 first
GSM_TSC = (
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
)

DEFAULT_MAP = ((64, 0), (-64, 0))

# 32QAM excluded corner q of each subset
CORNER_INDEX = (0, 2, 6, 8)


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(x, low), high)


def csat(x, n):
    return (sat(x[0], n), sat(x[1], n))


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def csub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def conj(x):
    return (x[0], -x[1])


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def cshift(x, n):
    return (x[0] >> n, x[1] >> n)


def rot(x, n):
    n = n % 16
    real = (x[0] * COS[n] - x[1] * SIN[n] + 512) >> 10
    imag = (x[0] * SIN[n] + x[1] * COS[n] + 512) >> 10
    return (real, imag)


def mulc(x, k):
    return ((x[0] * k + 128) >> 8, (x[1] * k + 128) >> 8)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Tables and sample words
# ----------------------------------------------------------------------------

def bits_from_string(text):
    return [int(c) for c in text]


def bits_to_word(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def map_to_word(points):
    word = 0
    for index, value in enumerate((points[0][0], points[0][1], points[1][0], points[1][1])):
        word |= (value & 0xFF) << (8 * index)
    return word


class Tables:
    """Training sequences per (tsc, m) and symbol maps per m, as in the registers."""

    def __init__(self):
        self.sequence = [[bits_from_string(GSM_TSC[tsc]) for m in range(4)] for tsc in range(8)]
        self.maps = [DEFAULT_MAP for m in range(4)]


def unpack_sample(word):
    y0 = (to_signed(word, 12), to_signed(word >> 12, 12))
    y1 = (to_signed(word >> 24, 12), to_signed(word >> 36, 12))
    return y0, y1


def pack_sample(y0, y1):
    word = 0
    for index, value in enumerate((y0[0], y0[1], y1[0], y1[1])):
        assert -2048 <= value <= 2047
        word |= (value & 0xFFF) << (12 * index)
    return word


def samples_from_words(words):
    """Return y[a][k] for a 156-word burst."""
    antenna0 = []
    antenna1 = []
    for word in words:
        y0, y1 = unpack_sample(word)
        antenna0.append(y0)
        antenna1.append(y1)
    return [antenna0, antenna1]


# ----------------------------------------------------------------------------
# Constellations
# ----------------------------------------------------------------------------
# A point is (diagonal, AI, AQ). For an 8PSK diagonal point AI and AQ hold the
# signs sI and sQ of (sI*c, sQ*c); otherwise they are the integer coordinates.

PSK8_POINTS = (
    (False, 1, 0), (True, 1, 1), (False, 0, 1), (True, -1, 1),
    (False, -1, 0), (True, -1, -1), (False, 0, -1), (True, 1, -1),
)


def point(mod, n):
    if mod == GMSK:
        return (False, 1 - 2 * n, 0)

    if mod == PSK8:
        return PSK8_POINTS[n]

    subset = n & 3
    index = n >> 2
    if mod == QAM16:
        jx = index & 1
        jy = index >> 1
        ix = (subset & 1) + 2 * jx
        iq = (subset >> 1) + 2 * jy
        return (False, 2 * ix - 3, 2 * iq - 3)

    q = index if index < CORNER_INDEX[subset] else index + 1
    jx = q % 3
    jy = q // 3
    ix = (subset & 1) + 2 * jx
    iq = (subset >> 1) + 2 * jy
    return (False, 2 * ix - 5, 2 * iq - 5)


def point_energy(mod, A):
    if mod in (GMSK, PSK8):
        return 1
    return A[1] * A[1] + A[2] * A[2]


def times_point(x, xc, A):
    """x * A by selection and addition; xc = mulc(x, K_8PSK) for diagonals."""
    diagonal, a_i, a_q = A
    if diagonal:
        return (xc[0] * a_i - xc[1] * a_q, xc[0] * a_q + xc[1] * a_i)
    return cmul(x, (a_i, a_q))


# ----------------------------------------------------------------------------
# Detection (section 5)
# ----------------------------------------------------------------------------

def training_reference(tables, tsc, m):
    bits = tables.sequence[tsc][m]
    points = tables.maps[m]
    return [rot(points[bits[i]], ROTATION_INDEX[m] * i) for i in range(TRAINING_LENGTH)]


def detection_job(y_a, reference, stats=None):
    taps = []
    for l in range(5):
        correlation = (0, 0)
        for k in range(65, 81):
            correlation = cadd(correlation, cmul(y_a[k], conj(reference[k - 61 - l])))
        shifted = cshift(correlation, 10)
        tap = csat(shifted, 13)
        if stats is not None and tap != shifted:
            stats["tap_saturated"] += 1
        taps.append(tap)

    energy = 0
    for k in range(65, 87):
        prediction = (0, 0)
        for l in range(5):
            prediction = cadd(prediction, cmul(taps[l], reference[k - 61 - l]))
        prediction = cshift(prediction, 6)
        difference = csub(y_a[k], prediction)
        residual = csat(difference, 14)
        if stats is not None and residual != difference:
            stats["residual_saturated"] += 1
        energy += residual[0] * residual[0] + residual[1] * residual[1]

    assert energy < (1 << 32)
    return taps, energy


def detect(y, tsc, tables, lowq_thresh, margin_thresh, stats=None):
    taps = [[None, None] for m in range(4)]
    energies = [[0, 0] for m in range(4)]
    for job in range(8):
        m = job >> 1
        a = job & 1
        reference = training_reference(tables, tsc, m)
        taps[m][a], energies[m][a] = detection_job(y[a], reference, stats)

    totals = [energies[m][0] + energies[m][1] for m in range(4)]
    winner = 0
    for m in range(1, 4):
        if totals[m] < totals[winner]:
            winner = m
    second = min(totals[m] for m in range(4) if m != winner)
    lowq = int(totals[winner] > lowq_thresh or second - totals[winner] < margin_thresh)

    return {
        "mod": winner,
        "lowq": lowq,
        "energies": energies,
        "totals": totals,
        "second": second,
        "taps": taps,
    }


# ----------------------------------------------------------------------------
# Trellis (section 6)
# ----------------------------------------------------------------------------

def less(x, y):
    return ((x - y) & METRIC_MASK) >= METRIC_HALF


def slice_subset(mod, subset, w, G, x):
    """Nearest point of a subset: returns (pt, A, Re(conj(A) w), mg)."""
    if mod == PSK8:
        A = PSK8_POINTS[subset]
        if A[0]:
            R = ((x[0] * A[1] + x[1] * A[2]) * K_8PSK + 128) >> 8
        else:
            R = w[0] * A[1] + w[1] * A[2]
        if R >= 0:
            return 0, A, R, R
        return 1, PSK8_POINTS[subset + 4], -R, -R

    if mod == QAM16:
        chosen = []
        margins = []
        for axis, parity in ((0, subset & 1), (1, subset >> 1)):
            low = 2 * parity - 3
            middle = low + 2
            threshold = G * middle
            chosen.append(1 if x[axis] >= threshold else 0)
            margins.append(abs(x[axis] - threshold))
        index = chosen[0] + 2 * chosen[1]
        A = point(QAM16, subset + 4 * index)
        return index, A, A[1] * w[0] + A[2] * w[1], min(margins)

    chosen = []
    margins = []
    for axis, parity in ((0, subset & 1), (1, subset >> 1)):
        v0 = 2 * parity - 5
        threshold01 = G * (v0 + 2)
        threshold12 = G * (v0 + 6)
        if x[axis] >= threshold12:
            chosen.append(2)
        elif x[axis] >= threshold01:
            chosen.append(1)
        else:
            chosen.append(0)
        margins.append(min(abs(x[axis] - threshold01), abs(x[axis] - threshold12)))
    q = chosen[0] + 3 * chosen[1]
    if q == CORNER_INDEX[subset]:
        if margins[0] <= margins[1]:
            chosen[0] = 1
        else:
            chosen[1] = 1
        q = chosen[0] + 3 * chosen[1]
        mg = 0
    else:
        mg = min(margins)
    index = q if q < CORNER_INDEX[subset] else q - 1
    A = point(QAM32, subset + 4 * index)
    return index, A, A[1] * w[0] + A[2] * w[1], mg


def trellis_setup(y, detection, stats=None):
    mod = detection["mod"]
    P = ROTATION_INDEX[mod]
    taps = [detection["taps"][mod][a] for a in range(2)]

    g = [[rot(taps[a][l], -P * l) for l in range(5)] for a in range(2)]
    if mod == QAM16:
        u = [[mulc(g[a][l], K_16QAM) for l in range(5)] for a in range(2)]
    elif mod == QAM32:
        u = [[mulc(g[a][l], K_32QAM) for l in range(5)] for a in range(2)]
    else:
        u = [list(g[a]) for a in range(2)]

    gain = 0
    for a in range(2):
        gain += u[a][0][0] * u[a][0][0] + u[a][0][1] * u[a][0][1]
    shift = max(0, gain.bit_length() - GAIN_BITS)
    G = gain >> shift
    residual_shift = max(0, (shift - 7) >> 1)
    energy_shift = shift - 2 * residual_shift

    Q = [None]
    for j in range(1, 5):
        total = (0, 0)
        for a in range(2):
            total = cadd(total, cmul(conj(u[a][0]), u[a][j]))
        shifted = cshift(total, shift)
        Q.append(csat(shifted, CROSS_BITS))
        if stats is not None and Q[-1] != shifted:
            stats["cross_saturated"] += 1

    v = [[None] + [mulc(u[a][j], K_8PSK) for j in range(1, 5)] for a in range(2)]
    Qv = [None] + [mulc(Q[j], K_8PSK) for j in range(1, 5)]

    # Terms of the residual expansion about the predecessor (section 6.5)
    first_gain = 0
    for a in range(2):
        first_gain += u[a][1][0] * u[a][1][0] + u[a][1][1] * u[a][1][1]
    H = min(first_gain >> shift, FIRST_GAIN_MAX)
    if stats is not None and H != first_gain >> shift:
        stats["cross_saturated"] += 1

    R = [None, None]
    for j in range(2, 5):
        total = (0, 0)
        for a in range(2):
            total = cadd(total, cmul(conj(u[a][1]), u[a][j]))
        shifted = cshift(total, shift)
        R.append(csat(shifted, CROSS_BITS))
        if stats is not None and R[-1] != shifted:
            stats["cross_saturated"] += 1
    Rv = [None, None] + [mulc(R[j], K_8PSK) for j in range(2, 5)]

    derotated = [[rot(y[a][k], -P * (k - 61)) for k in range(BURST_LENGTH)] for a in range(2)]
    W = []
    for k in range(BURST_LENGTH):
        total = (0, 0)
        for a in range(2):
            total = cadd(total, cmul(conj(u[a][0]), derotated[a][k]))
        shifted = cshift(total, shift)
        W.append(csat(shifted, COMBINED_BITS))
        if stats is not None and W[-1] != shifted and (k in LEFT_SYMBOLS or k in RIGHT_SYMBOLS):
            stats["combined_saturated"] += 1

    V = []
    for k in range(BURST_LENGTH):
        total = (0, 0)
        for a in range(2):
            total = cadd(total, cmul(conj(u[a][1]), derotated[a][k]))
        shifted = cshift(total, shift)
        V.append(csat(shifted, COMBINED_BITS))
        if stats is not None and V[-1] != shifted and (k in LEFT_SYMBOLS or k in RIGHT_SYMBOLS):
            stats["combined_saturated"] += 1

    return {"mod": mod, "g": g, "u": u, "G": G, "Q": Q, "v": v, "Qv": Qv,
            "H": H, "R": R, "Rv": Rv,
            "NS": shift, "ZS": residual_shift, "ZN": energy_shift,
            "derotated": derotated, "W": W, "V": V}


def right_half_feedback(setup, tables, tsc):
    mod = setup["mod"]
    bits = tables.sequence[tsc][mod]
    points = tables.maps[mod]
    s = [points[bits[i]] for i in range(TRAINING_LENGTH)]
    g = setup["g"]
    u = setup["u"]

    F = [[None] * 4 for a in range(2)]
    for a in range(2):
        for j in range(1, 5):
            total = (0, 0)
            for l in range(j, 5):
                total = cadd(total, cmul(g[a][l], s[26 + j - 1 - l]))
            F[a][j - 1] = csat(cshift(total, 6), FEEDBACK_BITS)

    Fw = [None] * 4
    Fc = [None] * 4
    for j in range(1, 5):
        total = (0, 0)
        cross = (0, 0)
        for a in range(2):
            total = cadd(total, cmul(conj(u[a][0]), F[a][j - 1]))
            cross = cadd(cross, cmul(conj(u[a][1]), F[a][j - 1]))
        Fw[j - 1] = csat(cshift(total, setup["NS"]), FEEDBACK_BITS)
        Fc[j - 1] = csat(cshift(cross, setup["NS"]), FEEDBACK_BITS)
    return F, Fw, Fc


def predecessor_terms(setup, k, F2, Fc2, Fw2, stats):
    """Residual energy, cross term and combined residual of one state against
    symbol k, formed from the state's own second feedback terms."""
    energy = 0
    for a in range(2):
        difference = csub(setup["derotated"][a][k], F2[a])
        shifted = cshift(csat(difference, 14), setup["ZS"])
        r = csat(shifted, RESIDUAL_BITS)
        if r != shifted or csat(difference, 14) != difference:
            stats["z_saturated"] += 1
        energy += r[0] * r[0] + r[1] * r[1]
    E = min(energy >> setup["ZN"], PREDECESSOR_ENERGY_MAX)
    cross = csub(setup["V"][k], Fc2)
    c = csat(cross, COMBINED_BITS)
    if c != cross:
        stats["combined_saturated"] += 1
    omega = csub(setup["W"][k], Fw2)
    return E, c, omega


def expanded_energy(setup, E, c, A):
    """Z of a new state from its predecessor's E and c and the point A between them."""
    if A is None:
        return min(E, ENERGY_MAX)
    diagonal, a_i, a_q = A
    if diagonal:
        cc = mulc(c, K_8PSK)
        correlation = cc[0] * a_i + cc[1] * a_q
    else:
        correlation = c[0] * a_i + c[1] * a_q
    raw = E + point_energy(setup["mod"], A) * setup["H"] - 2 * correlation
    return min(max(raw, 0), ENERGY_MAX)


def combined_difference(setup, omega, A):
    """x = W[k] - Fw_s[1] of a new state, unsaturated."""
    if A is None:
        return omega
    return csub(omega, times_point(setup["Q"][1], setup["Qv"][1], A))


def run_half(setup, symbols, F0, Fw0, Fc0, stats):
    """Run one half forward; returns per step the four records and the best state."""
    mod = setup["mod"]
    u = setup["u"]
    v = setup["v"]
    Q = setup["Q"]
    Qv = setup["Qv"]
    R = setup["R"]
    Rv = setup["Rv"]
    G = setup["G"]

    metric = [0, 0, 0, 0]
    F = [[list(F0[a]) for a in range(2)] for s in range(4)]
    Fw = [list(Fw0) for s in range(4)]
    Fc = [list(Fc0) for s in range(4)]
    # The first step expands about each state itself with no point, using F[1]
    predecessor = [None] * 4
    into = [None] * 4
    steps = []

    for k in symbols:
        Z = []
        x = []
        w = []
        for s in range(4):
            if predecessor[s] is None:
                terms = predecessor_terms(setup, k, [F[s][a][0] for a in range(2)], Fc[s][0], Fw[s][0], stats)
            else:
                terms = previous_terms[predecessor[s]]
            E, c, omega = terms
            Z.append(expanded_energy(setup, E, c, into[s]))
            x.append(combined_difference(setup, omega, into[s]))
            w.append(csat(x[-1], COMBINED_BITS))
            if w[-1] != x[-1]:
                stats["combined_saturated"] += 1

        # Terms against the next symbol, from each state's own F[2]
        position = list(symbols).index(k)
        if position + 1 < len(symbols):
            following = list(symbols)[position + 1]
            previous_terms = [predecessor_terms(setup, following, [F[s][a][1] for a in range(2)], Fc[s][1],
                                                Fw[s][1], stats) for s in range(4)]

        branch = [[None] * 4 for s in range(4)]
        for s in range(4):
            for t in range(4):
                if mod == GMSK:
                    if (t >> 1) != (s & 1):
                        continue
                    A = point(GMSK, t & 1)
                    index = 0
                    correlation = A[1] * w[s][0]
                    mg = 0
                else:
                    index, A, correlation, mg = slice_subset(mod, t, w[s], G, x[s])
                metric_branch = Z[s] + G * point_energy(mod, A) - 2 * correlation
                if metric_branch < 0:
                    stats["branch_negative"] += 1
                stats["branch_peak"] = max(stats["branch_peak"], abs(metric_branch))
                branch[s][t] = (metric_branch, index, A, mg)

        new_metric = [0] * 4
        new_F = [None] * 4
        new_Fw = [None] * 4
        new_Fc = [None] * 4
        new_predecessor = [None] * 4
        new_into = [None] * 4
        fields = [None] * 4
        for t in range(4):
            predecessors = [s for s in range(4) if branch[s][t] is not None]
            candidates = {}
            for s in predecessors:
                total = metric[s] + branch[s][t][0]
                if total > METRIC_MASK or total < 0:
                    stats["metric_wrapped"] += 1
                candidates[s] = total & METRIC_MASK
            winner = predecessors[0]
            for s in predecessors[1:]:
                if less(candidates[s], candidates[winner]):
                    winner = s
            spreads = {s: (candidates[s] - candidates[winner]) & METRIC_MASK
                       for s in predecessors if s != winner}
            compare_margin = min(spreads.values())

            # Runner-up by the saturated spread field, lowest s on a tie
            runner = min(spreads, key=lambda s: (min(spreads[s] >> 4, 31), s))
            new_metric[t] = candidates[winner]

            _, index, A, mg = branch[winner][t]
            new_predecessor[t] = winner
            new_into[t] = A
            sums = []
            for a in range(2):
                row = [None]
                for j in range(2, 4):
                    row.append(cadd(F[winner][a][j], times_point(u[a][j], v[a][j], A)))
                row.append(times_point(u[a][4], v[a][4], A))
                sums.append(row)
            combined_sums = [None]
            cross_sums = [None]
            for j in range(2, 4):
                combined_sums.append(cadd(Fw[winner][j], times_point(Q[j], Qv[j], A)))
                cross_sums.append(cadd(Fc[winner][j], times_point(R[j], Rv[j], A)))
            combined_sums.append(times_point(Q[4], Qv[4], A))
            cross_sums.append(times_point(R[4], Rv[4], A))
            values = [x for row in sums for x in row[1:]] + combined_sums[1:] + cross_sums[1:]
            for value in values:
                stats["feedback_peak"] = max(stats["feedback_peak"], abs(value[0]), abs(value[1]))
            # Only F[3] saturates; F[2] and F[4] = u[4] * A are read only inside
            # sums that saturate themselves
            terms = [[None, row[1], csat(row[2], FEEDBACK_BITS), row[3]] for row in sums]
            combined = [None, combined_sums[1], csat(combined_sums[2], FEEDBACK_BITS), combined_sums[3]]
            cross = [None, cross_sums[1], csat(cross_sums[2], FEEDBACK_BITS), cross_sums[3]]
            if terms != sums or combined != combined_sums or cross != cross_sums:
                stats["feedback_saturated"] += 1
            new_F[t] = terms
            new_Fw[t] = combined
            new_Fc[t] = cross

            pt = index if mod != GMSK else 0
            fields[t] = (winner, runner, pt, min(compare_margin >> 5, 15), min(mg >> 4, 15))

        best = 0
        for t in range(1, 4):
            if less(new_metric[t], new_metric[best]):
                best = t
        records = []
        for t in range(4):
            winner, runner, pt, compare_code, slicer_code = fields[t]
            record = (winner | (runner << 2) | (pt << 4) | (compare_code << 7) | (slicer_code << 11)
                      | (int(t == best) << 15))
            records.append(record)
        steps.append({"records": records, "best": best, "k": k})

        metric = new_metric
        F = new_F
        Fw = new_Fw
        Fc = new_Fc
        predecessor = new_predecessor
        into = new_into

    return steps


def new_stats():
    return {
        "tap_saturated": 0,
        "residual_saturated": 0,
        "z_saturated": 0,
        "cross_saturated": 0,
        "feedback_saturated": 0,
        "combined_saturated": 0,
        "branch_negative": 0,
        "branch_peak": 0,
        "metric_wrapped": 0,
        "feedback_peak": 0,
    }


def trellis(y, detection, tables, tsc, stats):
    setup = trellis_setup(y, detection, stats)
    zero_F = [[(0, 0)] * 4 for a in range(2)]
    zero_Fw = [(0, 0)] * 4
    left = run_half(setup, LEFT_SYMBOLS, zero_F, zero_Fw, zero_Fw, stats)
    F, Fw, Fc = right_half_feedback(setup, tables, tsc)
    right = run_half(setup, RIGHT_SYMBOLS, F, Fw, Fc, stats)
    return setup, left + right


def survivor_words(steps):
    words = []
    for step in steps:
        records = step["records"]
        words.append(records[0] | (records[1] << 16))
        words.append(records[2] | (records[3] << 16))
    return words


# ----------------------------------------------------------------------------
# Traceback and soft words (section 7)
# ----------------------------------------------------------------------------

def soft_value(bit, magnitude):
    value = -magnitude if bit else magnitude
    return value & 0x3F


def record_fields(record):
    return {
        "predecessor": record & 3,
        "runner": (record >> 2) & 3,
        "pt": (record >> 4) & 7,
        "compare_code": (record >> 7) & 15,
        "slicer_code": (record >> 11) & 15,
        "best": (record >> 15) & 1,
    }


def traceback(steps, mod):
    """Returns {k: (n, soft_word)} for every symbol of both halves."""
    result = {}
    for half, (first, last) in enumerate(((0, 60), (61, 121))):
        states = {last: steps[last]["best"]}
        for i in range(last, first, -1):
            states[i - 1] = steps[i]["records"][states[i]] & 3

        for i in range(first, last + 1):
            state = states[i]
            fields = record_fields(steps[i]["records"][state])
            inner = 2 * fields["slicer_code"]

            # Step whose compare decides this symbol's subset
            contest_step = i + 2 if mod == GMSK else i + 1
            contest = None
            if contest_step <= last:
                contest = record_fields(steps[contest_step]["records"][states[contest_step]])

            if mod == GMSK:
                n = state & 1
                alternative = n ^ 1
            else:
                n = state + 4 * fields["pt"]
                if contest is not None:
                    runner = contest["runner"]
                    alternative = runner + 4 * record_fields(steps[i]["records"][runner])["pt"]

            word = 0
            for bit_index in range(BITS_PER_SYMBOL[mod]):
                bit = (n >> bit_index) & 1
                if contest is None:
                    magnitude = 0 if bit_index < 2 else inner
                else:
                    differs = ((n ^ alternative) >> bit_index) & 1
                    compare = 2 * contest["compare_code"]
                    if bit_index < 2:
                        magnitude = compare if differs else 30
                    else:
                        magnitude = min(compare, inner) if differs else inner
                word |= soft_value(bit, magnitude) << (6 * bit_index)
            word |= fields["best"] << 30
            word |= half << 31
            result[steps[i]["k"]] = (n, word)
    return result


# ----------------------------------------------------------------------------
# Burst
# ----------------------------------------------------------------------------

def process_burst(words, header, tables, lowq_thresh, margin_thresh):
    """Model one burst given its 156 sample words and header fields."""
    y = samples_from_words(words)
    stats = new_stats()
    detection = detect(y, header["tsc"], tables, lowq_thresh, margin_thresh, stats)
    setup, steps = trellis(y, detection, tables, header["tsc"], stats)
    decisions = traceback(steps, detection["mod"])

    hard = [decisions[k][0] for k in DATA_SYMBOLS]
    soft = [decisions[k][1] for k in DATA_SYMBOLS]
    expected = [output_word(detection["lowq"], header, detection["mod"], word) for word in soft]
    return {
        "detection": detection,
        "setup": setup,
        "steps": steps,
        "survivors": survivor_words(steps),
        "hard": hard,
        "soft": soft,
        "expected": expected,
        "stats": stats,
    }


def header_word(header):
    return (header["carrier"] << 6) | (header["tsc"] << 3) | header["timeslot"]


def header_fields(word):
    return {"carrier": (word >> 6) & 0x7F, "tsc": (word >> 3) & 7, "timeslot": word & 7}


def output_word(lowq, header, mod, soft):
    word = soft & 0xFFFFFFFF
    word |= mod << 32
    word |= header["timeslot"] << 34
    word |= header["carrier"] << 37
    word |= lowq << 44
    return word


def taps_word(detection):
    """res_taps bus of the winner: q = a*5 + l, I at q*26, Q at q*26+13."""
    word = 0
    taps = detection["taps"][detection["mod"]]
    for a in range(2):
        for l in range(5):
            q = a * 5 + l
            word |= (taps[a][l][0] & 0x1FFF) << (q * 26)
            word |= (taps[a][l][1] & 0x1FFF) << (q * 26 + 13)
    return word


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            values.extend(int(token, 16) for token in line.split())
    return values


def read_case_inputs(directory, name):
    words = read_hex(os.path.join(directory, name + ".smp"))
    headers = read_hex(os.path.join(directory, name + ".hdr"))
    assert len(words) == BURST_LENGTH * len(headers)
    bursts = []
    for index, header in enumerate(headers):
        bursts.append((words[index * BURST_LENGTH:(index + 1) * BURST_LENGTH], header_fields(header)))
    return bursts


def run_case(directory, name, tables, lowq_thresh, margin_thresh):
    return [process_burst(words, header, tables, lowq_thresh, margin_thresh)
            for words, header in read_case_inputs(directory, name)]

