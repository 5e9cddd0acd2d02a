#!/usr/bin/env python3
# Generate the testbench cases under tests/cases

import argparse
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import cluster_cases  # noqa: E402
import top_cases  # noqa: E402


# Reset sequences by seed: every word phase of a sample reset alone, core resets alone in the middle
# of a word and in the cycles that a word crosses into the core, and both resets together
RESET_STEPS = {
    1: [("smp", 15), ("smp", 0), ("smp", 1), ("core", 7, 2), ("smp", 2), ("both",)],
    2: [("smp", 3), ("smp", 4), ("smp", 5), ("core", 14, 0), ("smp", 6), ("smp_first",)],
    3: [("smp", 7), ("smp", 8), ("smp", 9), ("core", 14, 3), ("smp", 10), ("both",)],
    4: [("smp", 11), ("smp", 12), ("smp", 13), ("core", 14, 6), ("smp", 14), ("smp_first",)],
}


def top_runs(table):
    yield lambda: top_cases.workload(table)
    for seed, steps in RESET_STEPS.items():
        yield lambda seed=seed, steps=steps: top_cases.resets(table, seed, steps)
    yield lambda: top_cases.link(table)
    for seed in (1, 2):
        yield lambda seed=seed: top_cases.race(table, seed)
    yield lambda: top_cases.corners(table)
    yield lambda: top_cases.crossing(table)
    yield lambda: top_cases.reset_pairs(table)
    yield lambda: top_cases.reserved(table)


def cluster_runs(table):
    yield lambda: cluster_cases.basic(table, 1)
    yield lambda: cluster_cases.basic(table, 2)
    yield lambda: cluster_cases.races(table)
    yield lambda: cluster_cases.swap(table)
    yield lambda: cluster_cases.restart(table)
    yield lambda: cluster_cases.overflow(table)
    yield lambda: cluster_cases.credits(table)
    yield lambda: cluster_cases.start(table)
    yield lambda: cluster_cases.handover(table)
    yield lambda: cluster_cases.ahead(table)
    yield lambda: cluster_cases.schedule(table)
    yield lambda: cluster_cases.drain(table)
    yield lambda: cluster_cases.epoch(table)
    yield lambda: cluster_cases.reserved(table)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--only", default="", help="comma-separated case names to write")
    args = parser.parse_args()
    command = "model/gen_cases.py"
    table = cases.write_samples(args.root, command)
    print("samples: %d positions in %s" % (len(table), cases.SAMPLES_FILE))
    only = [name for name in args.only.split(",") if name]
    written = set()
    for build in list(top_runs(table)) + list(cluster_runs(table)):
        started = time.time()
        case_set = build()
        if only and case_set.name not in only:
            continue
        words, tracks, entries = case_set.write(args.root, command, table)
        written.add(case_set.name)
        print("%-22s %6d script words %6d tracks %6d records  (%.1f s)"
              % (case_set.name, words, tracks, entries, time.time() - started))

    # Remove cases that this generator wrote earlier and no longer makes
    if not only:
        directory = os.path.join(args.root, "tests", "cases")
        for name in sorted(os.listdir(directory)):
            script = os.path.join(directory, name, "script.hex")
            if name in written or not os.path.isfile(script):
                continue
            with open(script) as f:
                first = f.readline()
            if first.startswith(cases.generated_line(command)):
                shutil.rmtree(os.path.join(directory, name))
                print("%-22s removed" % name)


if __name__ == "__main__":
    main()
