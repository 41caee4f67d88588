#!/usr/bin/env python3
"""Sources of a release made by ECO"""

import argparse
import json
import os
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
COPIED = ["rtl", "tb", "tests", "model", "design.json"]

# Patches that belong to a later release than the one named
LATER = {
    "1.2": ("30_", "40_"),
    "1.3": (),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default="1.2", choices=sorted(LATER))
    parser.add_argument("--output", default="build/eco/src")
    parser.add_argument("--patches", nargs="+", help="apply these patches only, in this order")
    arguments = parser.parse_args()
    output = arguments.output
    target = os.path.join(PROJECT, output)

    # Copy the release 1.1 sources
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in COPIED:
        source = os.path.join(PROJECT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(target, name), ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, os.path.join(target, name))

    # Apply the release's patches in name order
    # Test faults (90_*) add a patch of their own, which every release takes.
    patches = arguments.patches or sorted(os.path.join("eco", entry) for entry in os.listdir(os.path.join(PROJECT, "eco"))
                                          if entry.endswith(".patch")
                                          and not entry.startswith(LATER[arguments.release]))
    if not patches:
        sys.exit("eco_source: no patch in eco/")
    for patch in patches:
        print(f"eco_source: applying {patch}")
        with open(os.path.join(PROJECT, patch)) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s"],
                                    cwd=target, stdin=handle)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply")

    # Name every file from the project's root
    path = os.path.join(target, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(entry):
        return os.path.join(output, entry)

    design["files"] = [moved(entry) for entry in design["files"]]
    design["inc"] = [moved(entry) for entry in design["inc"]]
    design["model"] = moved(design["model"])
    design["bench"]["files"] = [moved(entry) for entry in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(entry) for entry in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(entry) for entry in design["bench"]["data"]]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: {output} holds the release {arguments.release} sources")


if __name__ == "__main__":
    main()
