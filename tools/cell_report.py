#!/usr/bin/env python3
"""Cell-list report"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT_SHARE = 0.25


def instances(netlist):
    """Yield the cell name of every instance in a structural Verilog netlist."""
    text = re.sub(r"//.*", "", netlist.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        cell = match.group(1)
        if cell not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            yield cell


def main():
    parser = argparse.ArgumentParser(description="Count off-list instances and the Vt mix of a netlist.")
    parser.add_argument("--approved", type=Path, required=True)
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    approved = set(args.approved.read_text().split())
    if not approved:
        sys.exit("cell_report: the approved list is empty")

    cells = Counter(instances(args.netlist))
    if not cells:
        sys.exit(f"cell_report: no instance found in {args.netlist}")

    standard = Counter()
    off_list = Counter()
    macros = Counter()
    for cell, count in cells.items():
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
        if not flavour:
            macros[cell] += count
            continue
        if cell.startswith(PHYSICAL):
            continue
        standard[flavour.group(1)] += count
        if cell not in approved:
            off_list[cell] += count

    total = sum(standard.values())
    print(f"cell_report: {args.netlist}")
    print(f"cell_report: {total} standard cells, {sum(macros.values())} macro instances")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM Vt")):
        share = standard[flavour] / total if total else 0.0
        print(f"cell_report:   {name:8s} {standard[flavour]:7d}  {100 * share:5.1f}%")
    for cell, count in sorted(macros.items()):
        print(f"cell_report:   macro {cell} x{count}")

    failed = False
    if off_list:
        failed = True
        print(f"cell_report: FAIL {sum(off_list.values())} off-list instances")
        for cell, count in off_list.most_common():
            print(f"cell_report:   {cell} x{count}")
    else:
        print("cell_report: 0 off-list instances")
    slvt = standard["SL"] / total if total else 0.0
    if slvt > SLVT_SHARE:
        failed = True
        print(f"cell_report: FAIL SLVT {100 * slvt:.1f}% over {100 * SLVT_SHARE:.0f}%")
    if standard["SRAM"]:
        failed = True
        print(f"cell_report: FAIL {standard['SRAM']} SRAM Vt cells")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
