#!/usr/bin/env python3
# ==============================================================================
# lane_mutant.py                Lane pool copy with its products cut
# ==============================================================================

import argparse
import os
import re
import shutil
import sys

# Each mutant as the sign-off's mutated netlist applies it: file, text
# replaced, replacement and a short description
MUTANTS = {
    "none": None,
    "lane_valid_1": ("lane_pool.sv",
                     "lane_valid[l]  = load_valid_pipe[4] && op < 8'd128;",
                     "lane_valid[l]  = (load_valid_pipe[4] || l == 1) && op < 8'd128;",
                     "load_valid_pipe[4] stuck at 1 in the term of lane_valid[1]"),
    "lane_valid_0": ("lane_pool.sv",
                     "lane_valid[l]  = load_valid_pipe[4] && op < 8'd128;",
                     "lane_valid[l]  = (load_valid_pipe[4] || l == 0) && op < 8'd128;",
                     "load_valid_pipe[4] stuck at 1 in the term of lane_valid[0]"),
    "drain_eight": ("lane_scheduler.sv",
                    "end else if (burst_start) begin\n            drain <= 4'd0;",
                    "end else if (burst_start) begin\n            drain <= 4'd8;",
                    "drain loaded with 8 in place of 0 by burst_start"),
}

RENAMED = ["lane_pool", "lane_scheduler"]

# The multipliers are taken out, and both copies of a proof read the same
# products from ports of their own.
MAC = re.compile(r"lane_mac u_mac \(.*?\);", re.S)
MAC_CUT = ("assign product_i[l] = cut_product_i[l];\n"
           "            assign product_q[l] = cut_product_q[l];")
PORTS_AFTER = "    input  logic [127:0] tap_a_dout,\n"
PORTS_CUT = ("    input  logic signed [24:0] cut_product_i [0:LANES-1],\n"
             "    input  logic signed [24:0] cut_product_q [0:LANES-1],\n")


def main():
    parser = argparse.ArgumentParser(description="write a renamed lane pool with one mutant and no multipliers")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--suffix", required=True, help="added to the names of lane_pool and lane_scheduler")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    mutant = MUTANTS[args.mutant]
    for module in RENAMED:
        text = open(os.path.join(args.rtl, f"{module}.sv")).read()
        if mutant and mutant[0] == f"{module}.sv":
            if text.count(mutant[1]) != 1:
                sys.exit(f"lane_mutant: the text of {args.mutant} occurs {text.count(mutant[1])} times in {module}.sv")
            text = text.replace(mutant[1], mutant[2])
        if module == "lane_pool":
            if len(MAC.findall(text)) != 1 or text.count(PORTS_AFTER) != 1:
                sys.exit("lane_mutant: lane_mac or tap_a_dout not found once in lane_pool.sv")
            text = MAC.sub(MAC_CUT, text)
            text = text.replace(PORTS_AFTER, PORTS_AFTER + PORTS_CUT)
        for name in RENAMED:
            text = re.sub(rf"\b{name}\b(?=\s*#)", f"{name}{args.suffix}", text)
            text = text.replace(f"module {name} ", f"module {name}{args.suffix} ")
        with open(os.path.join(args.out, f"{module}.sv"), "w") as handle:
            handle.write(text)
    change = mutant[3] if mutant else "no mutant"
    print(f"lane_mutant: {args.mutant} as {RENAMED[0]}{args.suffix}, {change}")


if __name__ == "__main__":
    main()
