# ============================================================================
# gen_cases.py  Test case generator for Wetherby-EQ
# ============================================================================

import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import weq_model as model

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

DEFAULT_LOWQ_THRESH = 0xFFFFFFFF
DEFAULT_MARGIN_THRESH = 0

SCALE = (1.0, 1.0, 1.0 / np.sqrt(10.0), 1.0 / np.sqrt(20.0))
FULL_SCALE_PEAK = 1900.0


# ----------------------------------------------------------------------------
# Burst synthesis
# ----------------------------------------------------------------------------

def symbol_value(mod, n):
    if mod == model.PSK8:
        return np.exp(1j * np.pi / 4 * n)
    A = model.point(mod, n)
    return complex(A[1], A[2])


def transmit(mod, tsc, tables, symbols):
    """Transmitted symbols x[k] of one burst, before the channel."""
    phi = model.ROTATION_INDEX[mod] * np.pi / 8
    bits = tables.sequence[tsc][mod]
    points = tables.maps[mod]
    x = np.zeros(model.BURST_LENGTH, dtype=complex)
    for k in range(model.BURST_LENGTH):
        rotation = np.exp(1j * phi * k)
        if 61 <= k <= 86:
            p = points[bits[k - 61]]
            x[k] = complex(p[0], p[1]) / 64.0 * rotation
        elif k <= 147:
            x[k] = SCALE[mod] * symbol_value(mod, symbols[k]) * rotation
    return x


def quantize(y, peak):
    """Scale to the given peak, round and saturate to 12 bits."""
    largest = max(np.abs(y.real).max(), np.abs(y.imag).max())
    scale = peak / largest if largest > 0 else 0.0
    scaled = y * scale
    real = np.clip(np.floor(scaled.real + 0.5), -2048, 2047).astype(int)
    imag = np.clip(np.floor(scaled.imag + 0.5), -2048, 2047).astype(int)
    return [(int(real[k]), int(imag[k])) for k in range(len(y))]


def make_burst(rng, mod, tsc, channels, snr_db, tables, peak=FULL_SCALE_PEAK,
               timeslot=0, carrier=0):
    symbols = np.zeros(model.BURST_LENGTH, dtype=int)
    symbols[model.DATA_SYMBOLS] = rng.integers(0, 1 << model.BITS_PER_SYMBOL[mod], len(model.DATA_SYMBOLS))
    x = transmit(mod, tsc, tables, symbols)

    antennas = []
    for taps in channels:
        y = np.convolve(x, np.asarray(taps, dtype=complex))[:model.BURST_LENGTH]
        if snr_db is not None:
            power = np.mean(np.abs(y[:148]) ** 2) / 10.0 ** (snr_db / 10.0)
            noise = rng.standard_normal(model.BURST_LENGTH) + 1j * rng.standard_normal(model.BURST_LENGTH)
            y = y + np.sqrt(power / 2.0) * noise
        antennas.append(quantize(y, peak))

    words = [model.pack_sample(antennas[0][k], antennas[1][k]) for k in range(model.BURST_LENGTH)]
    return {
        "words": words,
        "header": {"carrier": carrier, "tsc": tsc, "timeslot": timeslot},
        "mod": mod,
        "symbols": [int(symbols[k]) for k in model.DATA_SYMBOLS],
        "channels": channels,
        "snr": snr_db,
        "peak": peak,
    }


def raw_burst(samples0, samples1, mod, tsc, timeslot=0, carrier=0):
    words = [model.pack_sample(samples0[k], samples1[k]) for k in range(model.BURST_LENGTH)]
    return {
        "words": words,
        "header": {"carrier": carrier, "tsc": tsc, "timeslot": timeslot},
        "mod": mod,
        "symbols": None,
        "channels": None,
        "snr": None,
        "peak": None,
    }


def random_channel(rng, spread):
    """Up to five taps, decaying power, first tap not much weaker than the peak."""
    while True:
        length = int(rng.integers(1, 6))
        power = np.exp(-np.arange(length) / spread)
        taps = np.sqrt(power / 2.0) * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        if np.abs(taps[0]) ** 2 >= 0.5 * np.max(np.abs(taps) ** 2):
            return [complex(round(t.real, 3), round(t.imag, 3)) for t in taps]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

SNR_RANGE = {model.GMSK: (14, 22), model.PSK8: (20, 27), model.QAM16: (25, 31), model.QAM32: (28, 34)}


def case_workload(tables):
    rng = np.random.default_rng(1001)
    modulations = []
    for block in range(4):
        modulations.extend(rng.permutation(4).tolist())
    bursts = []
    for index, mod in enumerate(modulations):
        low, high = SNR_RANGE[mod]
        snr = round(float(rng.uniform(low, high)), 1)
        channels = [random_channel(rng, float(rng.uniform(0.4, 1.2))) for a in range(2)]
        bursts.append(make_burst(rng, mod, int(rng.integers(0, 8)), channels, snr, tables,
                                 timeslot=index % 8, carrier=int(rng.integers(0, 128))))
    return bursts


