#!/usr/bin/env python3
# ==============================================================================
# make_save_cases.py     Bench cases around a quiet run's save
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import make_cases
import case_save

make_cases.COMMAND = "python3 tests/review_save/make_save_cases.py"

KINDS = {
    "save_guard":        case_save.guard_case,
    "save_ahead1":       lambda case: case_save.ahead_case(case, range(33, 141), (1,)),
    "save_ahead":        lambda case: case_save.ahead_case(case, range(33, 141, 4), (2, 3, 4)),
    "save_refused":      case_save.refused_case,
    "save_refused_idle": case_save.refused_idle_case,
    "save_paced":        case_save.paced_case,
    "save_paced_even":   lambda case: case_save.paced_case(case, (16, 20, 22)),
    "save_paced_full":   lambda case: case_save.paced_case(case, (26,), (1,)),
}


def build(name):
    kind, lanes = name.rsplit("_lanes", 1)
    lanes = int(lanes)
    seed = 4500 + 10 * len(kind) + lanes
    case = make_cases.Case(name, seed, "save of a quiet run, " + kind, lanes)
    return KINDS[kind](case)


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases around the save of a quiet run.")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+", help="KIND_lanesN")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in args.names:
        case = build(name)
        case.write(args.out)
        print("%-24s %6d records %6d words  about %d cycles"
              % (case.name, len(case.script), len(case.expect), case.clock_estimate))


if __name__ == "__main__":
    main()
