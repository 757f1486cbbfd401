#!/usr/bin/env python3
# ==============================================================================
# break_layout.py               Placed layouts that break the spare-cell plan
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


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a placed layout that breaks the spare-cell plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--remove-group", help="group to remove, such as spare_3_1")
    parser.add_argument("--float-input", help="spare input to leave floating, such as spare_3_1_nand_0/A")
    parser.add_argument("--rename-net", help="net to give another name, such as spare_3_1_high_0=spare_3_1_tie_0")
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
    if not args.remove_group and not args.float_input and not args.rename_net:
        sys.exit("break_layout: nothing to break")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
