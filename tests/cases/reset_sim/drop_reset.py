#!/usr/bin/env python3
# Flop without its reset

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tools"))
from scan_shift import Drivers, cell_outputs, read_netlists

# Value that lets the other inputs through, by gate
TRANSPARENT = {"AND": "1'b1", "NAND": "1'b1", "OR": "1'b0", "NOR": "1'b0"}


def reaches_port(drivers, bit, port):
    """Whether a net is the port through buffers and inverters only"""
    for _ in range(64):
        source = drivers.driver.get(bit)
        if source is None:
            return False
        if source[0] == "port":
            return source[1] == port
        if source[0] == "assign":
            bit = source[1]
            continue
        name = source[1]
        if not drivers.instance[name][0].startswith(("BUF", "INV", "HB")):
            return False
        bit = drivers.pin_bit(name, "A")
    return False


def main():
    parser = argparse.ArgumentParser(description="Take the reset off one flop of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("mutant")
    parser.add_argument("--flop", required=True, help="instance name of the flop, exactly")
    parser.add_argument("--reset", default="rst_n")
    args = parser.parse_args()

    modules, order = read_netlists([args.netlist])
    level = modules[order[0]]
    drivers = Drivers(level, cell_outputs(modules))
    if args.flop not in drivers.instance:
        raise SystemExit(f"drop_reset: no flop {args.flop}")

    # Find the reset input of the gate in front of the flop's D
    source = drivers.driver.get(drivers.pin_bit(args.flop, "D"))
    if source is None or source[0] != "pin":
        raise SystemExit(f"drop_reset: D of {args.flop} is not driven by a gate")
    gate = source[1]
    cell, pins = drivers.instance[gate]
    kind = re.match(r"(NAND|NOR|AND|OR)\d", cell)
    if kind is None:
        raise SystemExit(f"drop_reset: {gate} is a {cell}, not a plain AND or OR gate")
    inputs = [pin for pin, bits in pins.items() if pin != "Y" and bits and reaches_port(drivers, bits[0], args.reset)]
    if len(inputs) != 1:
        raise SystemExit(f"drop_reset: {gate} has {len(inputs)} inputs from {args.reset}")

    # Tie that input to the value that passes the others
    with open(args.netlist) as handle:
        text = handle.read()
    token = gate if re.fullmatch(r"[A-Za-z_]\w*", gate) else "\\" + gate + " "
    match = re.search(r"\s" + re.escape(token) + r"\s*\(", text)
    end = text.index(";", match.end())
    value = TRANSPARENT[kind.group(1)]
    body, count = re.subn(r"\." + inputs[0] + r"\([^()]*\)", f".{inputs[0]}({value})", text[match.end():end])
    if count != 1:
        raise SystemExit(f"drop_reset: {gate} has {count} {inputs[0]} pins")
    with open(args.mutant, "w") as out:
        out.write(text[:match.end()] + body + text[end:])
    print(f"drop_reset: {args.flop} loses its reset, {cell} {gate} pin {inputs[0]} tied to {value}")


if __name__ == "__main__":
    main()
