# ============================================================================
# check_model.py  Self-test of the Wetherby-EQ reference model
# ============================================================================

import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import weq_model as model

BUILD_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")


def compare_expected(name, expected_path):
    """Model the case's inputs and compare every output word with the file."""
    directory = os.path.normpath(gen_cases.CASE_DIRECTORY)
    _, tables, thresholds = gen_cases.build_case(name)
    words = []
    for result in model.run_case(directory, name, tables, *thresholds):
        words.extend(result["expected"])
    found = model.read_hex(expected_path)

    mismatches = []
    if len(found) != len(words):
        mismatches.append("length %d, model %d" % (len(found), len(words)))
    for index, (value, reference) in enumerate(zip(found, words)):
        if value != reference:
            mismatches.append("word %d: file %012x, model %012x" % (index, value, reference))
    return mismatches


def check_inputs(name, bursts):
    """The case files on disk must be what the generator makes today."""
    directory = os.path.normpath(gen_cases.CASE_DIRECTORY)
    stored = model.read_case_inputs(directory, name)
    assert len(stored) == len(bursts), name + ": burst count differs from the generator"
    for (words, header), burst in zip(stored, bursts):
        assert words == burst["words"], name + ": samples differ from the generator"
        assert header == burst["header"], name + ": header differs from the generator"


def check_clean_channel():
    """Noise-free single-tap bursts decode without a symbol error."""
    rng = np.random.default_rng(2001)
    tables = model.Tables()
    failures = 0
    for mod in range(4):
        for trial in range(4):
            tsc = int(rng.integers(0, 8))
            phase = float(rng.uniform(0, 2 * np.pi))
            channels = [[np.exp(1j * phase)], [0.8 * np.exp(1j * (phase + 2.0))]]
            burst = gen_cases.make_burst(rng, mod, tsc, channels, None, tables)
            result = model.process_burst(burst["words"], burst["header"], tables,
                                         gen_cases.DEFAULT_LOWQ_THRESH, gen_cases.DEFAULT_MARGIN_THRESH)
            errors = gen_cases.symbol_errors(burst, result)
            detected = result["detection"]["mod"]
            if errors or detected != mod:
                failures += 1
                print("clean %s trial %d: detected %s, %d symbol errors" %
                      (model.MODULATION_NAMES[mod], trial, model.MODULATION_NAMES[detected], errors))
        print("clean single-tap %-5s: 4 bursts checked" % model.MODULATION_NAMES[mod])
    return failures


def check_workload():
    """Expected file matches, detection is right, symbol error rate per modulation."""
    directory = os.path.normpath(gen_cases.CASE_DIRECTORY)
    bursts, tables, thresholds = gen_cases.build_case("workload")
    check_inputs("workload", bursts)
    results = model.run_case(directory, "workload", tables, *thresholds)

    failures = 0
    detected = [0] * 4
    sent = [0] * 4
    errors = [0] * 4
    for index, (burst, result) in enumerate(zip(bursts, results)):
        mod = burst["mod"]
        sent[mod] += 1
        if result["detection"]["mod"] == mod:
            detected[mod] += 1
        else:
            failures += 1
            print("workload burst %d: sent %s, detected %s" %
                  (index, model.MODULATION_NAMES[mod], model.MODULATION_NAMES[result["detection"]["mod"]]))
        errors[mod] += gen_cases.symbol_errors(burst, result)

    for mod in range(4):
        symbols = sent[mod] * len(model.DATA_SYMBOLS)
        print("workload %-5s: detected %d/%d, symbol errors %d/%d (SER %.4f)" %
              (model.MODULATION_NAMES[mod], detected[mod], sent[mod], errors[mod], symbols,
               errors[mod] / symbols))

    mismatches = compare_expected("workload", os.path.join(directory, "workload.exp"))
    if mismatches:
        failures += 1
        print("workload.exp: %d mismatches, first %s" % (len(mismatches), mismatches[0]))
    else:
        print("workload.exp: %d words match the model" % (len(bursts) * len(model.DATA_SYMBOLS)))
    return failures


