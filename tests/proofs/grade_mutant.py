#!/usr/bin/env python3
# ==============================================================================
# grade_mutant.py               Copy of the RTL with one grade-register mutant
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco_mutants"))

import eco_mutants  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="write a copy of the RTL with one grade-register mutant")
    parser.add_argument("--rtl", required=True, help="the patched RTL")
    parser.add_argument("--mutant", required=True, help="a name from the grade-register draw")
    parser.add_argument("--rename", help="suffix for the name of the mutated module")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    mutants = {mutant.name: mutant for mutant in eco_mutants.all_mutants()}
    if args.mutant not in mutants:
        sys.exit(f"grade_mutant: no mutant {args.mutant}")
    mutant = mutants[args.mutant]
    line = eco_mutants.copy_rtl(args.rtl, args.out, mutant)

    # A renamed copy can stand beside the RTL in one design
    if args.rename:
        path = os.path.join(args.out, mutant.file)
        module = os.path.splitext(mutant.file)[0]
        text = open(path).read()
        if text.count(f"module {module} ") != 1:
            sys.exit(f"grade_mutant: module {module} not found once in {mutant.file}")
        with open(path, "w") as handle:
            handle.write(text.replace(f"module {module} ", f"module {module}{args.rename} "))
    print(f"grade_mutant: {args.mutant} at {mutant.file}:{line}, {mutant.change}")


if __name__ == "__main__":
    main()