def case_gmsk2path(tables):
    rng = np.random.default_rng(1002)
    bursts = []
    paths = ((1, 0.9, 1.0), (2, 0.8, 1.6), (3, 0.7, 3.1), (1, 1.0, 0.0))
    for index, (delay, gain, phase) in enumerate(paths):
        channels = []
        for a in range(2):
            taps = [0j] * (delay + 1)
            taps[0] = np.exp(1j * 0.7 * a)
            taps[delay] = gain * np.exp(1j * (phase + 1.3 * a))
            channels.append(taps)
        bursts.append(make_burst(rng, model.GMSK, index, channels, 20.0, tables,
                                 timeslot=index, carrier=17))
    return bursts


def case_qam(tables):
    rng = np.random.default_rng(1003)
    bursts = []
    for index, mod in enumerate((model.QAM16, model.QAM32, model.QAM16, model.QAM32, model.QAM16, model.QAM32)):
        channels = [random_channel(rng, 0.6) for a in range(2)]
        bursts.append(make_burst(rng, mod, (index * 3) % 8, channels, 32.0, tables,
                                 timeslot=(index + 2) % 8, carrier=100 + index))
    return bursts


def case_fullscale(tables):
    rng = np.random.default_rng(1004)
    bursts = []

    # Overdriven bursts: clipped at both rails
    settings = (
        (model.PSK8, [[1.0], [0.6 - 0.8j]], 2600.0),
        (model.QAM16, [[1.0, 0.9j, -0.8, 0.7j, 0.6], [0.8, -0.7, 0.6j, -0.5, 0.4j]], 2700.0),
        (model.GMSK, [[1.0], [1j]], 2048.0),
        (model.QAM32, [[1.0, 0.5 - 0.5j, 0.3j], [-1.0j, 0.6, 0.2]], 2500.0),
    )
    for index, (mod, channels, peak) in enumerate(settings):
        bursts.append(make_burst(rng, mod, (index + 4) % 8, channels, 35.0, tables, peak=peak,
                                 timeslot=index, carrier=127))

    # Rail-to-rail random pattern on every component
    rails = rng.choice([-2048, 2047], size=(4, model.BURST_LENGTH))
    samples0 = [(int(rails[0][k]), int(rails[1][k])) for k in range(model.BURST_LENGTH)]
    samples1 = [(int(rails[2][k]), int(rails[3][k])) for k in range(model.BURST_LENGTH)]
    bursts.append(raw_burst(samples0, samples1, None, 0, timeslot=7, carrier=127))
    return bursts


def case_tie(tables):
    zero = [(0, 0)] * model.BURST_LENGTH
    bursts = [raw_burst(zero, zero, None, 2, timeslot=0, carrier=0)]

    # Small random samples, searched for an exact tie won by a code above 0
    rng = np.random.default_rng(1005)
    while True:
        values = rng.integers(-3, 4, size=(4, model.BURST_LENGTH))
        samples0 = [(int(values[0][k]), int(values[1][k])) for k in range(model.BURST_LENGTH)]
        samples1 = [(int(values[2][k]), int(values[3][k])) for k in range(model.BURST_LENGTH)]
        detection = model.detect([samples0, samples1], 6, tables, DEFAULT_LOWQ_THRESH, DEFAULT_MARGIN_THRESH)
        totals = detection["totals"]
        winner = detection["mod"]
        tied = [m for m in range(4) if totals[m] == totals[winner]]
        if winner > 0 and len(tied) == 2:
            break
    bursts.append(raw_burst(samples0, samples1, None, 6, timeslot=1, carrier=1))
    return bursts


def case_lowq(tables):
    rng = np.random.default_rng(1006)
    return [
        make_burst(rng, model.PSK8, 1, [[1.0, 0.3j], [0.8j, -0.2]], 30.0, tables, timeslot=0, carrier=40),
        make_burst(rng, model.QAM16, 1, [[1.0, 0.3j], [0.8j, -0.2]], 3.0, tables, timeslot=1, carrier=40),
        make_burst(rng, model.GMSK, 1, [[1.0, 0.3j], [0.8j, -0.2]], 20.0, tables, peak=40.0,
                   timeslot=2, carrier=40),
    ]


def case_short4(tables):
    rng = np.random.default_rng(1007)
    bursts = []
    for index, (tsc, mod) in enumerate(((1, model.GMSK), (4, model.PSK8), (6, model.QAM16), (7, model.QAM32))):
        channels = [[1.0, 0.4 - 0.2j], [0.7j, 0.3]]
        bursts.append(make_burst(rng, mod, tsc, channels, 30.0, tables, timeslot=index, carrier=3 + index))
    return bursts


TABLEWRITE_TSC = 5
TABLEWRITE_SEQUENCES = (3, 7, 0, 6)
TABLEWRITE_MAPS = (
    ((0, 64), (0, -64)),
    ((45, 45), (-45, -45)),
    ((-64, 0), (64, 0)),
    ((-45, 45), (45, -45)),
)