def check_all_cases():
    """Every case's inputs and expected words match the model."""
    directory = os.path.normpath(gen_cases.CASE_DIRECTORY)
    failures = 0
    for name, _, _ in gen_cases.CASES:
        bursts, _, _ = gen_cases.build_case(name)
        check_inputs(name, bursts)
        mismatches = compare_expected(name, os.path.join(directory, name + ".exp"))
        if mismatches:
            failures += 1
            print("%s.exp: %d mismatches, first %s" % (name, len(mismatches), mismatches[0]))
    print("all cases: inputs and expected words %s" % ("match" if failures == 0 else "DIFFER"))
    return failures


def check_decay():
    """Every data symbol of the decaying-channel case is decided as sent."""
    bursts, tables, thresholds = gen_cases.build_case("decay")
    failures = 0
    for index, burst in enumerate(bursts):
        result = model.process_burst(burst["words"], burst["header"], tables, *thresholds)
        errors = gen_cases.symbol_errors(burst, result)
        detected = result["detection"]["mod"]
        print("decay burst %d %-5s: detected %s, %d symbol errors of %d" %
              (index, model.MODULATION_NAMES[burst["mod"]], model.MODULATION_NAMES[detected], errors,
               len(model.DATA_SYMBOLS)))
        if errors or detected != burst["mod"]:
            failures += 1
    return failures


def check_gmsk_spread():
    """In every gmskspread burst a branch that does not exist would have won at some steps."""
    bursts, tables, _ = gen_cases.build_case("gmskspread")
    failures = 0
    for index, burst in enumerate(bursts):
        contest = gen_cases.gmsk_forbidden_wins(burst, tables)
        print("gmskspread burst %d: winners agree with the model %s, steps won by a forbidden branch %d "
              "with its own metric, largest lead %d" % (index, contest["agree"], contest["own"], contest["lead"]))
        if not contest["agree"] or contest["own"] == 0:
            failures += 1
    return failures


def check_wrong_expected():
    """A corrupted expected file must be caught."""
    directory = os.path.normpath(gen_cases.CASE_DIRECTORY)
    build = os.path.normpath(BUILD_DIRECTORY)
    os.makedirs(build, exist_ok=True)
    words = model.read_hex(os.path.join(directory, "workload.exp"))
    words[200] ^= 1 << 7
    wrong_path = os.path.join(build, "workload_wrong.exp")
    with open(wrong_path, "w") as handle:
        handle.write("\n".join("%012x" % word for word in words) + "\n")

    mismatches = compare_expected("workload", wrong_path)
    if mismatches:
        print("corrupted workload.exp rejected as it must be: %s" % mismatches[0])
        return 0
    print("corrupted workload.exp was accepted")
    return 1


MIDWAY_SYMBOL = 30

# (modulation, first label, second label, subset bits that must stay doubtful).
# 8PSK labels that differ in bit 1 alone lie 90 degrees apart, and the subset
# between them always wins, so bit 1 alone is shown on 16QAM.
MIDWAY_CASES = (
    (model.PSK8, 0, 1, (0,)),
    (model.PSK8, 1, 2, (0, 1)),
    (model.QAM16, 9, 11, (1,)),
)


