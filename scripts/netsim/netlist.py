# ----------------------------------------------------------------------
# netlist.py              structural Verilog reader for gate netlists
# ----------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(toks, i):
    """Reads one net reference (name, name[bit] or constant) at toks[i]."""
    name = toks[i]
    i += 1
    if i + 2 < len(toks) and toks[i] == "[" and toks[i + 2] == "]":
        name = "%s[%s]" % (name, toks[i + 1])
        i += 3
    return name, i


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, k) for k in range(msb, lsb + step, step)]


def read(path):
    """Returns {module name: Module} for every module in a netlist file."""
    with open(path) as handle:
        toks = tokens(handle.read())
    modules = {}
    widths = {}
    module = None
    i = 0
    while i < len(toks):
        tok = toks[i]
        if tok == "module":
            module = Module(toks[i + 1])
            modules[module.name] = module
            widths = {}
            i = toks.index(";", i) + 1
        elif tok == "endmodule":
            module = None
            i += 1
        elif tok in ("input", "output", "inout", "wire"):
            i += 1
            msb = lsb = None
            if toks[i] == "[":
                msb, lsb = int(toks[i + 1]), int(toks[i + 3])
                i += 5
            while toks[i] != ";":
                if toks[i] != ",":
                    name = toks[i]
                    if msb is not None:
                        widths[name] = (msb, lsb)
                    if tok != "wire":
                        bits = expand(name, msb, lsb) if msb is not None else [name]
                        for bit in bits:
                            module.ports[bit] = tok
                i += 1
            i += 1
        elif tok == "assign":
            left, i = net_name(toks, i + 1)
            right, i = net_name(toks, i + 1)
            module.assigns.append((left, right))
            i += 1
        elif module is not None and re.match(r"[A-Za-z_\\]", tok):
            cell, inst = tok, toks[i + 1]
            i += 2
            assert toks[i] == "(", "unparsed instance %s at token %d" % (inst, i)
            i += 1
            pins = {}
            while toks[i] != ")":
                if toks[i] == ".":
                    pin = toks[i + 1]
                    i += 3
                    if toks[i] == "{":
                        bits = []
                        i += 1
                        while toks[i] != "}":
                            if toks[i] != ",":
                                bit, i = net_name(toks, i)
                                bits.append(bit)
                            else:
                                i += 1
                        i += 1
                        for k, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - k)] = bit
                    elif toks[i] == ")":
                        pass
                    else:
                        net, i = net_name(toks, i)
                        if net in widths:
                            msb, lsb = widths[net]
                            bits = expand(net, msb, lsb)
                            for k, bit in enumerate(bits):
                                pins["%s[%d]" % (pin, len(bits) - 1 - k)] = bit
                        else:
                            pins[pin] = net
                    assert toks[i] == ")", "unparsed pin %s of %s" % (pin, inst)
                    i += 1
                else:
                    i += 1
            module.instances.append((cell, inst, pins))
            i += 2
        else:
            i += 1
    return modules
