# ============================================================================
# error_count.py  Hard symbol errors a burst on every generated case
# ============================================================================
import importlib.util
import sys

import gen_cases
import weq_model as model


def load_model(path):
    spec = importlib.util.spec_from_file_location("other_model", path)
    other = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(other)
    return other


def count(module, bursts, tables, thresholds):
    counts = []
    for burst in bursts:
        result = module.process_burst(burst["words"], burst["header"], tables, *thresholds)
        errors = gen_cases.symbol_errors(burst, result)
        counts.append(errors)
    return counts


def text(counts):
    return " ".join("-" if errors is None else str(errors) for errors in counts)


# With a second model file, both models run on the same bursts, this model first.
def main(arguments):
    models = [model] + [load_model(path) for path in arguments]
    totals = [0] * len(models)
    for name, _, _ in gen_cases.CASES:
        bursts, tables, thresholds = gen_cases.build_case(name)
        columns = []
        for position, module in enumerate(models):
            counts = count(module, bursts, tables, thresholds)
            totals[position] += sum(errors or 0 for errors in counts)
            columns.append("%-40s" % text(counts))
        print("%-11s %s" % (name, " | ".join(columns)))
    print("%-11s %s" % ("total", " | ".join("%-40d" % total for total in totals)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