def midway_magnitudes(mod, first, second):
    """Decisions and soft magnitudes of symbols 29 to 31 of a clean burst whose
    symbol 30 lies midway between two points."""
    rng = np.random.default_rng(2002)
    tables = model.Tables()
    symbols = np.zeros(model.BURST_LENGTH, dtype=int)
    symbols[model.DATA_SYMBOLS] = rng.integers(0, 1 << model.BITS_PER_SYMBOL[mod], len(model.DATA_SYMBOLS))
    x = gen_cases.transmit(mod, 3, tables, symbols)
    rotation = np.exp(1j * model.ROTATION_INDEX[mod] * np.pi / 8 * MIDWAY_SYMBOL)
    middle = (gen_cases.symbol_value(mod, first) + gen_cases.symbol_value(mod, second)) / 2.0
    x[MIDWAY_SYMBOL] = gen_cases.SCALE[mod] * middle * rotation
    samples = gen_cases.quantize(x, gen_cases.FULL_SCALE_PEAK)
    words = [model.pack_sample(samples[k], samples[k]) for k in range(model.BURST_LENGTH)]
    header = {"carrier": 0, "tsc": 3, "timeslot": 0}
    result = model.process_burst(words, header, tables, gen_cases.DEFAULT_LOWQ_THRESH,
                                 gen_cases.DEFAULT_MARGIN_THRESH)

    position = model.DATA_SYMBOLS.index(MIDWAY_SYMBOL)
    decisions = []
    for index in (position - 1, position, position + 1):
        word = result["soft"][index]
        magnitudes = [abs(model.to_signed(word >> (6 * bit), 6)) for bit in range(model.BITS_PER_SYMBOL[mod])]
        decisions.append((result["hard"][index], magnitudes))
    return result["detection"]["mod"], decisions


def check_midway():
    """A symbol midway between two points is doubtful in exactly the subset bits
    in which their labels differ, and its clean neighbours stay confident."""
    failures = 0
    for mod, first, second, doubtful in MIDWAY_CASES:
        detected, decisions = midway_magnitudes(mod, first, second)
        decision, magnitudes = decisions[1]
        good = detected == mod and decision in (first, second)
        good = good and all(magnitudes[bit] <= 2 if bit in doubtful else magnitudes[bit] == 30
                            for bit in range(2))
        good = good and all(min(neighbour[1][:2]) >= 6 for neighbour in (decisions[0], decisions[2]))
        print("midway %-5s %2d/%-2d: symbol %d decided %d, magnitudes %s, neighbours %s %s" %
              (model.MODULATION_NAMES[mod], first, second, MIDWAY_SYMBOL, decision, magnitudes,
               decisions[0][1], decisions[2][1]))
        if not good:
            failures += 1
            print("midway %-5s %2d/%-2d: subset bits %s should be doubtful and the others confident" %
                  (model.MODULATION_NAMES[mod], first, second, list(doubtful)))
    return failures


def check_weak():
    """Weak bursts at 40 dB, peak 120 of 2047, decode without a symbol error."""
    rng = np.random.default_rng(2003)
    tables = model.Tables()
    failures = 0
    for mod in range(4):
        errors = 0
        for trial in range(4):
            channels = [gen_cases.random_channel(rng, 0.8) for a in range(2)]
            burst = gen_cases.make_burst(rng, mod, int(rng.integers(0, 8)), channels, 40.0, tables, peak=120.0)
            result = model.process_burst(burst["words"], burst["header"], tables, gen_cases.DEFAULT_LOWQ_THRESH,
                                         gen_cases.DEFAULT_MARGIN_THRESH)
            errors += gen_cases.symbol_errors(burst, result)
            if result["detection"]["mod"] != mod:
                errors += 1
        print("weak %-5s: 4 bursts at peak 120, %d symbol or detection errors" % (model.MODULATION_NAMES[mod], errors))
        failures += int(errors > 0)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="workload", help="case checked by --expected")
    parser.add_argument("--expected", help="check this expected file only")
    arguments = parser.parse_args()

    if arguments.expected:
        mismatches = compare_expected(arguments.case, arguments.expected)
        for line in mismatches[:5]:
            print(line)
        print("FAIL" if mismatches else "PASS")
        return 1 if mismatches else 0

    failures = check_clean_channel()
    failures += check_workload()
    failures += check_all_cases()
    failures += check_decay()
    failures += check_gmsk_spread()
    failures += check_midway()
    failures += check_weak()
    failures += check_wrong_expected()
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