def tablewrite_tables():
    tables = model.Tables()
    for m in range(4):
        tables.sequence[TABLEWRITE_TSC][m] = model.bits_from_string(model.GSM_TSC[TABLEWRITE_SEQUENCES[m]])
        tables.maps[m] = TABLEWRITE_MAPS[m]
    return tables


def case_tablewrite(tables):
    rng = np.random.default_rng(1008)
    bursts = []
    for index, mod in enumerate((model.GMSK, model.PSK8, model.QAM16, model.QAM32)):
        channels = [[1.0, 0.3 + 0.3j], [-0.6j, 0.4]]
        bursts.append(make_burst(rng, mod, TABLEWRITE_TSC, channels, 30.0, tables, timeslot=index, carrier=55))
    bursts.append(make_burst(rng, model.PSK8, 2, [[1.0, 0.3 + 0.3j], [-0.6j, 0.4]], 30.0, tables,
                             timeslot=4, carrier=55))
    return bursts


TAPSAT_MAP = ((127, 127), (-128, -128))


def tapsat_tables():
    tables = model.Tables()
    tables.maps = [TAPSAT_MAP] * 4
    return tables


def case_tapsat(tables):
    rng = np.random.default_rng(1009)
    bursts = [make_burst(rng, model.GMSK, 0, [[1.0], [0.7 + 0.7j]], 40.0, tables,
                         peak=2047.0, timeslot=6, carrier=99)]

    # Overdriven five-tap burst, searched so that the trellis saturates z
    channels = [[1.0, 0.9j, -0.8, 0.7j, 0.6], [0.8, -0.7, 0.6j, -0.5, 0.4j]]
    while True:
        burst = make_burst(rng, model.QAM32, 0, channels, 40.0, tables, peak=2600.0,
                           timeslot=7, carrier=99)
        result = model.process_burst(burst["words"], burst["header"], tables,
                                     DEFAULT_LOWQ_THRESH, DEFAULT_MARGIN_THRESH)
        if result["stats"]["z_saturated"]:
            break
    bursts.append(burst)
    return bursts


# 8PSK map whose rotated training points fall next to a rounding boundary of
# rot(): I*C - Q*S is 1024*n + 510 at training symbols 1, 9, 17 and 25 of code 7
ROUNDING_TSC = 7
ROUNDING_MAP = ((65, -5), (-65, 5))


def rounding_tables():
    tables = model.Tables()
    tables.maps[model.PSK8] = ROUNDING_MAP
    return tables


def case_rounding(tables):
    rng = np.random.default_rng(1010)
    bursts = []
    for index in range(4):
        channels = [random_channel(rng, 0.8) for a in range(2)]
        bursts.append(make_burst(rng, model.PSK8, ROUNDING_TSC, channels, 27.0, tables,
                                 timeslot=index, carrier=70 + index))
    return bursts


# Low-level bursts whose trellis samples are moved onto the rounding boundary
# of the derotation. At angles that are odd multiples of pi/4 the real part
# I*C - Q*S is 1024*n + 512, exactly half way, so a sum that is one or two
# units short rounds the other way.
HALFWAY_PEAK = 150.0
HALFWAY_REACH = 24


def halfway_sample(sample, n):
    """Nearest sample, at most HALFWAY_REACH on each axis, whose rot() by n lies half way."""
    best = None
    for offset_i in range(-HALFWAY_REACH, HALFWAY_REACH + 1):
        for offset_q in range(-HALFWAY_REACH, HALFWAY_REACH + 1):
            i = sample[0] + offset_i
            q = sample[1] + offset_q
            if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
                continue
            if (i * model.COS[n] - q * model.SIN[n]) % 1024 != 512:
                continue
            distance = offset_i * offset_i + offset_q * offset_q
            if best is None or distance < best[0]:
                best = (distance, (i, q))
    return sample if best is None else best[1]


def case_rotation(tables):
    rng = np.random.default_rng(1014)
    bursts = []
    for index, mod in enumerate((model.PSK8, model.QAM16, model.QAM32)):
        channels = [random_channel(rng, 0.8) for a in range(2)]
        burst = make_burst(rng, mod, int(rng.integers(0, 8)), channels, 30.0, tables, peak=HALFWAY_PEAK,
                           timeslot=index, carrier=20 + index)
        P = model.ROTATION_INDEX[mod]
        y = model.samples_from_words(burst["words"])
        for k in list(model.LEFT_SYMBOLS) + list(model.RIGHT_SYMBOLS):
            n = (-P * (k - 61)) % 16
            if n % 4 == 2:
                for a in range(2):
                    y[a][k] = halfway_sample(y[a][k], n)
        burst["words"] = [model.pack_sample(y[0][k], y[1][k]) for k in range(model.BURST_LENGTH)]
        bursts.append(burst)
    return bursts


# Decaying channel: a backward recursion would decide on the weakest tap
DECAY_CHANNEL = (1.0, 0.5, 0.25, 0.1, 0.05)


