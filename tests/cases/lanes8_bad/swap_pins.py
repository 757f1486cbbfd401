#!/usr/bin/env python3
# ==============================================================================
# swap_pins.py                  Abstract with two pins' places exchanged
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a LEF abstract with two pins' shapes exchanged.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--swap", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    ports = []
    for name in args.swap:
        match = re.search(rf"(  PIN {re.escape(name)}\n.*?)(    PORT\n.*?    END\n)(.*?  END {re.escape(name)}\n)", text, re.S)
        if not match:
            sys.exit(f"swap_pins: no pin {name} with a port in {args.lef}")
        ports.append(match)
    first, second = ports
    spans = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))])
    for start, end, replacement in reversed(spans):
        text = text[:start] + replacement + text[end:]
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
