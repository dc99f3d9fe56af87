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
    failures += check_wrong_expected()
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