def case_decay(tables):
    rng = np.random.default_rng(1011)
    bursts = []
    for index, mod in enumerate((model.PSK8, model.GMSK, model.PSK8, model.GMSK)):
        rotation = np.exp(1j * (0.9 + index))
        channels = [list(DECAY_CHANNEL), [tap * rotation for tap in DECAY_CHANNEL]]
        bursts.append(make_burst(rng, mod, (2 * index + 1) % 8, channels, 40.0, tables,
                                 timeslot=index, carrier=80 + index))
    return bursts


def interfered_burst(rng, tsc, channels, interferer_tsc, interferer_channels, sir_db, tables,
                     timeslot, carrier):
    """GMSK burst at full scale with a co-channel GMSK interferer and no noise."""
    symbols = np.zeros(model.BURST_LENGTH, dtype=int)
    symbols[model.DATA_SYMBOLS] = rng.integers(0, 2, len(model.DATA_SYMBOLS))
    interferer_symbols = rng.integers(0, 2, model.BURST_LENGTH)
    x = transmit(model.GMSK, tsc, tables, symbols)
    xi = transmit(model.GMSK, interferer_tsc, tables, interferer_symbols)
    xi = xi * np.exp(1j * float(rng.uniform(0, 2 * np.pi)))

    antennas = []
    for taps, interferer_taps in zip(channels, interferer_channels):
        y = np.convolve(x, np.asarray(taps, dtype=complex))[:model.BURST_LENGTH]
        yi = np.convolve(xi, np.asarray(interferer_taps, dtype=complex))[:model.BURST_LENGTH]
        gain = np.sqrt(np.mean(np.abs(y[:148]) ** 2) / np.mean(np.abs(yi[:148]) ** 2) / 10.0 ** (sir_db / 10.0))
        antennas.append(quantize(y + gain * yi, 2047.0))

    words = [model.pack_sample(antennas[0][k], antennas[1][k]) for k in range(model.BURST_LENGTH)]
    return {
        "words": words,
        "header": {"carrier": carrier, "tsc": tsc, "timeslot": timeslot},
        "mod": model.GMSK,
        "symbols": [int(symbols[k]) for k in model.DATA_SYMBOLS],
        "channels": channels,
        "snr": None,
        "peak": 2047.0,
    }


def gmsk_half_contest(setup, symbols, F0, Fw0, Fc0):
    """GMSK recursion of one half with every branch formed. Returns the winners,
    the steps at which a branch that does not exist would have won with its own
    metric, and the largest lead of a winner over a forbidden predecessor's
    state metric."""
    u = setup["u"]
    Q = setup["Q"]
    R = setup["R"]
    stats = model.new_stats()
    metric = [0] * 4
    F = [[list(F0[a]) for a in range(2)] for s in range(4)]
    Fw = [list(Fw0) for s in range(4)]
    Fc = [list(Fc0) for s in range(4)]
    predecessor = [None] * 4
    into = [None] * 4
    winners = []
    own_wins = 0
    lead = 0
    symbols = list(symbols)

    for position, k in enumerate(symbols):
        Z = []
        w = []
        for s in range(4):
            if predecessor[s] is None:
                terms = model.predecessor_terms(setup, k, [F[s][a][0] for a in range(2)], Fc[s][0], Fw[s][0],
                                                stats)
            else:
                terms = following_terms[predecessor[s]]
            E, c, omega = terms
            Z.append(model.expanded_energy(setup, E, c, into[s]))
            w.append(model.csat(model.combined_difference(setup, omega, into[s]), model.COMBINED_BITS))
        if position + 1 < len(symbols):
            following_terms = [model.predecessor_terms(setup, symbols[position + 1], [F[s][a][1] for a in range(2)],
                                                       Fc[s][1], Fw[s][1], stats) for s in range(4)]

        new_metric = [0] * 4
        new_F = [None] * 4
        new_Fw = [None] * 4
        new_Fc = [None] * 4
        step_winners = []
        own = False
        for t in range(4):
            sign = 1 - 2 * (t & 1)
            candidate = [(metric[s] + Z[s] + setup["G"] - 2 * sign * w[s][0]) & model.METRIC_MASK
                         for s in range(4)]
            existing = [s for s in range(4) if (t >> 1) == (s & 1)]
            winner = existing[0]
            if model.less(candidate[existing[1]], candidate[winner]):
                winner = existing[1]
            for s in range(4):
                if s not in existing:
                    own = own or model.less(candidate[s], candidate[winner])
                    difference = (candidate[winner] - metric[s]) & model.METRIC_MASK
                    lead = max(lead, difference - (model.METRIC_MASK + 1) if difference >= model.METRIC_HALF
                               else difference)
            step_winners.append(winner)
            new_metric[t] = candidate[winner]
            A = (False, sign, 0)
            bits = model.FEEDBACK_BITS
            product = (sign, 0)
            new_F[t] = [[None, model.cadd(F[winner][a][2], model.cmul(u[a][2], product)),
                         model.csat(model.cadd(F[winner][a][3], model.cmul(u[a][3], product)), bits),
                         model.cmul(u[a][4], product)] for a in range(2)]
            new_Fw[t] = [None, model.cadd(Fw[winner][2], model.cmul(Q[2], product)),
                         model.csat(model.cadd(Fw[winner][3], model.cmul(Q[3], product)), bits),
                         model.cmul(Q[4], product)]
            new_Fc[t] = [None, model.cadd(Fc[winner][2], model.cmul(R[2], product)),
                         model.csat(model.cadd(Fc[winner][3], model.cmul(R[3], product)), bits),
                         model.cmul(R[4], product)]
            into[t] = A
        winners.append(step_winners)
        own_wins += int(own)
        metric = new_metric
        F = new_F
        Fw = new_Fw
        Fc = new_Fc
        predecessor = step_winners
    return winners, own_wins, lead


