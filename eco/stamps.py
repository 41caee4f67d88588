#!/usr/bin/env python3
"""Content stamps of the ECO's stages"""

import hashlib
import os
import sys

STAMPS = os.environ.get("ECO_STAMPS", "build/flow/stamps_r12")


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "record"):
        sys.exit("usage: stamps.py check|record STAGE FILE...")
    action, stage, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    stamp = os.path.join(STAMPS, stage)
    value = digest(paths)
    if action == "record":
        os.makedirs(STAMPS, exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        print(f"stamps: {stage} recorded")
        return
    if os.path.exists(stamp) and open(stamp).read().strip() == value:
        print(f"stamps: {stage} is up to date")
        return
    print(f"stamps: {stage} must run")
    sys.exit(1)


if __name__ == "__main__":
    main()
