#!/usr/bin/env python3
# Broken scan chains

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tools"))
from scan_shift import Drivers, cell_outputs, read_netlists, trace_chains


def rewire(text, name, pin, value):
    """Connect one pin of one instance to a new net or constant"""
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    match = re.search(r"\s" + re.escape(token) + r"\s*\(", text)
    if match is None:
        raise SystemExit(f"break_chains: instance {name} not found")
    end = text.index(";", match.end())
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[match.end():end])
    if count != 1:
        raise SystemExit(f"break_chains: {name} has {count} {pin} pins")
    return text[:match.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Cut one chain and take one flop of another out of shift")
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--cut", type=int, default=5, help="chain whose flop loses its scan input")
    parser.add_argument("--held", type=int, default=9, help="chain whose flop sees scan_en low")
    args = parser.parse_args()

    modules, order = read_netlists([args.netlist])
    level = modules[order[0]]
    chains = trace_chains(level, Drivers(level, cell_outputs(modules)), {})

    # Pick a flop well inside each chain, counted from scan_out
    cut = chains[args.cut].flops[100]
    held = chains[args.held].flops[200]
    with open(args.netlist) as handle:
        text = handle.read()
    text = rewire(text, cut, "SI", "1'b0")
    text = rewire(text, held, "SE", "1'b0")
    with open(args.broken, "w") as out:
        out.write(text)
    print(f"break_chains: chain {args.cut} cut at {cut}, SI tied low")
    print(f"break_chains: chain {args.held} held at {held}, SE tied low")


if __name__ == "__main__":
    main()
