#!/usr/bin/env python3
"""Functional change between two synthesized netlists, as edits of a layout.

Usage: netlist_diff.py LAYOUT.v PATCHED.v LAYOUT.def --lef LEF... --liberty LIB...
       [--points POINTS.txt] [--checks REPORT...] --out DIR

Endpoints are register next states (data where the clock gate is
enabled, the register's own value elsewhere), macro inputs and output
ports. Each net gets a signature: its values in both netlists under the
same random patterns of the leaves (register outputs, ports, macro
outputs), which keep their names between runs. An endpoint is changed
where its signatures differ, where its patched cone reads a new
register, or where the equivalence checker's REPORT of an earlier round
lists it; the counterexamples of those reports join the patterns. The cone of each changed endpoint is copied from
the patched netlist down to the nets whose signature a cell of the
layout already carries. LAYOUT.v is the netlist of the routed database
itself, since its repairs have rebuilt logic under the synthesized names.

With --points, the changed endpoints are those of POINTS.txt, the
equivalence checker's list of every differing point between the release
RTL and the patched RTL, both synthesized without clock gates, with the
new and removed registers cut to free inputs (eco/eco.mk, eco-points),
plus every endpoint whose cone (D, and the enable of its clock gate in the
patched netlist) reads a new register, or whose layout cone reads a
removed one. Signatures then only choose the layout nets that cones end
on.

DIR/change.tcl holds the edits for the layout script, DIR/applied.v the
layout's netlist with the same edits, for the equivalence checker, and
DIR/report.txt the endpoints and counts.
"""

import argparse
import collections
import gzip
import hashlib
import json
import random
import re
import sys


def parse_lef(paths):
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
    return pins


