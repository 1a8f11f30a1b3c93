#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py           scan chain trace, patterns and shift check
# ----------------------------------------------------------------------

import argparse
import json
import random
import re
import sys

import netlist

MARGIN = 128


def fail(message):
    sys.exit("scan_shift: FAIL: " + message)


def port_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ======================================================================
# Chain trace
# ======================================================================

class Level:
    """One module with its sink lists, for tracing nets to scan elements."""

    def __init__(self, module, cells, children):
        self.module = module
        self.cells = cells
        self.children = children
        self.sinks = {}
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
        for cell, inst, pins in module.instances:
            for pin, net in pins.items():
                if self.direction(cell, pin) == "input":
                    self.sinks.setdefault(net, []).append((cell, inst, pins, pin))

    def direction(self, cell, pin):
        if cell in self.children:
            return self.children[cell]["ports"].get(pin)
        if cell not in self.cells:
            return None
        return self.cells[cell]["pins"].get(pin)

    def output_net(self, cell, pins):
        outputs = [pin for pin in pins if self.direction(cell, pin) == "output"]
        return pins[outputs[0]] if len(outputs) == 1 else None

    def follow(self, net):
        """Scan elements reached from net through buffers and inverters,
        as (kind, detail, next net, inversions)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.module.ports.get(current) == "output" and port_index(current)[0] == "scan_out":
                found.append(("port", current, None, inversions))
            for alias in self.aliases.get(current, []):
                pending.append((alias, inversions))
            for cell, inst, pins, pin in self.sinks.get(current, []):
                if cell in self.children:
                    if port_index(pin)[0] == "scan_in":
                        found.append(("child", (cell, inst, pins, pin), None, inversions))
                    continue
                info = self.cells[cell]
                if info["storage"] == "ff" and pin == "SI":
                    found.append(("flop", inst, pins.get("QN"), inversions + 1))
                elif info["storage"] == "latch" and pin == "D":
                    found.append(("lockup", inst, self.output_net(cell, pins), inversions))
                elif info["storage"] is None and len(info["pins"]) == 2:
                    function = list(info["functions"].values())[0].replace(" ", "")
                    if function in ("A", "!A", "(!A)", "(A)"):
                        pending.append((self.output_net(cell, pins), inversions + function.count("!")))
        return found

    def trace(self, port, chain_of_child):
        net = port
        flops = lockups = inversions = 0
        members = []
        while True:
            found = self.follow(net)
            if len(found) != 1:
                detail = ", ".join("%s %s" % (kind, item if kind != "child" else item[1]) for kind, item, _, _ in found)
                return {"error": "net %s reaches %d scan elements (%s) after %d flops" % (net, len(found), detail or "none", flops)}
            kind, item, following, count = found[0]
            inversions += count
            if kind == "port":
                return {"flops": flops, "lockups": lockups, "invert": inversions % 2, "scan_out": item, "members": members}
            if kind == "child":
                cell, inst, pins, pin = item
                inner = chain_of_child[cell].get(pin)
                if inner is None or "error" in inner:
                    return {"error": "chain of %s %s is broken" % (inst, pin)}
                flops += inner["flops"]
                lockups += inner["lockups"]
                inversions += inner["invert"]
                members.append("%s(%d)" % (inst, inner["flops"]))
                following = pins.get(inner["scan_out"])
                if following is None:
                    return {"error": "%s %s is unconnected" % (inst, inner["scan_out"])}
            elif kind == "flop":
                flops += 1
                members.append(item)
            else:
                lockups += 1
                members.append(item)
            if following is None or len(members) > 100000:
                return {"error": "chain stops at %s" % item}
            net = following


def trace_chains(paths, cells_path, top):
    with open(cells_path) as handle:
        cells = json.load(handle)
    modules = {}
    for path in paths:
        modules.update(netlist.read(path))
    if top not in modules:
        fail("module %s not in %s" % (top, " ".join(paths)))
    chains = {}

    def chains_of(name):
        if name in chains:
            return chains[name]
        module = modules[name]
        children = {}
        for cell, _, _ in module.instances:
            if cell in modules and cell not in children:
                chains_of(cell)
                children[cell] = {"ports": modules[cell].ports}
        level = Level(module, cells, children)
        result = {}
        for port in sorted(module.ports, key=lambda name: port_index(name)[1] or 0):
            if port_index(port)[0] == "scan_in" and module.ports[port] == "input":
                result[port] = level.trace(port, {child: chains[child] for child in children})
        chains[name] = result
        return result

    return chains_of(top), modules[top]


# ======================================================================
# Chain report of the flow
# ======================================================================

def read_report(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    header = lines[0]
    length_column = "total" if "total" in header else "flops"
    if "chain" not in header or length_column not in header or "lockups" not in header:
        fail("%s: header %s has no chain, flops or lockups column" % (path, " ".join(header)))
    rows = {}
    for fields in lines[1:]:
        if len(fields) < len(header) - 1 or not fields[0].isdigit():
            fail("%s: unparsed line: %s" % (path, " ".join(fields)))
        rows[int(fields[0])] = {
            "flops": int(fields[header.index(length_column)]),
            "lockups": int(fields[header.index("lockups")]),
        }
    return rows


# ======================================================================
# Harness of the testbench
# ======================================================================

def write_harness(path, module, clock, cycles):
    widths = {}
    for port, direction in module.ports.items():
        name, index = port_index(port)
        width = widths.get(name, (direction, 0))[1]
        widths[name] = (direction, max(width, (index or 0) + 1 if index is not None else 0))
    if clock not in widths or "scan_out" not in widths or "scan_in" not in widths:
        fail("%s has no %s, scan_in or scan_out port" % (module.name, clock))
    lines = ["// Written by scan_shift.py from the ports of %s" % module.name]
    holds = []
    for name, (direction, width) in sorted(widths.items()):
        vector = "[%d:0] " % (width - 1) if width else ""
        if direction == "output":
            lines.append("wire %s%s;" % (vector, name))
            continue
        if name == clock:
            value = None
        elif name == "scan_in":
            value = None
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            value = None
            holds.append(name)
        else:
            value = "'0"
        lines.append("reg  %s%s%s;" % (vector, name, " = %s" % value if value else ""))

    # The test inputs are driven 1 ps into the run. A level given from time
    # zero raises no event, and an asynchronous set that test_mode drives
    # would not act before the first clock edge.
    lines.append("initial #1 {%s} = '1;" % ", ".join(holds))
    lines.append("%s dut (.*);" % module.name)
    lines.append("`define SHIFT_CLOCK %s" % clock)
    lines.append("`define SCAN_WIDTH %d" % max(1, widths["scan_in"][1]))
    lines.append("`define SHIFT_CYCLES %d" % cycles)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ======================================================================
# Commands
# ======================================================================

def prepare(args):
    chains, module = trace_chains(args.netlist, args.cells, args.top)
    if not chains:
        fail("%s has no scan_in port" % args.top)
    count = len(chains)
    for c in range(count):
        if "scan_in[%d]" % c not in chains and not (count == 1 and "scan_in" in chains):
            fail("scan_in ports are not numbered 0 to %d" % (count - 1))
    longest = max(chain.get("flops", 0) + chain.get("lockups", 0) for chain in chains.values())
    cycles = longest + MARGIN

    generator = random.Random(args.seed)
    with open(args.patterns, "w") as handle:
        for _ in range(cycles):
            handle.write("".join(generator.choice("01") for _ in range(count)) + "\n")
    with open(args.chains, "w") as handle:
        json.dump({"count": count, "cycles": cycles, "chains": chains}, handle, indent=1)
    write_harness(args.harness, module, args.clock, cycles)
    print("scan_shift: %d chains traced in %s, longest %d elements, %d shift cycles" % (count, args.top, longest, cycles))


def check(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    count = traced["count"]
    cycles = traced["cycles"]
    with open(args.patterns) as handle:
        pattern = [line.strip()[::-1] for line in handle if line.strip()]
    with open(args.observed) as handle:
        observed = [line.strip()[::-1] for line in handle if line.strip() and not line.startswith("#")]
    if len(pattern) != cycles or len(observed) != cycles + 1:
        fail("%d patterns and %d observed words for %d shift cycles: the simulation did not finish" %
             (len(pattern), len(observed), cycles))
    report = read_report(args.report) if args.report else None
    if report is not None and sorted(report) != list(range(count)):
        fail("%s lists chains %s, the netlist has %d" % (args.report, sorted(report), count))

    out_ports = {}
    lines = ["%-6s %-14s %-14s %6s %8s %7s %8s  %s" % ("chain", "scan_in", "scan_out", "flops", "lockups", "parity", "measured", "result")]
    failures = 0
    for c in range(count):
        port = "scan_in[%d]" % c if count > 1 or "scan_in[0]" in traced["chains"] else "scan_in"
        chain = traced["chains"][port]
        if "error" in chain:
            lines.append("%-6d %-14s %-14s %6s %8s %7s %8s  FAIL %s" % (c, port, "-", "-", "-", "-", "-", chain["error"]))
            failures += 1
            continue
        out_index = port_index(chain["scan_out"])[1] or 0
        out_ports.setdefault(chain["scan_out"], []).append(c)
        length = chain["flops"]
        invert = chain["invert"]
        problems = []
        for t in range(length, cycles + 1):
            expected = str(int(pattern[t - length][c]) ^ invert)
            if observed[t][out_index] != expected:
                problems.append("cycle %d: %s, expected %s" % (t, observed[t][out_index], expected))
        measured = "none"
        for delay in range(0, cycles - 32):
            for flip in (0, 1):
                if all(observed[t][out_index] == str(int(pattern[t - delay][c]) ^ flip) for t in range(delay, cycles + 1)):
                    measured = "%d%s" % (delay, "i" if flip else "")
                    break
            if measured != "none":
                break
        if report is not None and (report[c]["flops"] != length or report[c]["lockups"] != chain["lockups"]):
            problems.insert(0, "flow report gives %d flops and %d lockups" % (report[c]["flops"], report[c]["lockups"]))
        result = "PASS" if not problems else "FAIL %s%s" % (problems[0], " (%d bits wrong)" % len(problems) if len(problems) > 1 else "")
        failures += bool(problems)
        lines.append("%-6d %-14s %-14s %6d %8d %7s %8s  %s" % (
            c, port, chain["scan_out"], length, chain["lockups"], "invert" if invert else "true", measured, result))
    for port, sources in out_ports.items():
        if len(sources) > 1:
            lines.append("FAIL %s is reached from chains %s" % (port, sources))
            failures += 1
    passed = sum(line.endswith("  PASS") for line in lines)
    lines.append("%d chains, %d passed, %d failed" % (count, passed, count - passed))
    lines.append("SCAN SHIFT %s" % ("PASS" if failures == 0 else "FAIL"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", nargs="+", required=True)
    first.add_argument("--cells", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--chains", required=True)
    first.add_argument("--patterns", required=True)
    first.add_argument("--harness", required=True)
    first.add_argument("--clock", required=True, help="port that carries the shift clock")
    second = commands.add_parser("check")
    second.add_argument("--chains", required=True)
    second.add_argument("--patterns", required=True)
    second.add_argument("--observed", required=True)
    second.add_argument("--report")
    second.add_argument("--output", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    main()
