#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_cells.py        zero-delay cell models from Liberty
# ----------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys

import netlist

BANNER = """\
// ----------------------------------------------------------------------
// {name:<23} cell models, written by liberty_cells.py
// ----------------------------------------------------------------------
"""

ATTRIBUTE = re.compile(r'^\s*([A-Za-z_0-9]+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r"^\s*([A-Za-z_0-9]+)\s*\(([^)]*)\)\s*\{")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.storage = None
        self.icg = None
        self.icg_pins = {}


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, args = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(args) if args in wanted else None
                    if cell:
                        cells[args] = cell
                elif cell and kind == "pin" and len(stack) == 3:
                    pin = args
                elif cell and kind in ("ff", "latch") and len(stack) == 3:
                    cell.storage = {"kind": kind, "vars": [name.strip() for name in args.split(",")]}
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if "}" in line and "{" not in line:
                for _ in range(line.count("}")):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        if kind == "pin" and len(stack) == 2:
                            pin = None
                continue
            if not cell:
                continue
            attribute = ATTRIBUTE.match(line)
            if not attribute:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            depth = len(stack)
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell.icg = value
            elif depth == 3 and pin and key == "direction":
                if value in ("input", "output"):
                    cell.pins[pin] = value
            elif depth == 3 and pin and key in ("function", "state_function"):
                cell.functions[pin] = value
            elif depth == 3 and pin and key.startswith("clock_gate_") and key.endswith("_pin"):
                cell.icg_pins[key] = pin
            elif depth == 3 and cell.storage is not None and stack[-1] in ("ff", "latch"):
                cell.storage[key] = value


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Z][A-Za-z0-9_]*)'", r"~\1", text)
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text


# ======================================================================
# Verilog of one cell
# ======================================================================

def verilog(cell):
    pins = sorted(cell.pins, key=lambda name: (cell.pins[name] != "output", name))
    lines = ["module %s (%s);" % (cell.name, ", ".join(pins))]
    for name in pins:
        lines.append("  %s %s;" % (cell.pins[name], name))
    storage = cell.storage

    if cell.icg:
        if cell.icg != "latch_posedge_precontrol":
            raise SystemExit("%s: clock gate type %s not modelled" % (cell.name, cell.icg))
        clock = cell.icg_pins["clock_gate_clock_pin"]
        enable = cell.icg_pins["clock_gate_enable_pin"]
        test = cell.icg_pins.get("clock_gate_test_pin")
        data = "%s | %s" % (enable, test) if test else enable
        output = cell.icg_pins["clock_gate_out_pin"]
        lines += [
            "  reg IQ;",
            "  wire data = %s;" % data,
            "  always @(%s or data)" % clock,
            "    if (%s === 1'b0) IQ <= data;" % clock,
            "    else if (%s !== 1'b1 && IQ !== data) IQ <= 1'bx;" % clock,
            "  assign %s = %s & IQ;" % (output, clock),
        ]
    elif storage and storage["kind"] == "ff":
        state, state_n = storage["vars"]
        clocked_on = storage["clocked_on"].replace(" ", "")
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        clock = clocked_on.lstrip("!")
        lines += [
            "  parameter CLOCK_SOURCE = 0;",
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (state_n, state),
            "  wire next = %s;" % expression(storage["next_state"]),
        ]
        active = "1'b0" if edge == "negedge" else "1'b1"
        events = ["%s %s" % (edge, clock)]
        asynchronous = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in storage:
                lines.append("  wire %s = %s;" % (key, expression(storage[key])))
                events.append("posedge %s" % key)
                asynchronous.append((key, value))
        if len(asynchronous) == 2:
            both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx"}[storage.get("clear_preset_var1", "X")]
            branches = [("clear === 1'b1 && preset === 1'b1", both)]
        else:
            branches = []
        for key, value in asynchronous:
            branches.append(("%s === 1'b1" % key, value))
        if asynchronous:
            branches.append((" || ".join("%s !== 1'b0" % key for key, _ in asynchronous), "1'bx"))
        branches.append(("%s === %s" % (clock, active), "next"))
        branches.append(("%s !== next" % state, "1'bx"))

        def block(operator):
            text = ["      always @(%s)" % " or ".join(events)]
            for k, (condition, value) in enumerate(branches):
                text.append("        %sif (%s) %s %s %s;" % ("else " if k else "", condition, state, operator, value))
            return text

        # A flop that drives a clock tree updates in the active region, so
        # the registers it clocks sample the old data of their neighbours.
        lines += ["  generate", "    if (CLOCK_SOURCE) begin : clock_source"]
        lines += block("=")
        lines += ["    end else begin : register"]
        lines += block("<=")
        lines += ["    end", "  endgenerate"]
    elif storage and storage["kind"] == "latch":
        state, state_n = storage["vars"]
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (state_n, state),
            "  wire enable = %s;" % expression(storage["enable"]),
            "  wire data = %s;" % expression(storage["data_in"]),
            "  always @(enable or data)",
            "    if (enable === 1'b1) %s <= data;" % state,
            "    else if (enable !== 1'b0 && %s !== data) %s <= 1'bx;" % (state, state),
        ]
    for name in pins:
        if cell.pins[name] == "output" and not (cell.icg and name == cell.icg_pins["clock_gate_out_pin"]):
            if name not in cell.functions:
                raise SystemExit("%s: output %s has no function" % (cell.name, name))
            lines.append("  assign %s = %s;" % (name, expression(cell.functions[name])))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ======================================================================
# Cells of the netlists
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules with their own models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pins", help="JSON of pin directions and functions")
    args = parser.parse_args()

    used = {}
    defined = set()
    for path in args.netlist:
        for module in netlist.read(path).values():
            defined.add(module.name)
            for cell, inst, pins in module.instances:
                used.setdefault(cell, (inst, bool(pins)))
    wanted = {cell for cell in used if cell not in defined and cell not in args.skip}

    cells = {}
    for path in args.liberty:
        read_liberty(path, wanted, cells)

    text = [BANNER.format(name=args.output.split("/")[-1]), "`timescale 1ps/1ps\n"]
    for name in sorted(wanted):
        if name in cells:
            text.append(verilog(cells[name]))
            continue
        inst, connected = used[name]
        if connected:
            sys.exit("liberty_cells: %s (instance %s) is in no Liberty file" % (name, inst))
        text.append("module %s;\nendmodule\n" % name)
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    if args.pins:
        table = {}
        for name, cell in cells.items():
            table[name] = {
                "pins": cell.pins,
                "functions": cell.functions,
                "storage": cell.storage["kind"] if cell.storage else ("icg" if cell.icg else None),
            }
        with open(args.pins, "w") as handle:
            json.dump(table, handle, indent=1, sort_keys=True)
    print("liberty_cells: %d cell models in %s" % (len(wanted), args.output))


if __name__ == "__main__":
    main()
