#!/usr/bin/env python3
# ==============================================================================
# workload_power.py             Power of the whole workload run against its limit
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import ReportError, parse_report  # noqa: E402

# The sign-off takes power over the workload's burst, where the IR allowance
# is set, so the limits of the whole run stand here. Release 1.2's 36.64 and
# 38.23 mW plus 2% at four and six lanes, and at eight lanes the six-lane
# 35.96 mW of release 1.5 plus its 1.68 mW step from four lanes, plus 2%.
LIMITS_MW = {"lanes4": 37.4, "lanes6": 39.0, "lanes8": 38.4}
MIN_ANNOTATED_PCT = 95.0


def main():
    parser = argparse.ArgumentParser(description="Whole-run workload power against its limit.")
    parser.add_argument("--report", required=True, help="power analysis of the whole run at the typical corner")
    parser.add_argument("--grade", required=True, choices=sorted(LIMITS_MW))
    parser.add_argument("--limit-mw", type=float, help="a limit other than the grade's")
    args = parser.parse_args()

    limit = args.limit_mw if args.limit_mw is not None else LIMITS_MW[args.grade]
    try:
        report = parse_report(args.report)
    except ReportError as error:
        print(f"workload power: FAIL, {error}")
        return 1
    total = report["groups"]["Total"][3] * 1e3
    macros = report["groups"]["Macro"][3] * 1e3
    annotated = report["annotated_pct"]
    failures = []
    if annotated < MIN_ANNOTATED_PCT:
        failures.append(f"{annotated:.1f}% of the pins annotated, under {MIN_ANNOTATED_PCT:.0f}%")
    if total > limit:
        failures.append(f"{total:.2f} mW over {limit:.1f} mW")
    print(f"workload power of {args.grade}: {total:.2f} mW, macros {macros:.2f} mW, "
          f"{annotated:.1f}% of the pins annotated, at most {limit:.1f} mW")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"workload power: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
