#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_sources.py        flops that drive clock trees, as defparams
# ----------------------------------------------------------------------

# A divider flop feeds the clock pins of other registers. In a zero-delay
# simulation it must update before the registers it clocks sample, so its
# model is switched to a blocking update by a defparam on CLOCK_SOURCE.

import argparse
import json
import sys

import netlist


def clock_sources(module, modules, cells):
    drivers = {}
    clock_nets = set()
    for cell, inst, pins in module.instances:
        info = cells.get(cell)
        if info is None:
            continue
        for pin, net in pins.items():
            direction = info["pins"].get(pin)
            if direction == "output":
                drivers[net] = (cell, inst, pins, info)
            elif direction == "input" and pin == "CLK" and info["storage"]:
                clock_nets.add(net)
    aliases = {left: right for left, right in module.assigns}

    sources = set()
    pending = list(clock_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            pending.append(aliases[net])
        if net not in drivers:
            continue
        cell, inst, pins, info = drivers[net]
        if info["storage"] == "ff":
            sources.add(inst)
        elif info["storage"] == "icg":
            pending.append(pins["CLK"])
        elif info["storage"] is None:
            pending.extend(net for pin, net in pins.items() if info["pins"].get(pin) == "input")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="dut")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.cells) as handle:
        cells = json.load(handle)
    modules = {}
    for path in args.netlist:
        modules.update(netlist.read(path))
    if args.top not in modules:
        sys.exit("clock_sources: module %s not found" % args.top)

    lines = ["// Written by clock_sources.py from %s" % " ".join(args.netlist)]

    def visit(name, path):
        module = modules[name]
        for inst in sorted(clock_sources(module, modules, cells)):
            lines.append("defparam %s.%s .CLOCK_SOURCE = 1;" % (path, inst if inst.startswith("\\") else inst + " "))
        for cell, inst, _ in module.instances:
            if cell in modules:
                visit(cell, "%s.%s " % (path, inst) if inst.startswith("\\") else "%s.%s" % (path, inst))

    visit(args.top, args.prefix)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("clock_sources: %d clock source flops" % (len(lines) - 1))
    for line in lines[1:]:
        print("  " + line)


if __name__ == "__main__":
    main()
