#!/usr/bin/env python3
"""Write the swept cells of the release 1.2 ECO into its [frozen] except list

The ECO stage writes the names of the release 1.1 cells that it sweeps as
dead logic to swept_cells.txt. Each such cell is a start cell that [frozen]
placement counts as removed, so the sign-off configuration names it under
except. This script replaces the lines between the markers '# swept cells:
begin' and '# swept cells: end' in the configuration with those names, and
with --check fails when the configuration differs from the list.
"""

import argparse
import sys

BEGIN = "  # swept cells: begin"
END = "  # swept cells: end"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("swept", help="swept_cells.txt of the ECO stage")
    parser.add_argument("config", help="the sign-off configuration to write")
    parser.add_argument("--check", action="store_true", help="compare only, and fail on a difference")
    arguments = parser.parse_args()

    with open(arguments.swept) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("frozen_except: no swept cell in " + arguments.swept)
    for name in names:
        if any(character in name for character in '[]*?"\\'):
            sys.exit(f"frozen_except: {name} holds a character that a pattern would read")
    with open(arguments.config) as handle:
        lines = handle.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f"frozen_except: {arguments.config} needs one line each of '{BEGIN.strip()}' and '{END.strip()}'")
    first = lines.index(BEGIN)
    last = lines.index(END)
    if last < first:
        sys.exit(f"frozen_except: the markers of {arguments.config} are in the wrong order")

    # Four names a line, in the swept list's order
    block = []
    for index in range(0, len(names), 4):
        block.append("  " + " ".join(f'"{name}",' for name in names[index:index + 4]))
    new_lines = lines[:first + 1] + block + lines[last:]
    if arguments.check:
        if new_lines != lines:
            sys.exit(f"frozen_except: {arguments.config} does not list the {len(names)} swept cells of {arguments.swept}")
        print(f"frozen_except: {arguments.config} lists the {len(names)} swept cells")
        return
    with open(arguments.config, "w") as handle:
        handle.write("\n".join(new_lines))
    print(f"frozen_except: {len(names)} swept cells written to {arguments.config}")


if __name__ == "__main__":
    main()
