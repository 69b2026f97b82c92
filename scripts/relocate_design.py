#!/usr/bin/env python3
"""Point a copied design.json at its own folder.

The sign-off command and the testbench run from the repository root, so a
patched copy of the sources under build/ names its files from the root, and
its bench reads its cases from the copy.
"""

import argparse
import json


def relocate(path, folder):
    return f"{folder}/{path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design.json of the copy, rewritten in place")
    parser.add_argument("folder", help="the copy's folder, from the repository root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [relocate(name, args.folder) for name in design["files"]]
    design["inc"] = [relocate(name, args.folder) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [relocate(name, args.folder) for name in bench["files"]]
    bench["inc"] = [relocate(name, args.folder) for name in bench["inc"]]
    bench["data"] = [relocate(name, args.folder) for name in bench["data"]]
    cases = f"+cases={args.folder}/tests/cases/"
    bench["plusargs"] = [f"{plusargs} {cases}" for plusargs in bench["plusargs"]]
    # The specification under doc/ is not copied: it describes the patched design
    if design.get("model"):
        design["model"] = relocate(design["model"], args.folder)
    # The constraints are not patched, and sign-off times every mode with the
    # repository's own, so the flow keeps naming them

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
