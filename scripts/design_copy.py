#!/usr/bin/env python3
"""The design description of a patched copy of the sources, for an ECO's sign-off configuration.

The RTL and bench files come from the copy's own file lists, and the model from the copy too.
"""
import argparse
import json
import os
import re
import sys


def listed(path):
    with open(path) as handle:
        entries = [re.sub(r"(//|#).*", "", line).strip() for line in handle]
    return [entry for entry in entries if entry]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the block's design.json")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = listed(os.path.join(args.copy, "rtl", "files.f"))
    design["bench"]["files"] = listed(os.path.join(args.copy, "tb", "files.f"))
    design["model"] = os.path.join(args.copy, design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"design_copy: {path} is missing")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