def gmsk_forbidden_wins(burst, tables):
    """Both halves of a GMSK burst; the winners must equal the model's predecessors."""
    result = model.process_burst(burst["words"], burst["header"], tables, DEFAULT_LOWQ_THRESH,
                                 DEFAULT_MARGIN_THRESH)
    assert result["detection"]["mod"] == model.GMSK
    setup = model.trellis_setup(model.samples_from_words(burst["words"]), result["detection"])
    zero_F = [[(0, 0)] * 4 for a in range(2)]
    left = gmsk_half_contest(setup, model.LEFT_SYMBOLS, zero_F, [(0, 0)] * 4, [(0, 0)] * 4)
    F, Fw, Fc = model.right_half_feedback(setup, tables, burst["header"]["tsc"])
    right = gmsk_half_contest(setup, model.RIGHT_SYMBOLS, F, Fw, Fc)
    winners = left[0] + right[0]
    agree = all(winners[i][t] == result["steps"][i]["records"][t] & 3 for i in range(len(winners)) for t in range(4))
    return {"agree": agree, "own": left[1] + right[1], "lead": max(left[2], right[2])}


# Two equal paths give the largest spread of the state metrics found at full scale
def case_gmskspread(tables):
    rng = np.random.default_rng(1012)
    settings = ((2, [[1.0, 1.0], [1.0, -1.0]], 10.0), (5, [[1.0, 0.9j], [0.8j, 1.0]], 3.0))
    bursts = []
    for index, (interferer_tsc, channels, sir_db) in enumerate(settings):
        while True:
            burst = interfered_burst(rng, index, channels, interferer_tsc, [[0.8, 0.3], [0.5j, 0.4]], sir_db,
                                     tables, timeslot=index, carrier=90 + index)
            detection = model.detect(model.samples_from_words(burst["words"]), index, tables,
                                     DEFAULT_LOWQ_THRESH, DEFAULT_MARGIN_THRESH)
            if detection["mod"] == model.GMSK and gmsk_forbidden_wins(burst, tables)["own"] > 0:
                break
        bursts.append(burst)
    return bursts


# Bursts whose first tap is almost nil, so that the normalization shift is
# small and the later taps are large against it. They are searched so that
# every saturating sum of the trellis reaches its limit at least once.
SATURATE_KINDS = ("cross_saturated", "combined_saturated", "feedback_saturated")


def case_saturate(tables):
    rng = np.random.default_rng(1013)
    bursts = []
    seen = set()
    for index in range(200):
        mod = (model.PSK8, model.QAM16, model.QAM32)[index % 3]
        channels = []
        for a in range(2):
            later = rng.uniform(0.5, 1.0, 4) * np.exp(1j * rng.uniform(0.0, 2.0 * np.pi, 4))
            channels.append([0.02] + [complex(round(t.real, 3), round(t.imag, 3)) for t in later])
        burst = make_burst(rng, mod, index % 8, channels, 40.0, tables,
                           peak=float(rng.uniform(1500.0, 3000.0)), timeslot=5, carrier=61)
        result = model.process_burst(burst["words"], burst["header"], tables,
                                     DEFAULT_LOWQ_THRESH, DEFAULT_MARGIN_THRESH)
        kinds = set(kind for kind in SATURATE_KINDS if result["stats"][kind])
        if kinds - seen:
            bursts.append(burst)
            seen |= kinds
        if seen == set(SATURATE_KINDS):
            return bursts
    raise RuntimeError("saturate: limits not all reached, found " + ", ".join(sorted(seen)))


CASES = (
    ("workload", case_workload, model.Tables),
    ("gmsk2path", case_gmsk2path, model.Tables),
    ("qam", case_qam, model.Tables),
    ("fullscale", case_fullscale, model.Tables),
    ("tie", case_tie, model.Tables),
    ("lowq", case_lowq, model.Tables),
    ("short4", case_short4, model.Tables),
    ("tablewrite", case_tablewrite, tablewrite_tables),
    ("tapsat", case_tapsat, tapsat_tables),
    ("rounding", case_rounding, rounding_tables),
    ("decay", case_decay, model.Tables),
    ("gmskspread", case_gmskspread, model.Tables),
    ("saturate", case_saturate, model.Tables),
    ("rotation", case_rotation, model.Tables),
)


