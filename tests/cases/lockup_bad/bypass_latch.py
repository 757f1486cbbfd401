#!/usr/bin/env python3
# ==============================================================================
# bypass_latch.py               Layout with one lockup latch taken off its chain
# ==============================================================================

import argparse
import re
import sys


def net_statement(text, pin):
    # The NETS statement that holds a connection, and its span in the text
    nets = text.index("\nNETS ")
    for match in re.finditer(r"^\s+- \S+.*?;\n", text[nets:], re.M | re.S):
        connections = re.split(r"\s\+\s", match.group(0), maxsplit=1)[0]
        if pin in connections:
            return nets + match.start(), nets + match.end(), match.group(0)
    sys.exit(f"bypass_latch: no net holds {pin}")


def main():
    parser = argparse.ArgumentParser(description="Join a lockup latch's input and output nets.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--latch", required=True, help="pattern of the latch's name, the first match is taken")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.layout).read()
    match = re.search(rf"^\s+- ({args.latch}) sg13g2_dllrq_1 ", text, re.M)
    if not match:
        sys.exit(f"bypass_latch: no latch matches {args.latch}")
    latch = match.group(1)

    # The loads of the latch's output move to the net of its input, and the
    # output net is left with the latch alone.
    start, end, output_net = net_statement(text, f"( {latch} Q )")
    connections, plus, rest = output_net.partition(" + ")
    name = connections.split("(", 1)[0]
    loads = [pin for pin in re.findall(r"\(\s*\S+\s+\S+\s*\)", connections) if pin != f"( {latch} Q )"]
    output_net = f"{name}( {latch} Q )" + (f" + {rest}" if plus else " ;\n")
    text = text[:start] + output_net + text[end:]

    start, end, input_net = net_statement(text, f"( {latch} D )")
    connections, plus, rest = input_net.partition(" + ")
    connections = connections.rstrip(" ;\n")
    input_net = f"{connections} {' '.join(loads)}" + (f" + {rest}" if plus else " ;\n")
    text = text[:start] + input_net + text[end:]
    open(args.output, "w").write(text)
    print(f"bypass_latch: {latch} bypassed, {len(loads)} loads joined to its input net")


if __name__ == "__main__":
    main()
