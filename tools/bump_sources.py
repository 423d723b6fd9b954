#!/usr/bin/env python3
"""Bump feed points of the top's IR drop analysis"""

import argparse
import re
import sys

# Bump plan: 16 um pads on a 40 um square grid, the rails half a pitch apart
PITCH = 40.0
PAD = 16.0
RAILS = {
    "VSS": {"origin": (18.36, 10.36), "columns": 17, "rows": 9},
    "VDD": {"origin": (38.36, 30.36), "columns": 16, "rows": 8},
}

# Extent of the M9 straps along y, from the routed top's power grid
STRAP_LOW = 2.151
STRAP_HIGH = 334.809

# A pad touches its rail's M9 strap over its whole height, so it is fed at points along the strap
OFFSETS = (-7.0, -3.5, 0.0, 3.5, 7.0)

BEGIN = "# Feed points written by tools/bump_sources.py, do not edit by hand"
END = "# End of the feed points"


def points(rail):
    plan = RAILS[rail]
    x0, y0 = plan["origin"]
    found = []
    for row in range(plan["rows"]):
        y = y0 + row * PITCH
        line = []
        for column in range(plan["columns"]):
            x = x0 + column * PITCH
            for offset in OFFSETS:
                at = y + offset
                if STRAP_LOW + 0.2 <= at <= STRAP_HIGH - 0.2:
                    line.append(f'["M9", {x:.2f}, {at:.2f}]')
        found.append(line)
    return found


def block():
    lines = [BEGIN]
    for rail in ("VSS", "VDD"):
        plan = RAILS[rail]
        pads = plan["rows"] * plan["columns"]
        rows = points(rail)
        count = sum(len(row) for row in rows)
        lines.append(f"# {rail}: {pads} pads, {count} points")
        lines.append(f"sources.{rail} = [")
        for row in rows:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="fail if the file is not up to date")
    args = parser.parse_args()

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"bump_sources: {args.config} has no single block of feed points")
    updated = pattern.sub(lambda match: block(), text)

    if args.check:
        if updated != text:
            sys.exit(f"bump_sources: {args.config} is out of date, run tools/bump_sources.py {args.config}")
        print(f"bump_sources: {args.config} up to date")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"bump_sources: wrote the feed points into {args.config}")


if __name__ == "__main__":
    main()
