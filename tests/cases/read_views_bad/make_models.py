#!/usr/bin/env python3
# ==============================================================================
# make_models.py                Hand-off set with a missing or wrong model
# ==============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Derive a hand-off set with a bad timing model.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="ganga_eq")
    parser.add_argument("--drop", metavar="MODE_CORNER", help="model left out, for example mbist_typ")
    parser.add_argument("--replace", metavar="MODE_CORNER", help="model written over, for example capture_slow")
    parser.add_argument("--by", metavar="MODE_CORNER", help="model written in its place, for example shift_slow")
    parser.add_argument("--rename", action="store_true", help="give the copy the replaced model's library name")
    args = parser.parse_args()
    if bool(args.replace) != bool(args.by) or bool(args.drop) == bool(args.replace):
        parser.error("give either --drop or both --replace and --by")

    changed = f"{args.design}_{args.drop or args.replace}.lib"
    if not os.path.exists(os.path.join(args.handoff, changed)):
        sys.exit(f"make_models: no {changed} in {args.handoff} to start from")

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        os.remove(os.path.join(args.out, name))
    for name in sorted(os.listdir(args.handoff)):
        if name != changed:
            os.symlink(os.path.abspath(os.path.join(args.handoff, name)), os.path.join(args.out, name))

    if args.drop:
        print(f"make_models: {changed} left out, other views linked from {args.handoff}")
        return 0

    source = f"{args.design}_{args.by}"
    with open(os.path.join(args.handoff, f"{source}.lib")) as handle:
        text = handle.read()
    library = source
    if args.rename:
        library = f"{args.design}_{args.replace}"
        text, renamed = re.subn(rf"^library\s*\(\s*{re.escape(source)}\s*\)", f"library ({library})",
                                text, count=1, flags=re.M)
        if not renamed:
            sys.exit(f"make_models: no library ({source}) in {source}.lib")
    with open(os.path.join(args.out, changed), "w") as handle:
        handle.write(text)
    print(f"make_models: {changed} holds the model of {source}.lib under the library name {library}, "
          f"other views linked from {args.handoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
