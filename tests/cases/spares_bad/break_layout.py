#!/usr/bin/env python3
# ==============================================================================
# break_layout.py               Layouts that break the spare-cell plan
# ==============================================================================

import argparse
import re
import sys


def remove_group(text, group):
    # The group's cells and its tie nets go, with every connection to them.
    cells = re.compile(rf"^\s+- {re.escape(group)}_[a-z]+_\d+ .*?;\n", re.M)
    text, removed = cells.subn("", text)
    nets = re.compile(rf"^\s+- {re.escape(group)}_high_\d+ .*?;\n", re.M | re.S)
    text, nets_removed = nets.subn("", text)
    if not removed or not nets_removed:
        sys.exit(f"break_layout: no group {group} in the layout")
    return text


def float_input(text, instance, pin):
    connection = f"( {instance} {pin} )"
    if connection not in text:
        sys.exit(f"break_layout: no connection {connection} in the layout")
    return text.replace(connection, "", 1)


def rename_net(text, old, new):
    pattern = re.compile(rf"^(\s+- ){re.escape(old)}( )", re.M)
    text, renamed = pattern.subn(rf"\g<1>{new}\g<2>", text, count=1)
    if not renamed:
        sys.exit(f"break_layout: no net {old} in the layout")
    return text


def retie_input(text, spares_used, instance, pin):
    # The input leaves the net that the change gave it and goes back to the
    # tie net of its group with the fewest loads, which keeps the tie within
    # its fanout limit.
    listed = None
    for line in open(spares_used):
        fields = line.rstrip("\n").split("\t")
        if not line.startswith("#") and len(fields) == 5 and fields[0] == instance and fields[3] == pin:
            listed = fields[4]
    if listed is None:
        sys.exit(f"break_layout: {instance}/{pin} is not in {spares_used}")
    group = instance.rsplit("_", 2)[0]
    ties = re.findall(rf"^\s+- ({re.escape(group)}_high_\d+) (.*?)(?=\+|;)", text, re.M | re.S)
    if not ties:
        sys.exit(f"break_layout: group {group} has no tie net in the layout")
    tie = min(ties, key=lambda tie: tie[1].count("("))[0]
    text = float_input(text, instance, pin)
    pattern = re.compile(rf"^(\s+- {re.escape(tie)} \( {re.escape(group)}_tie_\d+ L_HI \))", re.M)
    text, count = pattern.subn(rf"\g<1> ( {instance} {pin} )", text, count=1)
    if not count:
        sys.exit(f"break_layout: the tie net {tie} has no tie cell of {group}")
    print(f"break_layout: input {pin} of {instance} moved from {listed} to {tie}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed layout that breaks the spare-cell plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--remove-group", help="group to remove, such as spare_3_1")
    parser.add_argument("--float-input", help="spare input to leave floating, such as spare_3_1_nand_0/A")
    parser.add_argument("--rename-net", help="net to give another name, such as spare_3_1_high_0=spare_3_1_tie_0")
    parser.add_argument("--retie-input", help="input that a metal change used, to put back on a tie net of its "
                        "group, such as spare_3_1_nand_0/A")
    parser.add_argument("--spares-used", help="the changed layout's list of used spares, which --retie-input needs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    if args.remove_group:
        text = remove_group(text, args.remove_group)
    if args.float_input:
        instance, pin = args.float_input.split("/")
        text = float_input(text, instance, pin)
    if args.rename_net:
        old, new = args.rename_net.split("=")
        text = rename_net(text, old, new)
    if args.retie_input:
        if not args.spares_used:
            sys.exit("break_layout: --retie-input needs --spares-used")
        instance, pin = args.retie_input.split("/")
        text = retie_input(text, args.spares_used, instance, pin)
    if not any((args.remove_group, args.float_input, args.rename_net, args.retie_input)):
        sys.exit("break_layout: nothing to break")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