def lowq_thresholds(bursts, tables):
    """Energy threshold between the clean and the noisy burst, margin threshold above the weak burst."""
    totals = []
    margins = []
    for burst in bursts:
        y = model.samples_from_words(burst["words"])
        detection = model.detect(y, burst["header"]["tsc"], tables, DEFAULT_LOWQ_THRESH, DEFAULT_MARGIN_THRESH)
        totals.append(detection["totals"][detection["mod"]])
        margins.append(detection["second"] - detection["totals"][detection["mod"]])
    assert max(totals[0], totals[2]) < totals[1]
    assert margins[2] < margins[0]
    return (max(totals[0], totals[2]) + totals[1]) // 2, (margins[2] + margins[0]) // 2


def build_case(name):
    """Bursts, tables and thresholds of one case, identical on every call."""
    for case_name, function, table_function in CASES:
        if case_name == name:
            tables = table_function()
            bursts = function(tables)
            thresholds = (DEFAULT_LOWQ_THRESH, DEFAULT_MARGIN_THRESH)
            if name == "lowq":
                thresholds = lowq_thresholds(bursts, tables)
            return bursts, tables, thresholds
    raise KeyError(name)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(directory, name, bursts, tables, thresholds):
    results = [model.process_burst(burst["words"], burst["header"], tables, *thresholds) for burst in bursts]

    write_lines(os.path.join(directory, name + ".smp"),
                ["%012x" % word for burst in bursts for word in burst["words"]])
    write_lines(os.path.join(directory, name + ".hdr"),
                ["%04x" % model.header_word(burst["header"]) for burst in bursts])
    write_lines(os.path.join(directory, name + ".exp"),
                ["%012x" % word for result in results for word in result["expected"]])
    det_lines = []
    for result in results:
        detection = result["detection"]
        energies = [detection["energies"][j >> 1][j & 1] for j in range(8)]
        det_lines.append(" ".join(["%08x" % detection["mod"]] + ["%08x" % e for e in energies]))
    write_lines(os.path.join(directory, name + ".det"), det_lines)
    write_lines(os.path.join(directory, name + ".tap"),
                ["%065x" % model.taps_word(result["detection"]) for result in results])
    write_lines(os.path.join(directory, name + ".srv"),
                ["%08x" % word for result in results for word in result["survivors"]])
    return results


def symbol_errors(burst, result):
    if burst["symbols"] is None:
        return None
    return sum(int(h != t) for h, t in zip(result["hard"], burst["symbols"]))


