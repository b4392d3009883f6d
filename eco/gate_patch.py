#!/usr/bin/env python3
"""Gate patch that makes a routed netlist do what a resynthesized netlist does, endpoint by endpoint.

usage: eco/gate_patch.py ROUTED.v SYNTH.v PLATFORM_DIR RTL_PATCH RTL_DIR PREFIX OUT.tcl REPORT.txt

Endpoints whose function changes are repaired by joining a routed net with a resynthesized one, or else
take the resynthesized logic of their input; either is imported down to nets that the routed netlist
already has with the same function. A register of the resynthesized netlist
that the routed one lacks becomes a new flop on the clock net of a register of the same module. An
output port that changes is driven by a new buffer, and the loads of its old net keep the old driver.
"""
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from difference import Bdd, Evaluator, Netlist, changed_instances, read_functions, CLOCK_PINS, JOIN_CELLS, SCAN_PINS  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
# the region of a module with wide outputs is far too large for one set of decision diagrams, so its
# endpoints are first compared as words of this many random leaf values
VECTORS = 16384
MASK = (1 << VECTORS) - 1
ENDPOINT_NODES = 200_000
REPAIR_NODES = 4_000_000


class Words:
    """Each leaf gets a fixed random word, and gates work on whole words."""

    def __init__(self):
        self.order = {}

    def var(self, key):
        if key not in self.order:
            self.order[key] = random.Random(" ".join(key)).getrandbits(VECTORS)
        return self.order[key]

    def conj(self, f, g):
        return f & g

    def disj(self, f, g):
        return f | g

    def xor(self, f, g):
        return f ^ g

    def neg(self, f):
        return f ^ MASK


class Overflow(Exception):
    pass


class LimitedBdd(Bdd):
    """Decision diagrams that give up past a node budget instead of ending the run."""

    def __init__(self, limit):
        super().__init__()
        self.limit = limit

    def node(self, level, low, high):
        if len(self.nodes) > self.limit:
            raise Overflow()
        return super().node(level, low, high)


class WordEvaluator(Evaluator):
    def net(self, net):
        if self.netlist.aliases.get(net, net) in ("1'b1", "1'h1"):
            return MASK
        return super().net(net)

    def apply(self, tree, pins):
        if tree[0] == "const":
            return MASK if tree[1] else 0
        return super().apply(tree, pins)
# synthesis names a register after its signal and the kind of flop it infers, which a changed enable
# or reset alters
FLOP_KIND = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def match_registers(routed, synth):
    """Gives a register of the new netlist the routed name of the same signal where only its kind differs."""
    routed_by_signal = {}
    for name, (master, _) in routed.instances.items():
        if FLOP.match(master):
            routed_by_signal.setdefault(FLOP_KIND.sub("", name), []).append(name)
    mapping = {}
    for name, (master, _) in synth.instances.items():
        if not FLOP.match(master) or name in routed.instances:
            continue
        found = routed_by_signal.get(FLOP_KIND.sub("", name), [])
        if len(found) == 1 and found[0] not in synth.instances:
            mapping[name] = found[0]
    synth.instances = {mapping.get(name, name): value for name, value in synth.instances.items()}
    synth.driver = {net: (mapping.get(name, name), pin) for net, (name, pin) in synth.driver.items()}
    synth.loads = {net: [(mapping.get(name, name), pin) for name, pin in loads] for net, loads in synth.loads.items()}
    return mapping


def natural(key):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", " ".join(key))]


def main():
    try:
        patch()
    except Overflow:
        sys.exit(f"gate_patch: the repair needs more than {REPAIR_NODES} diagram nodes")


