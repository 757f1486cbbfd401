#!/usr/bin/env python3
# ==============================================================================
# strip_assertions.py           Copy of the RTL without concurrent assertions
# ==============================================================================

import argparse
import os
import re
import shutil
import sys

# Yosys's SystemVerilog reader refuses implications in concurrent assertions,
# so the proofs read the RTL without them, as the sign-off's mutation check
# does.
ASSERTION = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property\b.*?\);[ \t]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="copy the RTL without its concurrent assertions")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    removed = 0
    for name in sorted(os.listdir(args.rtl)):
        if not name.endswith(".sv"):
            continue
        text = open(os.path.join(args.rtl, name)).read()
        stripped, count = ASSERTION.subn("", text)
        if "assert property" in stripped:
            sys.exit(f"strip_assertions: an assertion of {name} is not in the expected form")
        removed += count
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(stripped)
    print(f"strip_assertions: {removed} assertions removed from {args.rtl}")


if __name__ == "__main__":
    main()