def plain(name):
    """A Verilog name without its escape."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def escape(name):
    """The layout database's name of a netlist instance."""
    return re.sub(r"([/\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        first_wire = re.search(r"^\s*wire\s", text, re.M)
        self.header = text[:first_wire.start()] if first_wire else text[:text.index(";") + 1]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.replace(",", " ").split():
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.masters = {}
        self.conns = {}
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, ports in pattern.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            self.masters[name] = master
            conns = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", ports, re.S):
                expr = expr.strip()
                if not expr:
                    continue
                if expr.startswith("{"):
                    bits = [plain(b) for b in expr.strip("{} ").split(",")]
                    width = len(bits)
                    for i, bit in enumerate(bits):
                        conns["%s[%d]" % (pin, width - 1 - i)] = bit
                else:
                    conns[pin] = plain(expr)
            self.conns[name] = conns
            kinds = directions.get(master)
            if kinds is None:
                sys.exit("netlist_diff: no LEF for %s" % master)
            for pin, net in conns.items():
                if kinds.get(pin, kinds.get(pin.split("[")[0])) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        self.registers = {n for n, m in self.masters.items() if m.startswith(("DFF", "SDF"))}
        self.gates = {n for n, m in self.masters.items() if m.startswith("ICG")}
        self.macros = {n for n, m in self.masters.items() if m.startswith("fakeram")}

    def rename(self, before, after):
        self.masters[after] = self.masters.pop(before)
        self.conns[after] = self.conns.pop(before)
        for net in self.conns[after].values():
            if self.driver.get(net, (None,))[0] == before:
                self.driver[net] = (after, self.driver[net][1])
            self.loads[net] = [(after if n == before else n, p) for n, p in self.loads.get(net, [])]
        for group in (self.registers, self.gates, self.macros):
            if before in group:
                group.discard(before)
                group.add(after)

    def family(self, name):
        master = self.masters[name]
        return re.sub(r"x\d+(p\d+)?f?(DC)?_ASAP7_75t_(L|R|SL)$", "", master)

    def clock_root(self, net):
        """The clock gate, or port, behind a register's clock pin."""
        seen = 0
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return "open"
            name, pin = driver
            if name == "PORT":
                return "port:" + pin
            if self.masters[name].startswith("BUF"):
                net = self.conns[name]["A"]
                seen += 1
                continue
            return name


class Signatures:
    """A signature of each net: its values under the same random patterns
    of the leaves in both netlists. Parts of the patterns are biased, so
    that wide comparisons and decodes take both values."""

    SEGMENT = 512

    def __init__(self, netlist, functions, examples):
        self.netlist = netlist
        self.functions = functions
        self.examples = examples
        self.memo = {}
        self.mask = (1 << (5 * self.SEGMENT + len(examples))) - 1

    def pattern(self, leaf):
        """Random values of a leaf; the last bits are the leaf's values in the
        checker's counterexamples, where it names the leaf."""
        draw = random.Random(hashlib.sha256(leaf.encode()).digest())
        words = [draw.getrandbits(self.SEGMENT) for _ in range(13)]
        low = words[1] & words[2] & words[3] & words[4]
        high = words[5] | words[6] | words[7] | words[8]
        rare = low & words[9] & words[10]
        common = high | words[11] | words[12]
        value = 0
        for part in (words[0], low, high, rare, common):
            value = (value << self.SEGMENT) | part
        kind, _, name = leaf.partition(":")
        for example in self.examples:
            if kind == "port" and name in example:
                bit = example[name]
            elif kind == "out" and name.endswith(":QN") and name[:-3] + ":q" in example:
                bit = example[name[:-3] + ":q"]
            else:
                bit = draw.getrandbits(1)
            value = (value << 1) | bit
        return value

    def dense(self, net):
        """Whether the net takes both values often under the even patterns."""
        even = self.net(net) >> (4 * self.SEGMENT + len(self.examples))
        share = bin(even).count("1") / self.SEGMENT
        return DENSE_SHARE[0] <= share <= DENSE_SHARE[1]

    def leaf(self, net):
        n = self.netlist
        driver = n.driver.get(net)
        if driver is None:
            return self.pattern("open:" + net)
        name, pin = driver
        if name == "PORT":
            return self.pattern("port:" + pin)
        master = n.masters[name]
        if master.startswith("TIEHI"):
            return self.mask
        if master.startswith("TIELO"):
            return 0
        if name in n.registers or name in n.macros:
            return self.pattern("out:%s:%s" % (name, pin))
        if name in n.gates:
            return self.pattern("gclk:" + name)
        return None

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            conns = self.netlist.conns[name]
            inputs = {p: x for p, x in conns.items() if (name, p) in self.netlist.loads.get(x, [])}
            pending = [x for x in inputs.values() if x not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get((self.netlist.masters[name], pin))
            if function is None:
                sys.exit("netlist_diff: no function for %s pin %s" % (self.netlist.masters[name], pin))
            values = {p: self.memo[x] for p, x in inputs.items()}
            self.memo[current] = eval(function, {}, values) & self.mask
            stack.pop()
        return self.memo[net]


class Structure:
    """A hash of each net's cone by structure: cell functions and the
    leaves' names. Equal hashes are equal logic, whatever the patterns."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        n = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = n.driver.get(current)
            if driver is None or driver[0] == "PORT" or driver[0] in n.registers or driver[0] in n.macros \
                    or driver[0] in n.gates or n.masters[driver[0]].startswith("TIE"):
                if driver is None:
                    word = "open:" + current
                elif driver[0] == "PORT":
                    word = "port:" + driver[1]
                elif n.masters[driver[0]].startswith("TIE"):
                    word = n.masters[driver[0]][:5]
                else:
                    word = "out:%s:%s" % driver
                self.memo[current] = hashlib.sha1(word.encode()).hexdigest()
                stack.pop()
                continue
            name, pin = driver
            inputs = [(p, x) for p, x in n.conns[name].items() if (name, p) in n.loads.get(x, [])]
            pending = [x for _, x in inputs if x not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            family = n.family(name)
            if family == "BUF":
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                words = [family, pin] + sorted("%s=%s" % (p, self.memo[x]) for p, x in inputs)
                self.memo[current] = hashlib.sha1(" ".join(words).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def parse_functions(paths):
    """Output functions of the cells, as Python expressions on their pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, "%s/%s" % (cell, pin), "eval")
    return functions


def clock_key(netlist, signatures, register):
    """A register's clock: the port, or the enable of its clock gate."""
    root = netlist.clock_root(netlist.conns[register]["CLK"])
    if root in netlist.gates:
        return "enable:%x" % signatures.net(netlist.conns[root]["ENA"])
    return root


def next_state(netlist, signatures, register):
    """The value that a register takes at the clock: behind a clock gate,
    D where the gate is enabled and its own value elsewhere."""
    conns = netlist.conns[register]
    data = signatures.net(conns["D"])
    root = netlist.clock_root(conns["CLK"])
    if root not in netlist.gates:
        return data
    enable = signatures.net(netlist.conns[root]["ENA"])
    held = ~signatures.net(conns["QN"]) if "QN" in conns else signatures.pattern("out:%s:QN" % register)
    return ((enable & data) | (~enable & held)) & signatures.mask


def endpoints(netlist, signatures):
    """Endpoint name to (next state, clock, data net)."""
    result = {}
    for name in netlist.registers:
        conns = netlist.conns[name]
        result["reg %s" % name] = (next_state(netlist, signatures, name), clock_key(netlist, signatures, name),
                                   conns["D"])
    for name in netlist.macros:
        for pin, net in netlist.conns[name].items():
            if (name, pin) in netlist.loads.get(net, []) and pin != "clk":
                result["macro %s %s" % (name, pin)] = (signatures.net(net), "", net)
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            continue
        result["port %s" % port] = (signatures.net(port), "", port)
    return result


def layout_instances(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.startswith("    - "):
            names.add(line.split()[1])
    return names


# Sparse nets (decodes, wide comparisons) are where random signatures
# alias, so cones take only dense nets by signature; a cone that the
# checker found different takes nets by structure alone.
DENSE_SHARE = (0.125, 0.875)


def reads_registers(netlist, registers):
    """Nets whose cone reads one of the registers."""
    memo = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "PORT":
                memo[current] = False
                stack.pop()
                continue
            name = driver[0]
            if name in netlist.registers or name in netlist.macros or name in netlist.gates:
                memo[current] = name in registers
                stack.pop()
                continue
            inputs = [x for p, x in netlist.conns[name].items() if (name, p) in netlist.loads.get(x, [])]
            pending = [x for x in inputs if x not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = any(memo[x] for x in inputs)
            stack.pop()
        return memo[net]
    return visit


def point_endpoint(netlist, point):
    """The endpoint of a point that the equivalence checker names."""
    name = point.rsplit(":", 1)[0] if ":" in point else point
    if name in netlist.registers:
        return "reg " + name
    if name in netlist.outputs:
        return "port " + name
    if "/" in name:
        inst, pin = name.rsplit("/", 1)
        if inst in netlist.macros:
            return "macro %s %s" % (inst, pin)
    return None


def verilog_name(name, ports=()):
    if name.startswith("1'b") or name in ports or re.match(r"^[A-Za-z_]\w*$", name):
        return name
    return "\\%s " % name


def write_netlist(path, netlist, conns, masters):
    """The netlist with other instances and connections."""
    ports = netlist.inputs | netlist.outputs
    wires = set()
    for pins in conns.values():
        for net in pins.values():
            if net not in ports and not net.startswith("1'b"):
                wires.add(net)
    with open(path, "w") as handle:
        handle.write(netlist.header)
        for wire in sorted(wires):
            handle.write("  wire %s;\n" % verilog_name(wire, ports))
        for name in sorted(conns):
            pins = conns[name]
            buses = collections.OrderedDict()
            for pin, net in pins.items():
                found = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if found:
                    buses.setdefault(found.group(1), {})[int(found.group(2))] = net
                else:
                    buses[pin] = net
            words = []
            for pin, value in buses.items():
                if isinstance(value, dict):
                    bits = [verilog_name(value[i], ports) for i in sorted(value, reverse=True)]
                    words.append("    .%s({ %s })" % (pin, ", ".join(bits)))
                else:
                    words.append("    .%s(%s)" % (pin, verilog_name(value, ports)))
            handle.write("  %s %s (\n%s\n  );\n" % (masters[name], verilog_name(name), ",\n".join(words)))
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--checks", nargs="*", default=[], help="the checker's reports of earlier rounds")
    parser.add_argument("--points", help="the points that differ between the release RTL and the patched RTL, "
                        "both synthesized without clock gates, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = parse_lef(args.lef)
    old = Netlist(args.release, directions)
    new = Netlist(args.patched, directions)
    placed = layout_instances(args.layout)

    # A register whose inferred kind changed keeps its RTL name under
    # another suffix ($_SDFFE_PP0P_ for $_SDFF_PP0_): the layout's register
    # takes the new name.
    renames = []
    old_by_base = {n.split("$")[0]: n for n in old.registers}
    for name in sorted(new.registers - old.registers):
        before = old_by_base.get(name.split("$")[0])
        if before and before not in new.registers:
            renames.append((before, name))
            old.rename(before, name)
            placed.add(escape(name))
    functions = parse_functions(args.liberty)
    failures = []
    for path in args.checks:
        report = json.load(open(path))
        failures.extend((report.get("diagnosis") or {}).get("failing", []))
        for difference in (report.get("comparison") or {}).get("differences", []):
            failures.append({"golden": difference["golden"], "leaves": difference.get("witness", {})})
    examples = [failure["leaves"] for failure in failures]
    old_sig = Signatures(old, functions, examples)
    new_sig = Signatures(new, functions, examples)
    old_ends = endpoints(old, old_sig)
    new_ends = endpoints(new, new_sig)
    problems = []

    # endpoints that the checker found different in an earlier round
    listed = collections.Counter()
    for failure in failures:
        end = point_endpoint(new, failure["golden"])
        if end is None:
            problems.append("point %s names no endpoint" % failure["golden"])
        else:
            listed[end] += 1

    # a difference in one bit of a register vector is looked for in all
    # of its bits, since they were written by the same RTL
    def vector(end):
        return re.sub(r"(\[\d+\])+$", "", end.split("$")[0] if end.startswith("reg ") else end)
    vectors = collections.Counter()
    for end, count in listed.items():
        vectors[vector(end)] = max(vectors[vector(end)], count)
    for end in new_ends:
        if vector(end) in vectors:
            listed[end] = max(listed[end], vectors[vector(end)])

    # endpoints that differ at RTL level; register names match the patched
    # netlist's up to the inferred kind after '$'
    pointed = set()
    if args.points:
        by_base = {"reg " + n.split("$")[0]: "reg " + n for n in new.registers}
        for point in open(args.points).read().split():
            # the plain netlists name the hierarchy with '.', the layout with '/'
            name = (point.rsplit(":", 1)[0] if ":" in point else point).replace(".", "/")
            end = by_base.get("reg " + name.split("$")[0]) or point_endpoint(new, name)
            if end is None and "/" in name and name.rsplit("/", 1)[0] in new.macros:
                end = "macro %s %s" % tuple(name.rsplit("/", 1))
            if end is None or end not in new_ends:
                problems.append("point %s names no endpoint" % point)
            else:
                pointed.add(end)
                listed[end] = max(listed[end], 1)

    # changed endpoints, and why
    added_registers = new.registers - old.registers
    reads_new = reads_registers(new, added_registers)
    reads_removed = reads_registers(old, old.registers - new.registers)

    def enable_of(netlist, end):
        kind, name = end.split(" ", 1)
        root = netlist.clock_root(netlist.conns[name]["CLK"]) if kind == "reg" else None
        return netlist.conns[root]["ENA"] if root in netlist.gates else None
    reasons = {}
    for end in new_ends:
        if end not in old_ends:
            continue
        new_enable = enable_of(new, end)
        old_enable = enable_of(old, end) if end.split(" ", 1)[1] in old.conns or not end.startswith("reg ") else None
        if args.points and end in pointed:
            reasons[end] = "RTL points"
        elif not args.points and new_ends[end][0] != old_ends[end][0]:
            reasons[end] = "signature"
        elif reads_new(new_ends[end][2]) or (new_enable and reads_new(new_enable)):
            reasons[end] = "reads a new register"
        elif args.points and (reads_removed(old_ends[end][2]) or (old_enable and reads_removed(old_enable))):
            reasons[end] = "reads a removed register"
        if end in listed and end not in pointed:
            reasons[end] = reasons[end] + " and equivalence check" if end in reasons else "equivalence check"
    changed = sorted(reasons)
    added = sorted(e for e in new_ends if e not in old_ends)
    removed = sorted(e for e in old_ends if e not in new_ends)

    # registers of the layout by clock, for the clock of a changed or new one
    clocked = collections.defaultdict(list)
    for end, (_, clock, _) in old_ends.items():
        kind, name = end.split(" ", 1)
        if kind == "reg" and escape(name) in placed and end in new_ends and end not in reasons:
            clocked[clock].append(name)

    # nets of the release netlist that the layout still has, by signature;
    # leaves first, then gates, buffers last
    known = {}
    known_shape = {}
    old_shape = Structure(old)
    new_shape = Structure(new)
    for rank in (0, 1, 2):
        for net, (name, pin) in old.driver.items():
            if name == "PORT":
                ref = ("port", pin) if rank == 0 else None
            elif name in old.registers or name in old.macros:
                ref = ("pin", name, pin) if rank == 0 and "reg " + name not in removed else None
            elif old.masters[name].startswith("TIE"):
                ref = ("const", "1" if old.masters[name].startswith("TIEHI") else "0") if rank == 0 else None
            elif name in old.gates:
                ref = None
            elif old.masters[name].startswith("BUF"):
                ref = ("pin", name, pin) if rank == 2 else None
            else:
                ref = ("pin", name, pin) if rank == 1 else None
            if ref is None:
                continue
            if ref[0] == "pin" and escape(ref[1]) not in placed:
                continue
            key = old_sig.net(net)
            if key not in known:
                known[key] = ref
            key = old_shape.net(net)
            if key not in known_shape:
                known_shape[key] = ref

    # the cones of the changed and added endpoints, down to known nets
    cells = {}
    pins = []
    refs = {}
    strict_refs = {}

    def reference(net, strict=1):
        """The layout's net for a net of the patched netlist. Strict cones
        take from the layout only leaves and logic of the same structure,
        since signatures alone let a difference through there."""
        memo = refs.setdefault(strict, {})
        if net in memo:
            return memo[net]
        name, pin = new.driver.get(net, (None, None))
        if name in added_registers:
            memo[net] = ("pin", name, pin)
            return memo[net]
        key = new_sig.net(net)
        leaf = name == "PORT" or name in new.registers or name in new.macros or \
            (name is not None and new.masters[name].startswith("TIE"))
        if key in known and not reads_new(net) and (leaf or not strict or (strict == 1 and new_sig.dense(net))):
            return known[key]
        shape = new_shape.net(net)
        if strict and shape in known_shape and not reads_new(net):
            return known_shape[shape]
        if name is None or name == "PORT":
            problems.append("net %s has no driver in the layout" % net)
            memo[net] = ("const", "0")
            return memo[net]
        if new.family(name) == "BUF":
            memo[net] = reference(new.conns[name]["A"], strict)
            return memo[net]
        if name in new.registers or name in new.gates or name in new.macros:
            problems.append("net %s of %s has no match in the layout" % (net, name))
            memo[net] = ("const", "0")
            return memo[net]
        prefix = "eco_s" if strict > 1 else "eco"
        cell = "%s_%s" % (prefix, name.strip("_").replace("/", "_"))
        net_name = "%s_net_%s" % (prefix, net.strip("_"))
        memo[net] = ("new", net_name)
        cells[cell] = new.masters[name]
        pins.append((cell, pin, ("new", net_name)))
        for p, x in new.conns[name].items():
            if (name, p) in new.loads.get(x, []):
                pins.append((cell, p, reference(x, strict)))
        return memo[net]

    edits = []
    for end in changed + added:
        kind, rest = end.split(" ", 1)
        net = new_ends[end][2]
        # with the RTL points every cone takes layout nets by structure
        # alone, since signatures alias sparse nets
        strict = max(2, 1 + listed[end]) if args.points else 1 + listed[end]
        if kind == "reg":
            edits.append(("pin", rest, "D", reference(net, strict)))
        elif kind == "macro":
            name, pin = rest.split(" ")
            edits.append(("pin", name, pin, reference(net, strict)))
        elif kind == "port":
            edits.append(("port", rest, "", reference(net, strict)))

    # A changed or new register whose clock gate enable differs takes the
    # clock of a layout register with that enable. Where the layout has no
    # such gate, the patched netlist's gate is copied, with its enable cone,
    # onto the free-running clock, and the register moves behind the copy.
    clocks = []
    held = {}
    copied_gates = {}

    def kept_gate(name):
        """Whether the register sits behind the same instantiated clock gate
        in both netlists (such as the register domain's), with an enable
        of the same function that reads no new register: it keeps its clock."""
        root = new.clock_root(new.conns[name]["CLK"])
        if root not in new.gates or root.startswith("_") or root not in old.gates or \
                old.clock_root(old.conns[name]["CLK"]) != root:
            return False
        return all(old_sig.net(old.conns[root][p]) == new_sig.net(new.conns[root][p]) and
                   not reads_new(new.conns[root][p]) for p in ("ENA", "SE") if p in new.conns[root])

    for end in changed + added:
        kind, name = end.split(" ", 1)
        again = listed[end] > 0 and new.clock_root(new.conns[name]["CLK"]) in new.gates if kind == "reg" else False
        if again and end in old_ends and kept_gate(name):
            again = False
        if kind != "reg" or (end in old_ends and new_ends[end][1] == old_ends[end][1] and not again):
            continue
        # registers of one clock gate, since an enable's signature may
        # alias; the check proves the first one's. A gated register that
        # the checker found different goes behind a copied gate, whose
        # enable is copied by structure.
        siblings = [] if again else clocked.get(new_ends[end][1], [])
        if not siblings:
            # the free-running clock is the one before the gate: the port,
            # or an outer gate such as the register domain's, whose
            # registers in the layout share it
            root = new.clock_root(new.conns[name]["CLK"])
            outer = new.clock_root(new.conns[root]["CLK"]) if root in new.gates else None
            if outer in new.gates:
                free = clocked.get("enable:%x" % new_sig.net(new.conns[outer]["ENA"]), [])
            else:
                free = clocked.get("port:clk", [])
            if root not in new.gates or not free:
                problems.append("no register of the layout has the clock of %s" % name)
                continue
            # the patched clock gate is copied with its enable cone, its
            # clock from the nearest leaf of the free-running tree: the
            # layout's clock gates on that tree, else its free registers
            strict = 2 if again or args.points else 1
            if root not in copied_gates:
                free_root = outer if outer in new.gates else "port:clk"
                leaves = sorted(g for g in old.gates if escape(g) in placed and
                                old.clock_root(old.conns[g]["CLK"]) == free_root)
                copied_gates[root] = (leaves or free, strict)
            else:
                copied_gates[root] = (copied_gates[root][0], max(strict, copied_gates[root][1]))
            held[name] = root
            continue
        gate = old.clock_root(old.conns[siblings[0]]["CLK"])
        # every sibling, in name order; the layout script takes the one
        # nearest to the register's place
        siblings = sorted(s for s in siblings if old.clock_root(old.conns[s]["CLK"]) == gate)
        clocks.append((name, siblings))

    # a copied gate drives its registers directly, without the tree's
    # leaf buffers, so its size follows their count
    gated_registers = collections.Counter(held.values())

    def gate_master(root):
        vt = new.masters[root].rsplit("_", 1)[1]
        count = gated_registers[root]
        size = next(s for limit, s in ((4, "x1"), (10, "x2"), (20, "x3"), (32, "x4DC"), (None, "x5p33DC"))
                    if limit is None or count <= limit)
        return "ICG%s_ASAP7_75t_%s" % (size, vt)
    gate_copies = []
    gate_nets = {}
    for root in sorted(copied_gates):
        leaves, strict = copied_gates[root]
        cell = "eco_gate_%s" % re.sub(r"\W", "_", root.strip("_"))
        gate_nets[root] = ("new", cell + "_gclk")
        cells[cell] = gate_master(root)
        pins.append((cell, "GCLK", gate_nets[root]))
        pins.append((cell, "ENA", reference(new.conns[root]["ENA"], strict)))
        # The test enable is the layout's, as the release's scan stitching
        # gave its gates scan_en in place of the patched netlist's tie:
        # that of a cell on the same free-running tree here, and that of
        # the nearest such cell in the layout script.
        if "SE" in new.conns[root]:
            pins.append((cell, "SE", ("pin", leaves[0], "SE")))
        gate_copies.append((cell, leaves))
    gated = sorted((name, gate_nets[root]) for name, root in held.items())

    # new registers as scan twins
    new_registers = []
    for end in added:
        kind, name = end.split(" ", 1)
        if kind != "reg":
            problems.append("endpoint %s is new" % end)
            continue
        found = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$", new.masters[name])
        if not found:
            problems.append("new register %s is a %s, which has no scan twin" % (name, new.masters[name]))
            continue
        new_registers.append((name, "SDFHx%s_ASAP7_75t_%s" % found.groups()))
    removed_registers = []
    for end in removed:
        kind, name = end.split(" ", 1)
        if kind == "reg":
            removed_registers.append(name)
        else:
            problems.append("endpoint %s is gone" % end)

    # the same edits on the release netlist
    conns = {name: dict(pins_of) for name, pins_of in old.conns.items()}
    masters = dict(old.masters)
    opened = 0

    def net_of(ref):
        nonlocal opened
        if ref[0] == "new":
            return ref[1]
        if ref[0] == "const":
            return "1'b" + ref[1]
        if ref[0] == "port":
            return ref[1]
        name, pin = ref[1], ref[2]
        if name in added_registers:
            return "eco_q_" + name
        if pin not in conns[name]:
            opened += 1
            conns[name][pin] = "eco_open_%d" % opened
        return conns[name][pin]

    # a removed register's chain neighbour takes its SI net, as the layout
    # script stitches it
    for name in removed_registers:
        output = conns[name].get("QN")
        scan = conns[name].get("SI")
        del conns[name]
        del masters[name]
        # the chain's next pin takes SI; logic that still read the
        # register's output takes a tie low, as the layout script ties it
        if output and scan:
            for cell, pins_of in conns.items():
                for pin, net in pins_of.items():
                    if net == output:
                        pins_of[pin] = scan if pin == "SI" or cell.startswith("scan_out_buffer") else "1'b0"
    for name, master in new_registers:
        masters[name] = new.masters[name]
        conns[name] = {"QN": "eco_q_" + name}
    for cell, master in cells.items():
        masters[cell] = master
        conns[cell] = {}
    for cell, pin, ref in pins:
        conns[cell][pin] = net_of(ref)
    for kind, target, pin, ref in edits:
        if kind == "pin":
            conns[target][pin] = net_of(ref)
        else:
            driver, driver_pin = old.driver[target]
            conns[driver][driver_pin] = "eco_cut_" + target
            buffer = "eco_port_" + re.sub(r"\W", "_", target)
            masters[buffer] = "BUFx2_ASAP7_75t_L"
            conns[buffer] = {"A": net_of(ref), "Y": target}
    for name, siblings in clocks:
        conns[name]["CLK"] = old.conns[siblings[0]]["CLK"]
    for cell, leaves in gate_copies:
        conns[cell]["CLK"] = old.conns[leaves[0]]["CLK"]
    for name, ref in gated:
        conns[name]["CLK"] = net_of(ref)
    write_netlist("%s/applied.v" % args.out, old, conns, masters)

    def tcl(item):
        return "{%s}" % " ".join("{%s}" % word for word in item)

    def layout_ref(ref):
        return (ref[0], escape(ref[1]), ref[2]) if ref[0] == "pin" else ref

    with open("%s/change.tcl" % args.out, "w") as handle:
        handle.write("# written by eco/netlist_diff.py from %s and %s\n" % (args.release, args.patched))
        handle.write("set eco_renames {\n%s}\n" % "".join("  {{%s} {%s}}\n" % (escape(a), escape(b)) for a, b in renames))
        handle.write("set eco_cells {\n%s}\n" % "".join("  {%s %s}\n" % (c, m) for c, m in sorted(cells.items())))
        handle.write("set eco_registers {\n%s}\n" % "".join("  {{%s} %s}\n" % (escape(r), m) for r, m in new_registers))
        handle.write("set eco_removed {\n%s}\n" % "".join("  {%s}\n" % escape(r) for r in removed_registers))
        handle.write("set eco_pins {\n%s}\n" % "".join("  {{%s} %s %s}\n" % (c, p, tcl(layout_ref(r)))
                                                       for c, p, r in pins))
        handle.write("set eco_ends {\n%s}\n" % "".join("  {%s {%s} {%s} %s}\n" % (k, escape(t) if k == "pin" else t, p,
                                                                                 tcl(layout_ref(r)))
                                                       for k, t, p, r in edits))
        handle.write("set eco_clocks {\n%s}\n" % "".join("  {{%s} %s}\n" % (escape(r), tcl([escape(s) for s in sib]))
                                                         for r, sib in clocks))
        handle.write("set eco_gates {\n%s}\n" % "".join("  {%s %s}\n" % (c, tcl([escape(s) for s in leaves]))
                                                        for c, leaves in gate_copies))
        handle.write("set eco_gated {\n%s}\n" % "".join("  {{%s} %s}\n" % (escape(r), tcl(ref)) for r, ref in gated))

    with open("%s/report.txt" % args.out, "w") as handle:
        def line(text):
            print(text)
            handle.write(text + "\n")
        line("netlist_diff: %d endpoints in the release netlist, %d in the patched one" % (len(old_ends), len(new_ends)))
        line("netlist_diff: %d changed (%s), %d added, %d removed" % (
            len(changed), ", ".join("%d by %s" % (n, r) for r, n in sorted(collections.Counter(reasons.values()).items())),
            len(added), len(removed)))
        line("netlist_diff: %d cells copied from the patched netlist, %d new registers, %d registers removed, "
             "%d renamed, %d clocks moved, %d registers behind %d copied clock gates" % (
                 len(cells), len(new_registers), len(removed_registers), len(renames), len(clocks), len(gated),
                 len(gate_copies)))
        for end in changed:
            line("changed  %-60s %s" % (end, reasons[end]))
        for end in added:
            line("added    %s" % end)
        for end in removed:
            line("removed  %s" % end)
        for problem in problems:
            line("netlist_diff: ERROR %s" % problem)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
