#!/usr/bin/env python3
"""Gate patch that makes a routed netlist do what a resynthesized netlist does.

usage: eco/difference.py ROUTED.v SYNTH.v PLATFORM_DIR RTL_PATCH RTL_DIR OUT.tcl REPORT.txt
"""
import gzip
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

NODE_LIMIT = 4_000_000
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
CLOCK_PINS = {"CLK", "clk", "GCLK", "clk0", "CK"}
SCAN_PINS = {"SE", "SI"}
# cells that the patch may use, from the synthesized netlist or for the joining gate
JOIN_CELLS = {"or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R"}


# binary decision diagrams
class Bdd:
    def __init__(self):
        self.nodes = [(None, None, None), (None, None, None)]
        self.unique = {}
        self.cache = {}
        self.order = {}

    def var(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return self.node(self.order[key], 0, 1)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            if len(self.nodes) > NODE_LIMIT:
                sys.exit(f"difference: more than {NODE_LIMIT} diagram nodes; the region is too large for this method")
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def top_var(self, key):
        """A variable above every other, for the value of a cut net."""
        if key not in self.order:
            self.order[key] = -1 - sum(1 for level in self.order.values() if level < 0)
        return self.node(self.order[key], 0, 1)

    def level(self, u):
        return self.nodes[u][0] if u > 1 else 1 << 30

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.cache:
            return self.cache[key]
        top = min(self.level(f), self.level(g), self.level(h))
        f0, f1 = self.cofactors(f, top)
        g0, g1 = self.cofactors(g, top)
        h0, h1 = self.cofactors(h, top)
        result = self.node(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.cache[key] = result
        return result

    def cofactors(self, u, top):
        if self.level(u) != top:
            return u, u
        return self.nodes[u][1], self.nodes[u][2]

    def neg(self, f):
        return self.ite(f, 0, 1)

    def conj(self, f, g):
        return self.ite(f, g, 0)

    def disj(self, f, g):
        return self.ite(f, 1, g)

    def xor(self, f, g):
        return self.ite(f, self.neg(g), g)


# cell functions from the slow-corner Liberty
def read_functions(platform):
    functions = {}
    lib_dir = Path(platform) / "lib" / "NLDM"
    for path in sorted(lib_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        if not re.search(r"_(AO|INVBUF|OA|SIMPLE)_", path.name):
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[name] = (direction.group(1) if direction else "", function.group(1) if function else None)
            functions[cell.group(1)] = pins
    return functions


# a Liberty function as a tree of (op, args)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|01']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            op = "or" if take() in ("+", "|") else "xor"
            node = (op, node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def clean(net):
    return net.strip().lstrip("\\").strip()


# netlist
class Netlist:
    def __init__(self, path, functions):
        text = Path(path).read_text()
        body = text[text.index("module"):]
        self.functions = functions
        self.instances = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    # a bus pin: the concatenation lists bits from the top one down
                    for index, bit in enumerate(reversed(net.strip("{} ").split(","))):
                        pins[f"{pin}[{index}]"] = clean(bit)
                elif net:
                    pins[pin] = clean(net)
            self.instances[clean(name)] = (master, pins)
        self.outputs = []
        for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
            high, low, name = match.groups()
            if high is None:
                self.outputs.append(name)
            else:
                self.outputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        self.aliases = {clean(left): clean(right)
                        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def is_output(self, master, pin):
        if master in self.functions and pin in self.functions[master]:
            return self.functions[master][pin][0] == "output"
        return pin.split("[")[0] in ("Q", "QN", "GCLK", "rd_out")

    def is_leaf_cell(self, master):
        return SEQUENTIAL.match(master) or master not in self.functions

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf_cell(master):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                points[(name, pin)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    def reads(self, net, prefixes):
        """Whether a net depends on a register or memory whose name starts with one of the prefixes."""
        if not hasattr(self, "_reads"):
            self._reads = {}
        net = self.aliases.get(net, net)
        if net in self._reads:
            return self._reads[net]
        self._reads[net] = False
        result = False
        if net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if self.is_leaf_cell(master):
                result = name.startswith(prefixes)
            else:
                for input_pin, input_net in pins.items():
                    if input_pin != pin and not self.is_output(master, input_pin) and self.reads(input_net, prefixes):
                        result = True
                        break
        self._reads[net] = result
        return result

    def cone(self, net, seen):
        """Gate output nets in the fan-in of a net, down to registers, memories and inputs."""
        net = self.aliases.get(net, net)
        if net in seen or net not in self.driver:
            return
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        if self.is_leaf_cell(master):
            return
        seen.add(net)
        for input_pin, input_net in pins.items():
            if input_pin != pin and not self.is_output(master, input_pin):
                self.cone(input_net, seen)

    def leaf_registers(self, net, seen=None):
        """Registers, memories and inputs that a net depends on."""
        seen = set() if seen is None else seen
        net = self.aliases.get(net, net)
        if net in seen:
            return set()
        seen.add(net)
        if net not in self.driver:
            return {("input", net)}
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        if self.is_leaf_cell(master):
            return {(name, pin)}
        result = set()
        for input_pin, input_net in pins.items():
            if input_pin != pin and not self.is_output(master, input_pin):
                result |= self.leaf_registers(input_net, seen)
        return result


class Evaluator:
    """Functions of nets as diagrams over the leaves: inputs and the outputs of registers and memories."""

    def __init__(self, bdd, netlist, substitute=None):
        self.bdd = bdd
        self.netlist = netlist
        self.memo = {}
        self.substitute = substitute or {}
        self.parsed = {}

    def leaf(self, key):
        return self.bdd.var(key)

    def net(self, net):
        net = self.netlist.aliases.get(net, net)
        if net in self.substitute:
            return self.substitute[net]
        if net in self.memo:
            return self.memo[net]
        bdd = self.bdd
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = 1
        elif net == "scan_en":
            value = 0
        elif net not in self.netlist.driver:
            value = self.leaf(("input", net))
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.instances[name]
            if self.netlist.is_leaf_cell(master):
                value = self.leaf((name, pin))
            else:
                key = (master, pin)
                if key not in self.parsed:
                    self.parsed[key] = parse_function(self.netlist.functions[master][pin][1])
                value = self.apply(self.parsed[key], pins)
        self.memo[net] = value
        return value

    def apply(self, tree, pins):
        bdd = self.bdd
        op = tree[0]
        if op == "pin":
            return self.net(pins[tree[1]])
        if op == "const":
            return tree[1]
        if op == "not":
            return bdd.neg(self.apply(tree[1], pins))
        left = self.apply(tree[1], pins)
        right = self.apply(tree[2], pins)
        return {"and": bdd.conj, "or": bdd.disj, "xor": bdd.xor}[op](left, right)


def changed_instances(rtl_patch, rtl_dir):
    """Instance names of the modules that the RTL patch touches, read from the patched sources."""
    files = re.findall(r"^\+\+\+ b/(\S+)", Path(rtl_patch).read_text(), re.M)
    modules = set()
    for name in files:
        modules |= set(re.findall(r"^\s*module\s+(\w+)", Path(rtl_dir, Path(name).name).read_text(), re.M))
    instances = set()
    for source in Path(rtl_dir).glob("*.sv"):
        for module in modules:
            instances |= set(re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", source.read_text(), re.M | re.S))
    return modules, instances


def main():
    routed_path, synth_path, platform, rtl_patch, rtl_dir, out_path, report_path = sys.argv[1:8]
    functions = read_functions(platform)
    routed = Netlist(routed_path, functions)
    synth = Netlist(synth_path, functions)
    report = []

    # region: endpoints of the changed modules, and every endpoint that reads their registers
    modules, instances = changed_instances(rtl_patch, rtl_dir)
    if not instances:
        sys.exit("difference: the RTL patch names no instantiated module")
    report.append(f"modules changed by the RTL patch: {' '.join(sorted(modules))} ({' '.join(sorted(instances))})")
    prefixes = tuple(f"{instance}." for instance in instances)
    routed_points = routed.endpoints()
    synth_points = synth.endpoints()
    only_one = sorted(set(routed_points) ^ set(synth_points))
    if only_one:
        sys.exit(f"difference: endpoints found in one netlist only: {only_one[:8]}")
    region = []
    for point, net in sorted(synth_points.items()):
        if point[0].startswith(prefixes) or synth.reads(net, prefixes) or routed.reads(routed_points[point], prefixes):
            region.append(point)
    report.append(f"endpoints in the region: {len(region)}")
    print(report[-1], flush=True)

    # endpoints whose function changes
    # Leaves take their order from their names, so that the bits of one field stay together.
    bdd = Bdd()
    leaves = set()
    for point in region:
        leaves |= synth.leaf_registers(synth_points[point]) | routed.leaf_registers(routed_points[point])
    natural = lambda key: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", " ".join(key))]
    for key in sorted(leaves, key=natural):
        bdd.var(key)
    old = Evaluator(bdd, routed)
    new = Evaluator(bdd, synth)
    changed = []
    for point in region:
        if old.net(routed_points[point]) != new.net(synth_points[point]):
            changed.append(point)

    report.append(f"endpoints whose function changes: {len(changed)}")
    for point in changed:
        report.append(f"  {point[0]}/{point[1]}")
    if not changed:
        sys.exit("difference: no endpoint of the region changes its function")

    # rectification net: one routed net whose new function repairs every changed endpoint
    # Candidates feed every changed endpoint; the one nearest the leaves that works is taken.
    common = None
    for point in changed:
        cone = set()
        routed.cone(routed_points[point], cone)
        common = cone if common is None else common & cone
    report.append(f"routed nets that feed every changed endpoint: {len(common)}")
    print("\n".join(report), flush=True)

    def fanout_points(net):
        points = set()
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in routed.loads.get(current, []):
                master, pins = routed.instances[name]
                if routed.is_leaf_cell(master):
                    if pin not in CLOCK_PINS and pin not in SCAN_PINS:
                        points.add((name, pin))
                    continue
                for output_pin, output_net in pins.items():
                    if routed.is_output(master, output_pin):
                        stack.append(output_net)
            if current in routed.outputs:
                points.add(("port", current))
        return points

    # the net with the fewest endpoints behind it is tried first, the most local repair
    reach = {net: fanout_points(net) for net in common}
    support = {net: len(routed.leaf_registers(net)) for net in common}
    candidates = sorted(common, key=lambda net: (len(reach[net]), -support[net], net))
    # A repair is judged first on one changed endpoint of each register group, since a conjunction
    # over every bit of a word compares whole words and grows too large, and then on every endpoint.
    groups = {}
    for point in changed:
        groups.setdefault((point[0].split("[")[0], point[1]), point)
    sample = sorted(groups.values())
    report.append(f"changed endpoints judged first: {' '.join(f'{name}/{pin}' for name, pin in sample)}")
    print(report[-1], flush=True)

    def fits(function, care, required):
        return bdd.conj(care, bdd.xor(function, required)) == 0

    synth_region = set()
    for point in region:
        synth.cone(synth_points[point], synth_region)
    synth_support = {n: len(synth.leaf_registers(n)) for n in synth_region}
    synth_nets = sorted(synth_region, key=lambda n: (synth_support[n], n))

    chosen = None
    for net in candidates:
        points = reach[net]
        if not set(changed) <= points:
            continue
        bdd.cache.clear()
        print(f"trying {net}: {len(points)} endpoints, {len(bdd.nodes)} nodes", flush=True)
        free = bdd.top_var(("rectify", net))
        trial = Evaluator(bdd, routed, {net: free})
        allowed_high, allowed_low = 1, 1
        for point in sample:
            target = new.net(synth_points[point])
            value_low, value_high = bdd.cofactors(trial.net(routed_points[point]), bdd.order[("rectify", net)])
            allowed_high = bdd.conj(allowed_high, bdd.neg(bdd.xor(value_high, target)))
            allowed_low = bdd.conj(allowed_low, bdd.neg(bdd.xor(value_low, target)))
        if bdd.disj(allowed_high, allowed_low) != 1:
            continue
        care = bdd.xor(allowed_high, allowed_low)
        required = bdd.conj(care, allowed_high)

        # the new function: the old net joined with one net of the resynthesized netlist
        # Synthesized nets are tried from the smallest support up, so that the patch stays small. A
        # join fits where the term is 1 wherever the result must rise and 0 wherever it must stay low.
        present = old.net(net)
        joins = []
        if bdd.conj(care, bdd.conj(bdd.neg(required), present)) == 0:
            joins.append(("or", bdd.conj(care, bdd.conj(required, bdd.neg(present))), bdd.conj(care, bdd.neg(required))))
        if bdd.conj(care, bdd.conj(required, bdd.neg(present))) == 0:
            joins.append(("and", bdd.conj(care, required), bdd.conj(care, bdd.conj(bdd.neg(required), present))))
        for candidate in synth_nets:
            value = new.net(candidate)
            if value in (0, 1):
                continue
            for kind, must_high, must_low in joins:
                for complement in (False, True):
                    term_value = bdd.neg(value) if complement else value
                    if bdd.conj(must_high, bdd.neg(term_value)) != 0 or bdd.conj(must_low, term_value) != 0:
                        continue
                    function = bdd.disj(present, term_value) if kind == "or" else bdd.conj(present, term_value)
                    final = Evaluator(bdd, routed, {net: function})
                    wrong = [point for point in sorted(points) if final.net(routed_points[point]) != new.net(synth_points[point])]
                    if wrong:
                        print(f"  {kind} {candidate} leaves {len(wrong)} endpoints wrong", flush=True)
                        continue
                    chosen = (net, points, kind + ("_not" if complement else ""), candidate)
                    break
                if chosen:
                    break
            if chosen:
                break
        if chosen:
            break
    if chosen is None:
        sys.exit("difference: no routed net is repaired by joining it with one synthesized net")
    net, points, kind, term = chosen
    report.append(f"rectification net: {net} (fans out to {len(points)} endpoints, all checked with the patch)")

    # cone of the joined term, down to nets that the routed design already has
    routed_region = set()
    for point in region:
        routed.cone(routed_points[point], routed_region)
    routed_by_function = {}
    for routed_net in sorted(routed_region):
        routed_by_function.setdefault(old.net(routed_net), routed_net)
    for leaf_key, level in list(bdd.order.items()):
        if level < 0:
            continue
        if leaf_key[0] == "input" and leaf_key[1] in routed.loads:
            routed_by_function.setdefault(bdd.var(leaf_key), leaf_key[1])
        elif leaf_key[0] in routed.instances:
            routed_by_function.setdefault(bdd.var(leaf_key), routed.instances[leaf_key[0]][1][leaf_key[1]])
    gates = {}
    made = {}

    def import_net(synth_net):
        value = new.net(synth_net)
        if value in routed_by_function:
            return ("routed", routed_by_function[value])
        if synth_net in made:
            return ("new", made[synth_net])
        if synth_net not in synth.driver:
            sys.exit(f"difference: {synth_net} has no routed counterpart")
        name, pin = synth.driver[synth_net]
        master, pins = synth.instances[name]
        if synth.is_leaf_cell(master):
            sys.exit(f"difference: register {name} has no routed counterpart; the patch would need a flop")
        gate = f"eco1_g{len(made) + 1}"
        made[synth_net] = f"{gate}_{pin.lower()}"
        gates[gate] = None
        inputs = {p: import_net(n) for p, n in sorted(pins.items()) if p != pin and not synth.is_output(master, p)}
        gates[gate] = (master, pin, inputs, name)
        return ("new", made[synth_net])

    term_source = import_net(term)
    if kind.endswith("_not"):
        # a complemented term gets an inverter of its own
        inverter = f"eco1_g{len(gates) + 1}"
        made[inverter] = f"{inverter}_y"
        gates[inverter] = ("INVx1_ASAP7_75t_R", "Y", {"A": term_source}, f"complement of {term}")
        term_source = ("new", f"{inverter}_y")
    join_gate = f"eco1_g{len(gates) + 1}"
    made[join_gate] = f"{join_gate}_y"
    gates[join_gate] = (JOIN_CELLS[kind.split("_")[0]], "Y", {"A": ("routed", net), "B": term_source}, f"{kind} of {net} and {term}")
    result = f"{join_gate}_y"

    loads = [(name, pin) for name, pin in routed.loads.get(net, [])]
    report.append(f"new function: {kind} of {net} and the synthesized net {term}")
    report.append(f"new gates: {len(gates)}")
    for gate, (master, pin, inputs, origin) in gates.items():
        wiring = ", ".join(f"{p}={source[0]}:{source[1]}" for p, source in sorted(inputs.items()))
        report.append(f"  {gate} {master} {pin} <- {wiring}   ({origin})")
    report.append(f"loads moved from {net} to {result}: {len(loads)}")
    for name, pin in loads:
        report.append(f"  {name}/{pin}")

    with open(out_path, "w") as out:
        out.write("# generated by eco/difference.py from the routed and the resynthesized netlists\n")
        out.write(f"set eco_net {{{net}}}\n")
        out.write(f"set eco_result {{{result}}}\n")
        out.write("set eco_gates {\n")
        for gate, (master, pin, inputs, origin) in gates.items():
            wiring = " ".join(f"{p} {{{source[0]} {{{source[1]}}}}}" for p, source in sorted(inputs.items()))
            out.write(f"    {{{gate} {master} {pin} {{{wiring}}}}}\n")
        out.write("}\n")
        out.write("set eco_loads {\n")
        for name, pin in loads:
            out.write(f"    {{{{{name}}} {pin}}}\n")
        out.write("}\n")
    text = "\n".join(report) + "\n"
    Path(report_path).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