def readme_text(summaries):
    lines = []
    lines.append(".. " + "=" * 76)
    lines.append(".. README.rst  Generated Wetherby-EQ test cases")
    lines.append(".. " + "=" * 76)
    lines.append("")
    lines.append("=================================")
    lines.append("Wetherby-EQ Generated Test Cases")
    lines.append("=================================")
    lines.append("")
    lines.append("Every file in this folder is generated by ``model/gen_cases.py`` from the")
    lines.append("reference model ``model/weq_model.py`` and must not be edited. Run")
    lines.append("``python3 model/gen_cases.py`` to write them again, and")
    lines.append("``python3 model/check_model.py`` to check them.")
    lines.append("")
    lines.append("1. Files")
    lines.append("========")
    lines.append("")
    lines.append("Each case ``NAME`` has the files below. All values are hexadecimal without")
    lines.append("prefix, readable by ``$readmemh``. Bursts follow one another in every file.")
    lines.append("")
    lines.append("=============  ==================  ============================================")
    lines.append("File           Lines               Content")
    lines.append("=============  ==================  ============================================")
    lines.append("``NAME.smp``   156 per burst       sample word, 12 digits, ``smp_data[47:0]``")
    lines.append("``NAME.hdr``   1 per burst         header, 4 digits, bits [12:0]")
    lines.append("``NAME.exp``   116 per burst       expected output word, 12 digits, bits [44:0]")
    lines.append("``NAME.det``   1 per burst         9 words of 8 digits: ``mw``, then ``E[m][a]``")
    lines.append("``NAME.tap``   1 per burst         ``res_taps[259:0]``, 65 digits")
    lines.append("``NAME.srv``   244 per burst       survivor word at address 0 to 243, 8 digits")
    lines.append("=============  ==================  ============================================")
    lines.append("")
    lines.append("The header word packs the fields as follows.")
    lines.append("")
    lines.append("=======  ================")
    lines.append("Bits     Field")
    lines.append("=======  ================")
    lines.append("[2:0]    ``smp_timeslot``")
    lines.append("[5:3]    ``smp_tsc``")
    lines.append("[12:6]   ``smp_carrier``")
    lines.append("=======  ================")
    lines.append("")
    lines.append("The expected output word packs one accepted soft word with its tags. It")
    lines.append("has 45 bits and is written with 12 digits, bits [47:45] zero.")
    lines.append("")
    lines.append("=======  =================")
    lines.append("Bits     Field")
    lines.append("=======  =================")
    lines.append("[31:0]   ``soft_data``")
    lines.append("[33:32]  ``soft_mod``")
    lines.append("[36:34]  ``soft_timeslot``")
    lines.append("[43:37]  ``soft_carrier``")
    lines.append("[44]     ``soft_lowq``")
    lines.append("=======  =================")
    lines.append("")
    lines.append("``soft_sob`` is set on the first of the 116 words of a burst and ``soft_eob``")
    lines.append("on the last. A ``.det`` line holds the detected modulation code, then the")
    lines.append("residual energies in job order ``E[0][0]``, ``E[0][1]``, ``E[1][0]`` to")
    lines.append("``E[3][1]``. The ``.tap`` and ``.srv`` files are for unit tests of the")
    lines.append("detector, trellis and traceback.")
    lines.append("")
    lines.append("2. Registers")
    lines.append("============")
    lines.append("")
    lines.append("Every case except ``tablewrite``, ``tapsat`` and ``rounding``")
    lines.append("runs with the default training tables: for each training code and")
    lines.append("hypothesis the GSM normal-burst training sequence of that code (3GPP TS")
    lines.append("45.002, section 5.2.3), and for each hypothesis the map p0 = (64, 0),")
    lines.append("p1 = (-64, 0). The thresholds of each case are listed below and must be")
    lines.append("written before its first burst unless they equal the reset values.")
    lines.append("")
    lines.append("============  ================  =================")
    lines.append("Case          ``LOWQ_THRESH``   ``MARGIN_THRESH``")
    lines.append("============  ================  =================")
    for summary in summaries:
        lines.append("%-12s  ``%08x``      ``%08x``" % (summary["name"], summary["thresholds"][0],
                                                     summary["thresholds"][1]))
    lines.append("============  ================  =================")
    lines.append("")
    lines.append("The ``tablewrite`` case needs these table values written before its first")
    lines.append("burst. A sequence word holds training symbol i in bit i. A map word holds")
    lines.append("p0 I in [7:0], p0 Q in [15:8], p1 I in [23:16] and p1 Q in [31:24].")
    lines.append("")
    lines.append("=====================  ==============")
    lines.append("Entry                  Value")
    lines.append("=====================  ==============")
    tables = tablewrite_tables()
    for m in range(4):
        word = model.bits_to_word(tables.sequence[TABLEWRITE_TSC][m])
        lines.append("sequence tsc %d, m %d    ``%07x``" % (TABLEWRITE_TSC, m, word))
    for m in range(4):
        lines.append("map m %d                ``%08x``" % (m, model.map_to_word(tables.maps[m])))
    lines.append("=====================  ==============")
    lines.append("")
    lines.append("The ``tapsat`` case needs the maps of all four hypotheses")
    lines.append("written to ``%08x`` before its first burst, with the sequences at" %
                 model.map_to_word(TAPSAT_MAP))
    lines.append("their default.")
    lines.append("")
    lines.append("The ``rounding`` case needs the map of hypothesis 1 written to")
    lines.append("``%08x`` before its first burst, with every other map and the sequences" %
                 model.map_to_word(ROUNDING_MAP))
    lines.append("at their default.")
    lines.append("")
    lines.append("3. Cases")
    lines.append("========")
    lines.append("")
    lines.append("The bursts of every case are listed below. ``tx`` is the transmitted")
    lines.append("modulation, ``mw`` the detected one, ``SNR`` the signal-to-noise ratio per")
    lines.append("antenna in dB and ``errors`` the hard-decision symbol errors out of 116.")
    for summary in summaries:
        lines.append("")
        lines.append(summary["name"])
        lines.append("-" * len(summary["name"]))
        lines.append("")
        lines.extend(summary["text"])
        lines.append("")
        lines.append("=====  ===  =======  ======  =====  =====  ====  ======  ====================")
        lines.append("Burst  tsc  slot     tx      mw     lowq   SNR   errors  saturation")
        lines.append("=====  ===  =======  ======  =====  =====  ====  ======  ====================")
        for row in summary["rows"]:
            lines.append("%-5d  %-3d  %-7d  %-6s  %-5s  %-5d  %-4s  %-6s  %s" % row)
        lines.append("=====  ===  =======  ======  =====  =====  ====  ======  ====================")
    return "\n".join(lines) + "\n"


