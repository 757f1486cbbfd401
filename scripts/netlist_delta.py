# ==============================================================================
# netlist_delta.py              Points where two synthesized netlists differ
# ==============================================================================

import argparse
import json
import re
import sys


def expected_points(change, grade):
    """The answer registers that the change drives, as compare points."""
    registers, bits = [], None
    for line in open(change):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "answer":
            registers.append(dict(word.split("=", 1) for word in words[3:] if "=" in word)["register"])
        elif words[0] == "bits" and words[1] == grade:
            bits = [int(word) for word in words[2:]]
    if bits is None:
        sys.exit(f"netlist_delta: {change} gives no bits for grade {grade}")
    points = set()
    for register in registers:
        for name in ([register.replace("BIT", str(bit)) for bit in bits] if "BIT" in register else [register]):
            points.add(f"{name}:data")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report of the register-by-register comparison")
    parser.add_argument("--change", required=True)
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    failures = []
    comparison = report.get("comparison", {})
    if report.get("verdict") != "NOT-EQUIVALENT":
        failures.append(f"verdict {report.get('verdict')}, where the change must make the netlists differ")
    if comparison.get("differences_truncated", True):
        failures.append("the list of differences is cut short or missing")

    # Both netlists hold the same registers and compare points
    for design in report.get("designs", []):
        for part in ("free_variables", "compare_points"):
            one_sided = design.get(part, {}).get("one_sided")
            if one_sided != 0:
                failures.append(f"{design.get('role')}: {one_sided} {part.replace('_', ' ')} on one side only")
    stores = report.get("counted", {}).get("stores", [])
    if len(stores) != 2 or stores[0] != stores[1]:
        failures.append(f"register counts differ: {stores}")

    found = set()
    for difference in comparison.get("differences", []):
        if difference["golden"] != difference["candidate"]:
            failures.append(f"difference pairs {difference['golden']} with {difference['candidate']}")
        found.add(difference["golden"])
    expected = expected_points(args.change, args.grade)
    for point in sorted(found - expected):
        failures.append(f"{point} differs and is outside the change")
    for point in sorted(expected - found):
        failures.append(f"{point} is driven by the change and does not differ")

    print(f"netlist delta: {comparison.get('compare_points_compared')} compare points, "
          f"{stores[0] if stores else '?'} registers, {len(found)} differ: "
          + ", ".join(sorted(found, key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])))
    for failure in failures:
        print(f"netlist delta: FAIL {failure}")
    print(f"netlist delta: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
