#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (REPO, Drivers, NetlistError, cell_outputs, compile_bench, is_reset, port_declarations,
                        read_netlists, run_logged, say, trace_clock)

# Outputs that carry data qualified by a valid, or scan data, left out of the check
DATA_PORTS = r"(_tdata|_hrdata|^eq_data|^eq_slot|^scan_out)$"

# Clock periods in ns, taken by the clock ports in name order (clk, then hclk)
PERIODS = (10.0, 25.0, 35.0, 45.0)

SEQUENTIAL = ("SDF", "DFF", "ICG")


def clock_ports(module, drivers, blocks):
    cache = {}
    roots = set()
    for cell, name, pins in module.instances:
        if cell.startswith(SEQUENTIAL) and "CLK" in pins:
            roots.add(trace_clock(drivers, drivers.pin_bit(name, "CLK"), cache))
        elif cell in blocks:
            for port in blocks[cell]:
                bit = drivers.pin_bit(name, port)
                if bit is not None:
                    roots.add(trace_clock(drivers, bit, cache))
    return sorted(root for root in roots if module.direction.get(root) == "input")


def valid_flops(module, prefix=""):
    """Output pins of the flops of a module whose names say they hold a valid"""
    found = []
    for cell, name, pins in module.instances:
        if cell.startswith(("SDF", "DFF")) and re.search(r"valid", name, flags=re.I):
            pin = "QN" if "QN" in pins else "Q"
            found.append((f"{prefix}{name}", pin))
    return found


def hierarchical(path, pin):
    parts = []
    for part in path.split("/"):
        parts.append(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} ")
    return "dut." + ".".join(parts) + f".{pin}"


def write_bench(path, module, clocks, periods, reset_ns, after_ns, samples, checked, flops, out_file):
    declarations, connections = port_declarations(module)
    held = []
    for port in module.ports:
        if module.direction[port] != "input" or port in clocks:
            continue
        held.append(f"    {port} = {{{module.width(port)}{{1'b0}}}};")
    toggles = "\n".join(f"  always #{periods[clock] / 2} {clock} = ~{clock};" for clock in clocks)
    resets = [port for port in module.ports if module.direction[port] == "input" and is_reset(port)]
    release = "\n".join(f"    {port} = 1'b1;" for port in resets)
    ports = ", ".join(checked) if checked else "1'b0"
    states = ", ".join(hierarchical(name, pin) for name, pin in flops) if flops else "1'b0"
    with open(path, "w") as out:
        out.write(f"""// Reset bench
`timescale 1ns/1ps
module reset_bench;
{declarations}
  integer results;
  integer sample;

  {module.name} dut (
{connections}
  );

{toggles}

  // Sample the control outputs and valid flops between core edges
  task record;
    $fwrite(results, "%0t %b %b\\n", $time, {{{ports}}}, {{{states}}});
  endtask

  initial begin
    results = $fopen("{out_file}", "w");
{chr(10).join(f"    {clock} = 1'b0;" for clock in clocks)}
{chr(10).join(held)}
    #{reset_ns - periods[clocks[0]] / 2};
    $fwrite(results, "reset\\n");
    record;
    #{periods[clocks[0]] / 2 + 1};
{release}
    $display("bench: resets released at %0t ps", $time);
    $fflush;
    for (sample = 0; sample < {samples}; sample = sample + 1) begin
      #{periods[clocks[0]]};
      record;
    end
    $fwrite(results, "end\\n");
    $fclose(results);
    $finish;
  end
endmodule
""")
    return resets