CASE_TEXT = {
    "workload": [
        "Sixteen bursts, four of each modulation in mixed order, random training",
        "codes and carriers. Each antenna has its own channel of one to five taps",
        "with decaying power and its own noise.",
    ],
    "gmsk2path": [
        "GMSK bursts on two-path channels with the second path 1 to 3 symbols late",
        "and 0.7 to 1.0 times as strong, different on the two antennas.",
    ],
    "qam": [
        "16QAM and 32QAM bursts on short multipath channels at 32 dB.",
    ],
    "fullscale": [
        "Bursts 0 to 3 are driven past full scale and clipped at -2048 and 2047.",
        "Burst 4 holds a random pattern of -2048 and 2047 on every component.",
    ],
    "tie": [
        "Burst 0 is all zero: the four energies tie and GMSK is chosen. Burst 1",
        "holds small random values found by search so that exactly two hypotheses",
        "tie at the lowest energy and the lower code above 0 wins. The margin is 0",
        "and is not below ``MARGIN_THRESH`` = 0.",
    ],
    "lowq": [
        "Burst 0 is clean and not flagged. Burst 1 is at 3 dB and is flagged by",
        "``LOWQ_THRESH``. Burst 2 is weak (peak 40) and is flagged by",
        "``MARGIN_THRESH`` alone.",
    ],
    "short4": [
        "Four bursts with training codes 1, 4, 6 and 7, one per modulation, for reset",
        "and table-write tests.",
    ],
    "tablewrite": [
        "Bursts 0 to 3 use training code 5 with the rewritten sequences and maps of",
        "section 2. Burst 4 uses training code 2, whose sequences keep their default",
        "but whose maps are the rewritten ones.",
    ],
    "tapsat": [
        "Every map is rewritten to a magnitude of 180 (see section 2). The detector",
        "scales its estimate for map points of magnitude 64, so these bursts are not",
        "expected to be detected or decoded correctly. They check saturation",
        "bit-exactly: burst 0 saturates a channel tap, burst 1 is driven past full",
        "scale on a five-tap channel. Both saturate the residual ``r`` of the",
        "trellis against a predecessor.",
    ],
    "rounding": [
        "Four 8PSK bursts with training code 7 and the map of hypothesis 1",
        "rewritten (see section 2). At training symbols 1, 9, 17 and 25 the real",
        "part of rot() before the shift is two below a multiple of 1024, so the",
        "expected words hold only with the rounding constant exact.",
    ],
    "decay": [
        "8PSK and GMSK bursts at 40 dB on the decaying channel (1, 0.5, 0.25, 0.1,",
        "0.05), rotated by a different phase on antenna 1. A trellis that ran the",
        "left half backward would decide on the weakest tap, so every data symbol",
        "must be decided without error.",
    ],
    "gmskspread": [
        "GMSK bursts at full scale with a co-channel GMSK interferer of another",
        "training code, 10 and 3 dB below the wanted signal, and no noise. In both",
        "bursts a GMSK branch that does not exist would have won the compare with",
        "its own metric at some steps.",
    ],
    "saturate": [
        "8PSK, 16QAM and 32QAM bursts at 40 dB on channels whose first tap is 0.02",
        "and whose four later taps are 0.5 to 1.0, so that the normalization shift",
        "is small against the later taps. They are taken in order until the cross",
        "terms, the combined samples and the feedback terms have each saturated at",
        "least once (Block Specification, section 6). The residual ``r`` against a",
        "predecessor does not reach its 14-bit limit on such channels; case",
        "``tapsat`` saturates it.",
    ],
    "rotation": [
        "8PSK, 16QAM and 32QAM bursts at a peak of 150. Where the trellis derotates",
        "a sample by an odd multiple of pi/4, each antenna's sample is moved, by at",
        "most 24 on each axis, to the nearest value whose real part before the",
        "shift of rot() is ``1024*n + 512``, exactly half way. A derotation sum one",
        "or two units short then rounds the other way.",
    ],
}


def saturation_text(stats):
    names = []
    if stats["tap_saturated"]:
        names.append("taps")
    if stats["residual_saturated"]:
        names.append("residual")
    if stats["z_saturated"]:
        names.append("z")
    if stats["cross_saturated"]:
        names.append("Q")
    if stats["combined_saturated"]:
        names.append("w")
    if stats["feedback_saturated"]:
        names.append("F")
    if stats["metric_wrapped"]:
        names.append("wrap")
    return ", ".join(names) if names else "-"


def main():
    directory = os.path.normpath(CASE_DIRECTORY)
    os.makedirs(directory, exist_ok=True)
    summaries = []
    for name, _, _ in CASES:
        bursts, tables, thresholds = build_case(name)
        results = write_case(directory, name, bursts, tables, thresholds)
        rows = []
        for index, (burst, result) in enumerate(zip(bursts, results)):
            detection = result["detection"]
            errors = symbol_errors(burst, result)
            rows.append((
                index,
                burst["header"]["tsc"],
                burst["header"]["timeslot"],
                model.MODULATION_NAMES[burst["mod"]] if burst["mod"] is not None else "-",
                model.MODULATION_NAMES[detection["mod"]],
                detection["lowq"],
                "%g" % burst["snr"] if burst["snr"] is not None else "-",
                str(errors) if errors is not None else "-",
                saturation_text(result["stats"]),
            ))
        summaries.append({"name": name, "thresholds": thresholds, "rows": rows, "text": CASE_TEXT[name]})
        print("%-10s %2d bursts  %s" % (name, len(bursts),
                                        " ".join("%s/%s/%d/%s" % (r[3], r[4], r[5], r[7]) for r in rows)))

    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(readme_text(summaries))


if __name__ == "__main__":
    main()
