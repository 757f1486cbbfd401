#!/usr/bin/env python3
# ==============================================================================
# make_case.py                  Changed copies of a released routed DEF
# ==============================================================================

import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*NEW (\w+) )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$")
TRACKS = re.compile(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\w+) ;")
PLACED = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def shift_segment(line, pitches):
    # A horizontal segment moves up by one track, a vertical one right by one.
    match = SEGMENT.match(line)
    if not match:
        return None
    prefix, layer, x, y, x_end, y_end = match.groups()
    if y_end == "*" and x_end != "*" and (layer, "Y") in pitches:
        y = str(int(y) + pitches[(layer, "Y")])
    elif x_end == "*" and y_end != "*" and (layer, "X") in pitches:
        x = str(int(x) + pitches[(layer, "X")])
    else:
        return None
    return f"{prefix}( {x} {y} ) ( {x_end} {y_end} )\n"


def main():
    parser = argparse.ArgumentParser(description="Derive a changed copy of a routed DEF for the wiring comparison.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", help="net whose first plain wire segment moves by one track")
    parser.add_argument("--component", help="component that moves right by one site")
    parser.add_argument("--site", type=int, default=480)
    args = parser.parse_args()
    if bool(args.net) == bool(args.component):
        sys.exit("make_case: give either --net or --component")

    pitches, section, in_net, done = {}, None, False, None
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            tracks = TRACKS.match(line)
            if tracks:
                pitches[(tracks.group(3), tracks.group(1))] = int(tracks.group(2))
            if words and words[0] in ("COMPONENTS", "NETS", "END"):
                section = words[0] if words[0] != "END" else None
            if done is None and section == "COMPONENTS" and args.component and words[:2] == ["-", args.component]:
                placed = PLACED.search(line)
                if not placed:
                    sys.exit(f"make_case: component {args.component} is not on one line with its place")
                x = int(placed.group(2)) + args.site
                line = line[:placed.start()] + f"+ {placed.group(1)} ( {x} {placed.group(3)} )" + line[placed.end():]
                done = f"component {args.component} moved right by {args.site}"
            if section == "NETS" and args.net and words[:1] == ["-"]:
                in_net = words[1] == args.net
            if done is None and in_net:
                shifted = shift_segment(line, pitches)
                if shifted:
                    done = f"net {args.net}: '{line.strip()}' moved by one track to '{shifted.strip()}'"
                    line = shifted
            target.write(line)
    if done is None:
        sys.exit(f"make_case: nothing to change for {args.net or args.component} in {args.def_file}")
    print(f"make_case: {done}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
