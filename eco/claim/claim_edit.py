#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import itertools
import json
import os
import re
import sys

CLAIM_REGISTERS = (r"^u_allocator\.claimed\[\d+\]", r"^u_allocator\.claim_owner\[\d+\]")
LOCKED_REGISTERS = r"^u_allocator\.locked\[(\d+)\]"


# LIBERTY
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


ITEM = re.compile(r'\b(cell|pin|ff|latch)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
                  r'|\b(direction|function|area|next_state|clocked_on)\s*:\s*("[^"]*"|[^;\n]*)\s*;')


def parse_liberty(paths):
    """Cells with their pins' direction and function, area and sequential groups."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        # Depth from the braces between the items of interest
        depth = 0
        last = 0
        stack = []
        cell = pin = seq = None
        for m in ITEM.finditer(text):
            chunk = text[last:m.start()]
            last = m.end()
            for ch in re.findall(r"[{}]", chunk):
                if ch == "{":
                    depth += 1
                else:
                    depth -= 1
                    while stack and stack[-1][1] > depth:
                        kind = stack.pop()[0]
                        if kind == "cell":
                            cell = None
                        elif kind == "pin":
                            pin = None
                        else:
                            seq = None
            if m.group(1):
                kind, name = m.group(1), m.group(2).strip()
                depth += 1
                stack.append((kind, depth))
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "seq": None, "area": None}
                    cells[name] = cell
                elif kind == "pin" and cell is not None and len(stack) == 2:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif kind in ("ff", "latch") and cell is not None:
                    seq = {"kind": kind}
                    cell["seq"] = seq
            else:
                key, value = m.group(3), m.group(4).strip().strip('"')
                if pin is not None and stack and stack[-1][0] == "pin":
                    if key in ("direction", "function"):
                        pin[key] = value
                elif seq is not None and stack and stack[-1][0] in ("ff", "latch"):
                    seq[key] = value
                elif cell is not None and stack and stack[-1][0] == "cell" and key == "area":
                    cell["area"] = float(value)
    return cells


def parse_function(text):
    """Liberty function to a nested tuple."""
    toks = re.findall(r"[A-Za-z_][\w\[\]]*|[()!*&+|^']|\b[01]\b", text)
    pos = [0]

    def peek():
        return toks[pos[0]] if pos[0] < len(toks) else None

    def take():
        pos[0] += 1
        return toks[pos[0] - 1]

    def disj():
        a = xor()
        while peek() in ("+", "|"):
            take()
            a = ("or", a, xor())
        return a

    def xor():
        a = conj()
        while peek() == "^":
            take()
            a = ("xor", a, conj())
        return a

    def conj():
        a = unary()
        while True:
            p = peek()
            if p in ("*", "&"):
                take()
                a = ("and", a, unary())
            elif p is not None and p not in ("+", "|", "^", ")"):
                a = ("and", a, unary())
            else:
                return a

    def unary():
        if peek() == "!":
            take()
            a = ("not", unary())
        else:
            a = primary()
        while peek() == "'":
            take()
            a = ("not", a)
        return a

    def primary():
        t = take()
        if t == "(":
            a = disj()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
            return a
        if t in ("0", "1"):
            return ("const", int(t))
        return ("var", t)

    expr = disj()
    if pos[0] != len(toks):
        raise ValueError("cannot parse function %r" % text)
    return expr


def evaluate(expr, env):
    op = expr[0]
    if op == "var":
        return env[expr[1]]
    if op == "const":
        return expr[1]
    if op == "not":
        return 1 - evaluate(expr[1], env)
    a, b = evaluate(expr[1], env), evaluate(expr[2], env)
    return a & b if op == "and" else a | b if op == "or" else a ^ b


def truth_table(expr, inputs):
    """Bit k of the result is the value for input j = bit j of k."""
    table = 0
    for k in range(1 << len(inputs)):
        env = {name: (k >> j) & 1 for j, name in enumerate(inputs)}
        if evaluate(expr, env):
            table |= 1 << k
    return table


class Library:
    def __init__(self, paths, dont_use):
        self.cells = parse_liberty(paths)
        self.dont_use = dont_use
        self.functions = {}
        for name, cell in self.cells.items():
            cell["inputs"] = sorted(p for p, d in cell["pins"].items() if d["direction"] == "input")
            cell["outputs"] = sorted(p for p, d in cell["pins"].items() if d["direction"] == "output")
            cell["expr"] = {p: parse_function(cell["pins"][p]["function"])
                            for p in cell["outputs"] if cell["pins"][p]["function"]}

    def known(self, cell):
        return cell in self.cells

    def direction(self, cell, pin):
        return self.cells[cell]["pins"][pin]["direction"]

    def sequential(self, cell):
        c = self.cells[cell]
        return c["seq"] is not None or any(
            v[0] == "var" and v[1] not in c["pins"] for v in c["expr"].values())

    def flavour(self, cell):
        m = re.search(r"_ASAP7_75t_(\w+)$", cell)
        return m.group(1) if m else None

    def drive(self, cell):
        m = re.search(r"x(\d+)f?_ASAP7", cell)
        return int(m.group(1)) if m else 0

    def usable(self, cell):
        return not any(fnmatch.fnmatchcase(cell, pattern) for pattern in self.dont_use)

    def single_output_cells(self, flavour, n_inputs):
        key = (flavour, n_inputs)
        if key not in self.functions:
            found = []
            for name, cell in self.cells.items():
                if (self.flavour(name) != flavour or not self.usable(name) or self.sequential(name)
                        or len(cell["outputs"]) != 1 or len(cell["inputs"]) != n_inputs
                        or cell["outputs"][0] not in cell["expr"]):
                    continue
                out = cell["outputs"][0]
                found.append((name, out, cell["inputs"], truth_table(cell["expr"][out], cell["inputs"])))
            self.functions[key] = found
        return self.functions[key]

    def match(self, table, n_inputs, flavour, like):
        """Cells of the flavour computing table (over n ordered inputs), with the pin of
        each input, best first: the same drive as `like`, else the nearest stronger one,
        then the smaller area."""
        matches = []
        for name, out, pins, cell_table in self.single_output_cells(flavour, n_inputs):
            for perm in itertools.permutations(range(n_inputs)):
                # input j of the target goes to pin perm[j]
                ok = True
                for k in range(1 << n_inputs):
                    kk = 0
                    for j in range(n_inputs):
                        if (k >> j) & 1:
                            kk |= 1 << perm[j]
                    if ((table >> k) & 1) != ((cell_table >> kk) & 1):
                        ok = False
                        break
                if ok:
                    matches.append((name, out, [pins[perm[j]] for j in range(n_inputs)]))
                    break
        want = self.drive(like)

        def rank(entry):
            d = self.drive(entry[0])
            return (0 if d == want else 1 if d > want else 2, abs(d - want),
                    self.cells[entry[0]]["area"] or 0.0, entry[0])
        return sorted(matches, key=rank)


# NETLIST
def parse_verilog(path):
    """Flat structural netlist: ports {bit: direction}, instances {name: [cell, {pin: net}]}."""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    header_end = text.index(");") + 2
    ports = {}
    for m in re.finditer(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", text, re.M):
        for name in m.group(3).split(","):
            name = name.strip()
            if m.group(2):
                hi, lo = map(int, re.findall(r"\d+", m.group(2)))
                for b in range(min(hi, lo), max(hi, lo) + 1):
                    ports["%s[%d]" % (name, b)] = m.group(1)
            else:
                ports[name] = m.group(1)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("claim_edit: assign statements in %s are not handled" % path)
    insts = {}
    ident = r"(\\\S+|[A-Za-z_][\w$]*)"
    inst_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + ident + r"\s*\((.*?)\)\s*;", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for m in inst_re.finditer(text, header_end):
        cell, name = m.group(1), m.group(2)
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pm in pin_re.finditer(m.group(3)):
            if pm.group(2):
                net = pm.group(2).strip()
                pins[pm.group(1)] = net[1:] if net.startswith("\\") else net
        insts[name[1:] if name.startswith("\\") else name] = [cell, pins]
    return ports, insts


class Netlist:
    def __init__(self, path, lib):
        self.lib = lib
        self.ports, self.insts = parse_verilog(path)
        unknown = sorted({c for c, _ in self.insts.values() if not lib.known(c)})
        # Physical cells (fillers, taps) have no signal pins
        for name in [n for n, (c, pins) in self.insts.items() if not lib.known(c)]:
            if self.insts[name][1]:
                sys.exit("claim_edit: cell %s of %s has no Liberty" % (self.insts[name][0], name))
            del self.insts[name]
        self.physical = unknown
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if lib.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.insts[name][0]

    def outputs(self, name):
        cell, pins = self.insts[name]
        return [(p, pins[p]) for p in self.lib.cells[cell]["outputs"] if p in pins]

    def inputs(self, name):
        cell, pins = self.insts[name]
        return [(p, pins[p]) for p in self.lib.cells[cell]["inputs"] if p in pins]

    def is_register(self, name):
        return self.lib.sequential(self.cell(name))

    def single_function(self, name):
        """The function of a one-output gate as (pin, table over its input pins)."""
        cell = self.lib.cells[self.cell(name)]
        if len(cell["outputs"]) != 1 or self.lib.sequential(self.cell(name)):
            return None
        out = cell["outputs"][0]
        return out, truth_table(cell["expr"][out], cell["inputs"])


# ANALYSIS
def classify_reach(net, nl):
    """Kinds of end points reached by net: claim (claim register D), other."""
    memo = classify_reach.memo
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo and memo[current] is not None:
            continue
        if not expanded:
            memo[current] = None
            stack.append((current, True))
            for name, pin in nl.loads[current]:
                if not nl.is_register(name):
                    for _, out in nl.outputs(name):
                        if out not in memo:
                            stack.append((out, False))
            continue
        kinds = set()
        if nl.ports.get(current) == "output":
            kinds.add("port")
        for name, pin in nl.loads[current]:
            if nl.is_register(name):
                claim = any(re.match(p, name) for p in CLAIM_REGISTERS)
                kinds.add("claim" if claim and pin == "D" else "other")
            else:
                for _, out in nl.outputs(name):
                    sub = memo.get(out)
                    kinds |= sub if sub is not None else {"loop"}
        memo[current] = frozenset(kinds)
    return memo[net]


classify_reach.memo = {}


def literal_nets(nl):
    """Nets that carry locked[i] or its inverse: {net: (register, inverted)}, and the
    buffers and inverters of those chains."""
    found = {}
    chain = set()
    for name in sorted(nl.insts):
        if not re.match(LOCKED_REGISTERS, name):
            continue
        for pin, net in nl.outputs(name):
            # The output's polarity against D (scan off), from the Liberty state function:
            # the scan flops' only output QN holds !D.
            found[net] = (name, state_polarity(nl.lib, nl.cell(name), pin))
    todo = list(found)
    while todo:
        net = todo.pop()
        reg, inverted = found[net]
        for name, pin in nl.loads[net]:
            if nl.is_register(name):
                continue
            fn = nl.single_function(name)
            if fn is None or len(nl.inputs(name)) != 1:
                continue
            out, table = fn
            if table not in (0b10, 0b01):
                continue
            chain.add(name)
            out_net = nl.insts[name][1][out]
            found[out_net] = (reg, inverted ^ (table == 0b01))
            todo.append(out_net)
    return found, chain


def state_polarity(lib, cell, out_pin):
    """1 when the register's output is the inverse of the value loaded from D (scan off)."""
    c = lib.cells[cell]
    seq = c["seq"]
    next_state = parse_function(seq["next_state"])
    inputs = [p for p in c["inputs"] if p in re.findall(r"\w+", seq["next_state"])]
    # The next state for D = 0 and D = 1 with the scan enable off
    values = []
    for d in (0, 1):
        env = {p: 0 for p in inputs}
        env["D"] = d
        values.append(evaluate(next_state, env))
    state_inverted = values == [1, 0]
    if values not in ([0, 1], [1, 0]):
        sys.exit("claim_edit: the next state of %s does not follow D" % cell)
    expr = c["expr"][out_pin]
    out_inverted = expr[0] == "not"
    return int(state_inverted != out_inverted)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="Verilog written from the released tile database")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files")
    parser.add_argument("--dont-use", default="", help="barred cell patterns, blank separated")
    parser.add_argument("--out", required=True, help="folder for edit_ops.tcl, edit_plan.json, edit_plan.txt")
    parser.add_argument("--procs", default="eco/claim/edit_procs.tcl", help="Tcl commands that the edit calls")
    args = parser.parse_args()

    lib = Library(args.lib, args.dont_use.split())
    nl = Netlist(args.netlist, lib)
    os.makedirs(args.out, exist_ok=True)

    literals, chain = literal_nets(nl)

    def claim_only(net):
        return classify_reach(net, nl) == frozenset({"claim"})

    def gate_claim_only(name):
        outs = nl.outputs(name)
        return bool(outs) and not nl.is_register(name) and all(claim_only(net) for _, net in outs)

    region = {name for name in nl.insts if gate_claim_only(name)}

    # Reads of locked literals by claim-only gates, and by shared gates that also drive
    # claim-only gates
    registers = [n for n in nl.insts if nl.is_register(n)]
    claim_registers = [n for n in registers if any(re.match(p, n) for p in CLAIM_REGISTERS)]
    locked_registers = [n for n in registers if re.match(LOCKED_REGISTERS, n)]
    if not claim_registers or not locked_registers:
        sys.exit("claim_edit: no claim registers or no locked registers in %s" % args.netlist)

    const = {}                 # (gate, pin) -> constant
    readers_why = {}
    readers = []               # for the report
    duplicates = {}            # shared gate -> copy name
    kept_shared = []
    for net, (reg, inverted) in sorted(literals.items()):
        for name, pin in nl.loads[net]:
            # Buffers and inverters of the literal are followed, not tied: those left
            # without loads go in the sweep
            if nl.is_register(name) or name in chain:
                continue
            value = inverted      # locked = 0 reads as 1 on an inverted literal
            if name in region:
                const[(name, pin)] = value
                readers_why[(name, pin)] = "%s on %s" % (reg_label(reg), net)
                readers.append((name, nl.cell(name), pin, net, reg, value))
            else:
                claim_loads = [(g, p) for _, out in nl.outputs(name) for g, p in nl.loads[out] if g in region]
                if claim_loads:
                    duplicates.setdefault(name, []).append((pin, value, net, reg))
                else:
                    kept_shared.append(name)

    # Claim-only inputs that come from shared logic deeper down
    depth = {net: 0 for net in literals}
    frontier = list(literals)
    while frontier:
        following = []
        for net in frontier:
            for name, pin in nl.loads[net]:
                if nl.is_register(name) or name in region:
                    continue
                for _, out in nl.outputs(name):
                    if out not in depth:
                        depth[out] = depth[net] + 1
                        following.append(out)
        frontier = following
    deep_entries = collections.Counter()
    for name in region:
        for pin, net in nl.inputs(name):
            d = nl.driver.get(net)
            if d and d[0] not in region and net not in literals and net in depth:
                deep_entries[depth[net]] += 1

    # EDIT
    edit = Edit(nl, lib)
    edit.procs = args.procs
    for name, reads in sorted(duplicates.items()):
        edit.duplicate(name, reads, region)
    for (name, pin), value in sorted(const.items()):
        edit.tie(name, pin, value, readers_why[(name, pin)])
    edit.propagate()
    edit.sweep()

    summary = edit.write(args.out, readers, duplicates, kept_shared, deep_entries, literals, region,
                         len(claim_registers), len(locked_registers))
    print(summary)