def run(args):
    for path in args.netlists:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
    modules, order = read_netlists(args.netlists)
    outputs = cell_outputs(modules)
    level = modules[order[0]]

    # Clock ports of each block, then of the level
    blocks = {}
    for name in order[1:]:
        block = modules[name]
        blocks[name] = clock_ports(block, Drivers(block, outputs), {})
    drivers = Drivers(level, outputs)
    clocks = clock_ports(level, drivers, blocks)
    if not clocks:
        raise NetlistError(f"no clock port of {level.name} reaches a flop")
    if len(clocks) > len(PERIODS):
        raise NetlistError(f"{len(clocks)} clocks, periods are set for {len(PERIODS)}")
    periods = dict(zip(clocks, PERIODS))
    say("bench", "clocks " + ", ".join(f"{clock} {periods[clock]} ns" for clock in clocks))

    # Control outputs: every output but the data buses
    data = [port for port in level.ports if level.direction[port] == "output" and re.search(args.data, port)]
    checked = [port for port in level.ports if level.direction[port] == "output" and port not in data]
    if not checked:
        raise NetlistError(f"{level.name} has no control output")
    say("bench", f"control outputs checked: {', '.join(checked)}")
    say("bench", f"data outputs left out: {', '.join(data)}")

    # Valid flops of the level and of each block instance
    flops = valid_flops(level)
    for cell, name, _ in level.instances:
        if cell in modules and cell != level.name:
            flops += valid_flops(modules[cell], f"{name}/")
    say("bench", f"{len(flops)} valid flops checked")

    build = os.path.join(args.build, "reset_sim", level.name)
    os.makedirs(build, exist_ok=True)
    out_file = os.path.join(build, "samples.txt")
    bench = os.path.join(build, "reset_bench.v")
    samples = int(args.after / periods[clocks[0]])
    resets = write_bench(bench, level, clocks, periods, args.reset, args.after, samples, checked, flops, out_file)
    if not resets:
        raise NetlistError(f"{level.name} has no reset port")
    say("bench", f"{', '.join(resets)} low for {args.reset} ns, then {samples} samples after the release, "
                 f"the first {args.settle} ns after it not judged")

    image = compile_bench("compile", build, bench, args.netlists, os.path.join(args.build, "cells"), args.timeout)
    if os.path.exists(out_file):
        os.remove(out_file)
    status = run_logged("simulate", ["vvp", "-n", image], os.path.join(build, "simulate.log"), args.timeout)
    with open(out_file) as handle:
        lines = [line.split() for line in handle]
    if status != 0 or len(lines) != samples + 3 or lines[0] != ["reset"] or lines[-1] != ["end"]:
        raise NetlistError(f"simulation stopped early, status {status}, {len(lines)} lines")

    # Split each sample into ports and flops, most significant first
    widths = [level.width(port) for port in checked]
    release_ps = args.reset * 1000
    failures = 0
    first_bad = {}
    for fields in lines[1:-1]:
        stamp, ports, states = int(fields[0]), fields[1], fields[2]
        if stamp > release_ps and stamp < release_ps + args.settle * 1000:
            continue
        phase = "in reset" if stamp < release_ps else "after release"
        position = 0
        for port, width in zip(checked, widths):
            value = ports[position:position + width]
            position += width
            if re.search(r"[xz]", value) and (port, phase) not in first_bad:
                first_bad[(port, phase)] = (stamp, value)
        if flops:
            for (name, _), value in zip(flops, states):
                if value in "xz" and (name, phase) not in first_bad:
                    first_bad[(name, phase)] = (stamp, value)
    for (name, phase), (stamp, value) in sorted(first_bad.items(), key=lambda item: item[1][0]):
        say("check", f"FAIL {name} is {value} {phase}, first at {stamp / 1000:.1f} ns")
        failures += 1
    judged = len([fields for fields in lines[1:-1]
                  if not (release_ps < int(fields[0]) < release_ps + args.settle * 1000)])
    say("check", f"{len(checked)} control outputs and {len(flops)} valid flops over {judged} samples, "
                 f"{failures} unknown")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that a netlist's control outputs leave X after reset")
    parser.add_argument("netlists", nargs="+", help="level netlist first, then the netlists of its blocks")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "checks"))
    parser.add_argument("--reset", type=float, default=400.0, help="ns with every reset low")
    parser.add_argument("--after", type=float, default=400.0, help="ns simulated after the release")
    parser.add_argument("--settle", type=float, default=60.0, help="ns after the release not judged")
    parser.add_argument("--data", default=DATA_PORTS, help="pattern of the output ports that are data")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    try:
        failures = run(args)
    except (NetlistError, OSError) as error:
        say("reset_sim", f"cannot run: {error}")
        failures = 1
    say("reset_sim", f"{'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