def patch():
    routed_path, synth_path, platform, rtl_patch, rtl_dir, prefix, out_path, report_path = sys.argv[1:9]
    functions = read_functions(platform)
    routed = Netlist(routed_path, functions)
    synth = Netlist(synth_path, functions)
    report = []

    def note(line):
        report.append(line)
        print(line, flush=True)

    for name, routed_name in sorted(match_registers(routed, synth).items()):
        note(f"register {name} of the new netlist is the routed {routed_name}")

    # region: endpoints of the changed modules, and every endpoint that reads their registers
    modules, instances = changed_instances(rtl_patch, rtl_dir)
    if not instances:
        sys.exit("gate_patch: the RTL patch names no instantiated module")
    note(f"modules changed by the RTL patch: {' '.join(sorted(modules))} ({' '.join(sorted(instances))})")
    prefixes = tuple(f"{instance}." for instance in instances)
    routed_points = routed.endpoints()
    synth_points = synth.endpoints()
    removed = sorted(set(routed_points) - set(synth_points))
    if removed:
        sys.exit(f"gate_patch: endpoints of the routed netlist that the new one lacks: {removed[:8]}")
    new_flops = sorted({name for name, _ in set(synth_points) - set(routed_points)})
    for name in new_flops:
        master = synth.instances[name][0] if name in synth.instances else ""
        if not FLOP.match(master) or not name.startswith(prefixes):
            sys.exit(f"gate_patch: new endpoint {name} ({master or 'a port'}) is no register of a changed module")
    note(f"new registers: {len(new_flops)}")

    region = []
    for point, net in sorted(synth_points.items()):
        routed_net = routed_points.get(point)
        if (point[0].startswith(prefixes) or synth.reads(net, prefixes)
                or (routed_net is not None and routed.reads(routed_net, prefixes))):
            region.append(point)
    note(f"endpoints in the region: {len(region)}")

    # endpoints whose function changes
    # Random words find most changes at once. Every endpoint whose words agree is then compared by
    # decision diagrams of its own, within a node budget, since a change under a rare condition (an
    # address decode, say) leaves the words alike; an endpoint past the budget rests on its words.
    words = Words()
    word_old = WordEvaluator(words, routed)
    word_new = WordEvaluator(words, synth)
    changed, by_words = [], []
    for point in region:
        if point not in routed_points:
            changed.append(point)
            continue
        if word_old.net(routed_points[point]) != word_new.net(synth_points[point]):
            changed.append(point)
            continue
        local = LimitedBdd(ENDPOINT_NODES)
        keys = synth.leaf_registers(synth_points[point]) | routed.leaf_registers(routed_points[point])
        for key in sorted(keys, key=natural):
            local.var(key)
        try:
            if Evaluator(local, routed).net(routed_points[point]) != Evaluator(local, synth).net(synth_points[point]):
                changed.append(point)
        except Overflow:
            by_words.append(point)
    note(f"endpoints whose function changes: {len(changed)}")
    for point in changed:
        note(f"  {point[0]}/{point[1]}")
    note(f"endpoints judged unchanged by {VECTORS} random words alone, past {ENDPOINT_NODES} nodes: {len(by_words)}")
    if not changed:
        sys.exit("gate_patch: no endpoint of the region changes its function")

    # the repair works on decision diagrams over the leaves of the changed endpoints
    # A set that outgrows its budget is started again, and the repairs found so far are rebuilt in it.
    leaves = set()
    for point in changed:
        leaves |= synth.leaf_registers(synth_points[point])
        if point in routed_points:
            leaves |= routed.leaf_registers(routed_points[point])
    repair_specs = []
    bdd = old = new = None
    substitute = {}

    def rebuild():
        nonlocal bdd, old, new, substitute
        bdd = LimitedBdd(REPAIR_NODES)
        for key in sorted(leaves, key=natural):
            bdd.var(key)
        old = Evaluator(bdd, routed)
        new = Evaluator(bdd, synth)
        substitute = {}
        for net, kind, complement, term in repair_specs:
            present = Evaluator(bdd, routed, dict(substitute)).net(net)
            value = new.net(term)
            value = bdd.neg(value) if complement else value
            substitute[net] = bdd.disj(present, value) if kind == "or" else bdd.conj(present, value)

    rebuild()

    gates = {}
    made = {}

    # new registers first, so that logic behind them can read their outputs
    flop_names = {}
    for index, name in enumerate(new_flops, 1):
        master, pins = synth.instances[name]
        flop = f"{prefix}_r{index}"
        flop_names[name] = flop
        for pin, net in pins.items():
            if synth.is_output(master, pin):
                made[net] = f"{flop}_{pin.lower()}"
        if sum(synth.is_output(master, pin) for pin in pins) != 1:
            sys.exit(f"gate_patch: new register {name} has more than one output")

    def import_net(synth_net):
        synth_net = synth.aliases.get(synth_net, synth_net)
        if synth_net in made:
            return ("new", made[synth_net])
        value = new.net(synth_net)
        if routed_by_function.get(value) is not None:
            return ("routed", routed_by_function[value])
        if value in (0, 1):
            sys.exit(f"gate_patch: {synth_net} is a constant without a routed counterpart")
        if synth_net not in synth.driver:
            sys.exit(f"gate_patch: {synth_net} has no routed counterpart")
        name, pin = synth.driver[synth_net]
        master, pins = synth.instances[name]
        if synth.is_leaf_cell(master):
            sys.exit(f"gate_patch: register {name} has no routed counterpart")
        gate = f"{prefix}_g{len(gates) + 1}"
        made[synth_net] = f"{gate}_{pin.lower()}"
        gates[gate] = None
        inputs = {p: import_net(n) for p, n in sorted(pins.items()) if p != pin and not synth.is_output(master, p)}
        gates[gate] = (master, pin, inputs, name)
        return ("new", made[synth_net])

    # clock of each new register: the routed clock net of a register of the same module on the same
    # synthesized clock
    flops = {}
    for name in new_flops:
        master, pins = synth.instances[name]
        clock_pin = next(pin for pin in pins if pin in CLOCK_PINS)
        module = name.split(".")[0]
        sibling = next((other for other, (other_master, other_pins) in sorted(synth.instances.items())
                        if other != name and other.startswith(module + ".") and FLOP.match(other_master)
                        and other_pins.get(clock_pin) == pins[clock_pin] and other in routed.instances), None)
        if sibling is None:
            sys.exit(f"gate_patch: no routed register shares the clock of {name}")
        clock_net = routed.instances[sibling][1][clock_pin]
        outputs = {pin: made[net] for pin, net in pins.items() if synth.is_output(master, pin)}
        flops[name] = (flop_names[name], master, clock_pin, clock_net, sibling, outputs)

    # repairs
    # A group of changed endpoints is first repaired by joining one routed net that feeds them all
    # with one resynthesized net (OR or AND), the most local such net first. A group that has no such
    # net is split by module, then by register, then endpoint by endpoint, and an endpoint that still
    # has none takes the whole resynthesized logic of its input.
    routed_loads = routed.loads
    reach_cache = {}

    def fanout_points(net):
        if net in reach_cache:
            return reach_cache[net]
        points = set()
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in routed_loads.get(current, []):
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
        reach_cache[net] = points
        return points

    synth_region = set()
    for point in changed:
        synth.cone(synth_points[point], synth_region)
    too_large = set(by_words)
    synth_support = {net: len(synth.leaf_registers(net)) for net in synth_region}
    synth_nets = sorted(synth_region, key=lambda net: (synth_support[net], net))

    def rectify(points):
        common = None
        for point in points:
            cone = set()
            routed.cone(routed_points[point], cone)
            common = cone if common is None else common & cone
        if not common:
            return None
        support = {net: len(routed.leaf_registers(net)) for net in common}
        candidates = sorted(common, key=lambda net: (len(fanout_points(net)), -support[net], net))
        groups = {}
        for point in points:
            groups.setdefault((point[0].split("[")[0], point[1]), point)
        sample = sorted(groups.values())
        rebuild()
        for net in candidates:
            reach = fanout_points(net)
            if not set(points) <= reach or net in substitute:
                continue
            try:
                found = try_net(net, points, reach, sample)
            except Overflow:
                print(f"  {net}: past the node budget", flush=True)
                rebuild()
                continue
            if found:
                return found
        return None

    def try_net(net, points, reach, sample):
        current = Evaluator(bdd, routed, dict(substitute))
        bdd.cache.clear()
        free = bdd.top_var(("rectify", net))
        trial = Evaluator(bdd, routed, {**substitute, net: free})
        allowed_high, allowed_low = 1, 1
        for point in sample:
            target = new.net(synth_points[point])
            value_low, value_high = bdd.cofactors(trial.net(routed_points[point]), bdd.order[("rectify", net)])
            allowed_high = bdd.conj(allowed_high, bdd.neg(bdd.xor(value_high, target)))
            allowed_low = bdd.conj(allowed_low, bdd.neg(bdd.xor(value_low, target)))
        if bdd.disj(allowed_high, allowed_low) != 1:
            return None
        care = bdd.xor(allowed_high, allowed_low)
        required = bdd.conj(care, allowed_high)
        present = current.net(net)
        joins = []
        if bdd.conj(care, bdd.conj(bdd.neg(required), present)) == 0:
            joins.append(("or", bdd.conj(care, bdd.conj(required, bdd.neg(present))),
                          bdd.conj(care, bdd.neg(required))))
        if bdd.conj(care, bdd.conj(required, bdd.neg(present))) == 0:
            joins.append(("and", bdd.conj(care, required),
                          bdd.conj(care, bdd.conj(bdd.neg(required), present))))
        for candidate in synth_nets:
            value = new.net(candidate)
            if value in (0, 1):
                continue
            for kind, must_high, must_low in joins:
                for complement in (False, True):
                    term = bdd.neg(value) if complement else value
                    if bdd.conj(must_high, bdd.neg(term)) != 0 or bdd.conj(must_low, term) != 0:
                        continue
                    function = bdd.disj(present, term) if kind == "or" else bdd.conj(present, term)
                    final = Evaluator(bdd, routed, {**substitute, net: function})
                    if any(final.net(routed_points[point]) != new.net(synth_points[point])
                           for point in sorted(reach)
                           if point in synth_points and point not in new_points and point not in too_large):
                        continue
                    return net, kind, complement, candidate, function
        return None

    new_points = {point for point in changed if point not in routed_points}
    pending = [[point for point in changed if point in routed_points]] if len(new_points) < len(changed) else []
    splits = [lambda point: point[0].split(".")[0], lambda point: (point[0].split("[")[0], point[1]), lambda point: point]
    repairs = []
    cone_points = []
    level = {}
    while pending:
        group = pending.pop(0)
        depth = level.get(tuple(group), 0)
        print(f"repairing {len(group)} endpoints, first {group[0][0]}/{group[0][1]}", flush=True)
        found = rectify(group)
        if found:
            net, kind, complement, term, function = found
            repair_specs.append((net, kind, complement, term))
            repairs.append((net, kind, complement, term, group))
            continue
        if len(group) == 1 and depth >= len(splits):
            cone_points.append(group[0])
            continue
        while depth < len(splits):
            parts = {}
            for point in group:
                parts.setdefault(splits[depth](point), []).append(point)
            depth += 1
            if len(parts) > 1 or depth == len(splits):
                break
        for part in parts.values():
            level[tuple(part)] = depth
            pending.append(part)

    rebuild()
    # nets of the routed design by function, for the import to stop at
    routed_region = set()
    for point in changed:
        if point in routed_points:
            routed.cone(routed_points[point], routed_region)
    routed_by_function = {}
    equivalents = {}
    for leaf_key in list(bdd.order):
        if leaf_key[0] == "input" and leaf_key[1] in routed.loads:
            routed_by_function.setdefault(bdd.var(leaf_key), leaf_key[1])
        elif leaf_key[0] in routed.instances:
            routed_by_function.setdefault(bdd.var(leaf_key), routed.instances[leaf_key[0]][1][leaf_key[1]])
    for routed_net in sorted(routed_region):
        function = old.net(routed_net)
        routed_by_function.setdefault(function, routed_net)
        equivalents.setdefault(function, []).append(routed_net)

    moves = []
    joins = []
    for net, kind, complement, term, group in repairs:
        source = import_net(term)
        if complement:
            inverter = f"{prefix}_g{len(gates) + 1}"
            gates[inverter] = ("INVx1_ASAP7_75t_R", "Y", {"A": source}, f"complement of {term}")
            source = ("new", f"{inverter}_y")
        join = f"{prefix}_g{len(gates) + 1}"
        joins.append(join)
        gates[join] = (JOIN_CELLS[kind], "Y", {"A": ("routed", net), "B": source}, f"{kind} of {net} and {term}")
        note(f"repair of {len(group)} endpoints: {kind} of routed {net} and{' not' if complement else ''} {term}")
        for name, pin in routed_loads.get(net, []):
            moves.append((name, pin, ("new", f"{join}_y")))
        if net in routed.outputs:
            moves.append(("port", net, ("new", f"{join}_y")))
    for point in cone_points:
        note(f"repair of {point[0]}/{point[1]}: its resynthesized logic")
        moves.append((point[0], point[1], import_net(synth_points[point])))

    # every endpoint of the region, with the repairs
    patched = Evaluator(bdd, routed, dict(substitute))
    checked = set(changed)
    for net in substitute:
        checked |= fanout_points(net)
    skipped = sorted(checked & too_large)
    note(f"endpoints checked with the repairs: {len(checked - too_large)}; left to the proof, past the node budget: {len(skipped)}")
    for point in sorted(checked - too_large):
        if point in routed_points and point not in cone_points and point not in new_points:
            try:
                wrong = patched.net(routed_points[point]) != new.net(synth_points[point])
            except Overflow:
                note(f"  {point[0]}/{point[1]}: past the node budget, left to the proof")
                rebuild()
                patched = Evaluator(bdd, routed, dict(substitute))
                continue
            if wrong:
                sys.exit(f"gate_patch: {point[0]}/{point[1]} is still wrong after the repairs")

    flop_inputs = {}
    for name in new_flops:
        master, pins = synth.instances[name]
        flop_inputs[name] = {pin: import_net(net) for pin, net in sorted(pins.items())
                             if not synth.is_output(master, pin) and pin not in CLOCK_PINS and pin not in SCAN_PINS}

    note(f"new gates: {len(gates)}")
    for gate, (master, pin, inputs, origin) in gates.items():
        wiring = ", ".join(f"{p}={source[0]}:{source[1]}" for p, source in sorted(inputs.items()))
        note(f"  {gate} {master} {pin} <- {wiring}   ({origin})")
    note(f"new flops: {len(flops)}")
    for name, (flop, master, clock_pin, clock_net, sibling, outputs) in flops.items():
        wiring = ", ".join(f"{p}={source[0]}:{source[1]}" for p, source in sorted(flop_inputs[name].items()))
        note(f"  {flop} {master} <- {wiring}, {clock_pin}={clock_net} (as {sibling})   ({name})")
    note(f"endpoints moved to new logic: {len(moves)}")
    for name, pin, source in moves:
        note(f"  {name}/{pin} <- {source[0]}:{source[1]}")

    with open(out_path, "w") as out:
        out.write("# generated by eco/gate_patch.py from the routed and the resynthesized netlists\n")
        out.write("set eco_gates {\n")
        for gate, (master, pin, inputs, origin) in gates.items():
            wiring = " ".join(f"{p} {{{source[0]} {{{source[1]}}}}}" for p, source in sorted(inputs.items()))
            out.write(f"    {{{gate} {master} {pin} {{{wiring}}}}}\n")
        for name, (flop, master, clock_pin, clock_net, sibling, outputs) in flops.items():
            wiring = " ".join(f"{p} {{{source[0]} {{{source[1]}}}}}" for p, source in sorted(flop_inputs[name].items()))
            wiring += f" {clock_pin} {{routed {{{clock_net}}}}}"
            out.write(f"    {{{flop} {master} {next(iter(outputs))} {{{wiring}}}}}\n")
        out.write("}\n")
        # other routed nets of the same function as a gate input (buffered copies), for the stage to
        # take the nearest
        out.write("set eco_alternatives {\n")
        inputs = sorted({source[1] for gate, (master, pin, inputs, origin) in gates.items() if gate not in joins
                         for source in inputs.values() if source[0] == "routed"})
        for net in inputs:
            same = [other for other in equivalents.get(old.net(net), []) if other != net]
            if same:
                out.write(f"    {{{{{net}}} {{{' '.join('{' + other + '}' for other in same)}}}}}\n")
        out.write("}\n")
        out.write(f"set eco_joins {{{' '.join(joins)}}}\n")
        out.write("set eco_moves {\n")
        for name, pin, source in moves:
            out.write(f"    {{{{{name}}} {pin} {{{source[0]} {{{source[1]}}}}}}}\n")
        out.write("}\n")
    Path(report_path).write_text("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