class Edit:
    """The edit as operations on the netlist model, mirrored into Tcl calls."""

    def __init__(self, nl, lib):
        self.nl = nl
        self.lib = lib
        self.ties = collections.defaultdict(dict)     # gate -> {pin: value}
        self.queue = []
        self.ops = []
        self.removed = {}                             # gate -> reason
        self.retargeted = {}                          # gate -> (old cell, new cell, reason)
        self.added = {}                               # gate -> (cell, reason)
        self.nets = set()
        self.original = {n: (c, dict(p)) for n, (c, p) in nl.insts.items()}
        self.counter = 0

    def tie(self, name, pin, value, why):
        self.ties[name][pin] = (value, why)
        if name not in self.queue:
            self.queue.append(name)

    def new_name(self, base):
        self.counter += 1
        name = "eco_claim_%s_%d" % (re.sub(r"\W", "_", base), self.counter)
        while name in self.nl.insts:
            self.counter += 1
            name = "eco_claim_%s_%d" % (re.sub(r"\W", "_", base), self.counter)
        return name

    def new_net(self, base):
        self.counter += 1
        return "eco_claim_net_%d" % self.counter

    # netlist model updates
    def _disconnect(self, name, pin):
        cell, pins = self.nl.insts[name]
        net = pins.pop(pin)
        self.nets.add(net)
        if self.lib.direction(cell, pin) == "output":
            del self.nl.driver[net]
        else:
            self.nl.loads[net].remove((name, pin))
        return net

    def _connect(self, name, pin, net):
        cell, pins = self.nl.insts[name]
        pins[pin] = net
        self.nets.add(net)
        if self.lib.direction(cell, pin) == "output":
            self.nl.driver[net] = (name, pin)
        else:
            self.nl.loads[net].append((name, pin))

    def duplicate(self, name, reads, region):
        """A shared gate reading a locked literal and driving claim-only gates: a copy with
        the same inputs drives the claim-only loads and reads locked as 0 after the ties."""
        cell, pins = self.nl.insts[name]
        copy = self.new_name(name)
        self.nl.insts[copy] = [cell, {}]
        self.added[copy] = (cell, "copy of %s for the claim side" % name)
        self.ops.append("claim_edit::add_inst %s %s %s" % (tcl(copy), cell, tcl(name)))
        for pin, net in nl_inputs(self.nl, name):
            self._connect(copy, pin, net)
            self.ops.append("claim_edit::connect %s %s %s" % (tcl(copy), pin, tcl(net)))
        for out_pin, out_net in self.nl.outputs(name):
            moved = [(g, p) for g, p in list(self.nl.loads[out_net]) if g in region]
            if not moved:
                continue
            new = self.new_net(out_net)
            self.ops.append("claim_edit::create_net %s" % tcl(new))
            self._connect(copy, out_pin, new)
            self.ops.append("claim_edit::connect %s %s %s" % (tcl(copy), out_pin, tcl(new)))
            for g, p in moved:
                self._disconnect(g, p)
                self._connect(g, p, new)
                self.ops.append("claim_edit::connect %s %s %s" % (tcl(g), p, tcl(new)))
        for pin, value, net, reg in reads:
            self.tie(copy, pin, value, "%s of %s" % (reg_label(reg), name))

    def propagate(self):
        while self.queue:
            name = self.queue.pop(0)
            if name not in self.nl.insts:
                continue
            self.simplify(name)

    def simplify(self, name):
        nl, lib = self.nl, self.lib
        cell, pins = nl.insts[name]
        fn = nl.single_function(name)
        if fn is None:
            sys.exit("claim_edit: %s (%s) has several outputs and a constant input" % (name, cell))
        out_pin, table = fn
        inputs = lib.cells[cell]["inputs"]
        tie_why = self.ties.pop(name)
        ties = {p: v for p, (v, _) in tie_why.items()}
        # Cofactor over the inputs left
        free = [p for p in inputs if p not in ties]
        sub = 0
        for k in range(1 << len(free)):
            env = dict(ties)
            env.update({p: (k >> j) & 1 for j, p in enumerate(free)})
            kk = sum(env[p] << j for j, p in enumerate(inputs))
            if (table >> kk) & 1:
                sub |= 1 << k
        # Inputs that still matter
        used = [j for j in range(len(free))
                if any(((sub >> k) & 1) != ((sub >> (k ^ (1 << j))) & 1) for k in range(1 << len(free)))]
        reduced = 0
        for k in range(1 << len(used)):
            kk = sum(((k >> i) & 1) << j for i, j in enumerate(used))
            if (sub >> kk) & 1:
                reduced |= 1 << k
        used_pins = [free[j] for j in used]
        used_nets = [pins[p] for p in used_pins]
        out_net = pins[out_pin]
        tied = ", ".join("%s=%d (%s)" % (p, v, w) for p, (v, w) in sorted(tie_why.items()))

        if not used:
            value = reduced & 1
            loads = list(nl.loads[out_net])
            self.remove(name, "output constant %d with %s" % (value, tied))
            for g, p in loads:
                if nl.is_register(g):
                    sys.exit("claim_edit: constant %d reaches register pin %s/%s" % (value, g, p))
                self.tie(g, p, value, "constant of %s" % name)
            return
        if len(used) == 1 and reduced == 0b10:
            self.bypass(name, used_nets[0], "a wire from %s with %s" % (used_pins[0], tied))
            return
        flavour = lib.flavour(cell)
        if len(used) == 1 and reduced == 0b01:
            # An inverter; its input's own complement serves when one exists
            source = used_nets[0]
            d = nl.driver.get(source)
            if d and nl.single_function(d[0]) and len(nl.inputs(d[0])) == 1 \
                    and nl.single_function(d[0])[1] == 0b01 and not self.port_fed(nl.inputs(d[0])[0][1]):
                self.bypass(name, nl.inputs(d[0])[0][1],
                            "an inverter of %s with %s, whose source's own input serves" % (used_pins[0], tied))
                return
        matches = lib.match(reduced, len(used), flavour, cell)
        if not matches:
            sys.exit("claim_edit: no %s cell computes what %s (%s) leaves with %s" % (flavour, name, cell, tied))
        new_cell, new_out, new_pins = matches[0]
        self.retarget(name, new_cell, dict(zip(new_pins, used_nets)), new_out, out_net,
                      "%s left with %s" % (cell.split("_")[0], tied))

    def port_fed(self, net):
        return self.nl.ports.get(net) == "input"

    def bypass(self, name, source, reason):
        """Remove a gate that became a wire: its loads move to its source net."""
        nl = self.nl
        out_net = nl.outputs(name)[0][1]
        if self.port_fed(source):
            # Keep one load on an input port: a buffer instead of the fan-out
            cell = nl.cell(name)
            matches = self.lib.match(0b10, 1, self.lib.flavour(cell), cell)
            new_cell, new_out, new_pins = matches[0]
            self.retarget(name, new_cell, {new_pins[0]: source}, new_out, out_net, "BUF, " + reason)
            return
        loads = list(nl.loads[out_net])
        if any(nl.ports.get(out_net) == "output" for _ in [0]):
            sys.exit("claim_edit: %s drives an output port" % name)
        self.remove(name, reason)
        for g, p in loads:
            self._disconnect(g, p)
            self._connect(g, p, source)
            self.ops.append("claim_edit::connect %s %s %s" % (tcl(g), p, tcl(source)))
        self.ops.append("claim_edit::destroy_net_if_empty %s" % tcl(out_net))

    def remove(self, name, reason):
        for pin in list(self.nl.insts[name][1]):
            self._disconnect(name, pin)
        del self.nl.insts[name]
        if name in self.added:
            del self.added[name]
            self.ops = [op for op in self.ops if tcl(name) not in op.split()]
        else:
            self.removed[name] = reason
        self.retargeted.pop(name, None)
        self.ops.append("claim_edit::remove_inst %s %s" % (tcl(name), tcl(reason)))

    def retarget(self, name, new_cell, in_pins, out_pin, out_net, reason):
        old_cell = self.nl.cell(name)
        for pin in list(self.nl.insts[name][1]):
            self._disconnect(name, pin)
        self.nl.insts[name][0] = new_cell
        for pin, net in in_pins.items():
            self._connect(name, pin, net)
        self._connect(name, out_pin, out_net)
        conns = " ".join("%s %s" % (p, tcl(n)) for p, n in sorted(self.nl.insts[name][1].items()))
        self.ops.append("claim_edit::retarget_inst %s %s {%s} %s" % (tcl(name), new_cell, conns, tcl(reason)))
        if name in self.added:
            self.added[name] = (new_cell, self.added[name][1] + ", " + reason)
        else:
            first = self.retargeted.get(name, (old_cell,))[0]
            self.retargeted[name] = (first, new_cell, reason)

    def sweep(self):
        """Gates left without loads by the edit go, back along their inputs."""
        nl = self.nl
        todo = sorted(self.nets)
        while todo:
            net = todo.pop()
            if nl.loads.get(net) or net in nl.ports:
                continue
            d = nl.driver.get(net)
            if not d or nl.is_register(d[0]):
                continue
            name = d[0]
            if any(nl.loads.get(o) or o in nl.ports for _, o in nl.outputs(name)):
                continue
            inputs = [n for _, n in nl.inputs(name)]
            self.remove(name, "no load left after the edit")
            self.ops.append("claim_edit::destroy_net_if_empty %s" % tcl(net))
            todo.extend(inputs)

    def write(self, out, readers, duplicates, kept_shared, deep_entries, literals, region, n_claim, n_locked):
        nl = self.nl
        checks = []
        touched = set(self.removed) | set(self.retargeted)
        for g, p in {(r[0], r[2]) for r in readers}:
            touched.add(g)
        for name in sorted(touched | set(duplicates)):
            if name in self.original:
                cell, pins = self.original[name]
                conns = " ".join("%s %s" % (p, tcl(n)) for p, n in sorted(pins.items()))
                checks.append("claim_edit::expect_inst %s %s {%s}" % (tcl(name), cell, conns))
        # Nets whose pins change, as they stand after the edit
        changed = sorted(self.nets)
        with open(os.path.join(out, "edit_ops.tcl"), "w") as f:
            f.write("# generated by eco/claim/claim_edit.py from %d instances; sourced by eco/claim/edit.tcl\n"
                    % len(self.original))
            f.write("source %s\n" % self.procs)
            f.write("# the cells as the analysis read them\n")
            f.write("\n".join(checks) + "\n")
            f.write("# the edit\n")
            f.write("\n".join(self.ops) + "\n")
        plan = {
            "tied": [{"gate": g, "cell": c, "pin": p, "net": n, "register": r, "value": v}
                     for g, c, p, n, r, v in sorted(readers)],
            "duplicated": {g: [list(r) for r in reads] for g, reads in duplicates.items()},
            "removed": self.removed,
            "retargeted": {g: list(v) for g, v in sorted(self.retargeted.items())},
            "added": {g: list(v) for g, v in sorted(self.added.items())},
            "nets": changed,
            "claim_only_gates": len(region),
            "literal_nets": len(literals),
        }
        with open(os.path.join(out, "edit_plan.json"), "w") as f:
            json.dump(plan, f, indent=1, sort_keys=True)
        # Summary, and the plan in full for people
        retargets = collections.Counter("%s -> %s" % (old.split("_")[0], new.split("_")[0])
                                        for old, new, _ in self.retargeted.values())
        head = [
            "claim ECO edit of %d cells: %d claim registers, %d locked registers with %d literal nets "
            "(outputs, buffers, inverters), %d claim-only gates" % (len(self.original), n_claim, n_locked,
                                                                   len(literals), len(region)),
            "tied: %d claim-only reads of locked, in %d gates, to locked = 0"
            % (len(readers), len({r[0] for r in readers})),
            "duplicated: %d shared gates (a shared gate reading locked drives no claim-only gate: %d left alone)"
            % (len(duplicates), len(set(kept_shared))),
            "kept: claim-only inputs from shared logic that locked reaches %s gates down (the grant terms "
            "of the claim's release)" % ("/".join(str(d) for d in sorted(deep_entries)) or "no"),
            "retargeted: %d (%s)" % (len(self.retargeted),
                                     ", ".join("%d %s" % (n, k) for k, n in sorted(retargets.items()))),
            "added: %d" % len(self.added),
            "removed: %d" % len(self.removed),
        ]
        head += ["  %s %s: %s" % (g, self.original[g][0], why) for g, why in sorted(self.removed.items())]
        head += ["  %s %s: %s" % (g, c, why) for g, (c, why) in sorted(self.added.items())]
        before = collections.Counter(m for c, pins in self.original.values() for p, m in pins.items()
                                     if self.lib.direction(c, p) != "output")
        lose = [n for n in changed if len(nl.loads.get(n, ())) < before[n]]
        gain = [n for n in changed if len(nl.loads.get(n, ())) > before[n]]
        head.append("nets whose pins change: %d (%d lose loads, %d gain loads%s)"
                    % (len(changed), len(lose), len(gain), ": " + " ".join(gain) if gain else ""))
        detail = ["", "TIED"]
        for g, c, p, n, r, v in sorted(readers):
            detail.append("  %s %s pin %s: %s on %s, tied %d" % (g, c, p, reg_label(r), n, v))
        detail += ["", "RETARGETED"]
        for g, (old, new, why) in sorted(self.retargeted.items()):
            detail.append("  %s %s -> %s: %s" % (g, old, new, why))
        detail += ["", "DUPLICATED"]
        for g in sorted(duplicates):
            detail.append("  %s %s" % (g, self.original[g][0]))
        detail += ["", "NETS WHOSE PINS CHANGE"]
        detail += ["  " + n for n in changed]
        text = "\n".join(head)
        with open(os.path.join(out, "edit_plan.txt"), "w") as f:
            f.write(text + "\n" + "\n".join(detail) + "\n")
        return text


def reg_label(register):
    """u_allocator.locked[3]$_SDFF_PP0_ -> locked[3]"""
    return register.split("$")[0].split(".")[-1]


def nl_inputs(nl, name):
    return nl.inputs(name)


def tcl(name):
    """A name as one Tcl word, braced so that brackets and dollars stay as they are."""
    return "{%s}" % name


if __name__ == "__main__":
    main()
