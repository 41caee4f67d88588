#!/usr/bin/env python3
# Cell count by unit

import argparse
import re
import sys
from collections import defaultdict

PLANNED_CELLS = 32000
EXCLUDED = re.compile(r"^(sg13g2_buf_\d+|sg13g2_tiehi|sg13g2_tielo|RM_IHPSG13_\w+)$")
MODULE = re.compile(r"^=== (\S+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$")


def unit_of(module):
    # Name a unit by its instance path below the top
    if "$" not in module:
        return "top"
    path = module.split("$", 1)[1].split(".")[1:]
    return path[0] if path else "top"


def read_report(path):
    counts = defaultdict(lambda: defaultdict(int))
    module = None
    with open(path) as report:
        for line in report:
            if line.startswith("=== design hierarchy ==="):
                break
            header = MODULE.match(line.rstrip())
            if header:
                module = header.group(1)
                continue
            if module is None:
                continue
            cell = CELL_LINE.match(line)
            if cell:
                counts[module][cell.group(2)] += int(cell.group(1))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count logic cells by unit in a Yosys stat report")
    parser.add_argument("report")
    parser.add_argument("--planned", type=int, default=PLANNED_CELLS)
    parser.add_argument("--tolerance", type=float, default=0.15,
                        help="allowed distance from the planned count, as a share")
    parser.add_argument("--spares", help="spare cell list of a layout, one name and master a line")
    arguments = parser.parse_args()

    # Read the report
    counts = read_report(arguments.report)
    if not counts:
        print(f"cell_count: no module statistics in {arguments.report}")
        return 1

    # Sum by unit
    units = defaultdict(lambda: {"logic": 0, "flops": 0, "excluded": 0})
    for module, cells in counts.items():
        unit = units[unit_of(module)]
        for name, number in cells.items():
            if EXCLUDED.match(name):
                unit["excluded"] += number
                continue
            unit["logic"] += number
            if "dfr" in name or "sdfr" in name or "dfbb" in name:
                unit["flops"] += number

    # Print the table
    total = 0
    print(f"{'unit':<20} {'logic cells':>12} {'flops':>8} {'buffers, ties, macros':>22}")
    for name in sorted(units):
        unit = units[name]
        total += unit["logic"]
        print(f"{name:<20} {unit['logic']:>12} {unit['flops']:>8} {unit['excluded']:>22}")
    print(f"{'total':<20} {total:>12}")

    # List the spare cells apart
    if arguments.spares:
        spares = defaultdict(int)
        with open(arguments.spares) as handle:
            for line in handle:
                if line.strip():
                    spares[line.split()[1]] += 1
        if not spares:
            print(f"cell_count: FAIL no spare cells in {arguments.spares}")
            return 1
        print(f"{'spare master':<20} {'cells':>12}")
        for name in sorted(spares):
            print(f"{name:<20} {spares[name]:>12}")
        print(f"cell_count: {sum(spares.values())} spare cells, not counted as logic cells "
              f"({sum(spares.values()) / total:.2%} of the logic cells)")

    # Compare with the plan
    share = (total - arguments.planned) / arguments.planned
    print(f"cell_count: {total} logic cells against {arguments.planned} planned ({share:+.1%})")
    if abs(share) > arguments.tolerance:
        print(f"cell_count: FAIL, more than {arguments.tolerance:.0%} from the planned count")
        return 1
    print("cell_count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
