#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import sys

import numpy as np

CORNERS = ("slow", "typical", "fast")
VIEW_FILES = ["ulrx.gds", "ulrx.v", "ulrx_physical.v", "ulrx.lef", "ulrx_func.sdc", "ulrx_shift.sdc"] + [
    f"ulrx_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
METALS = [f"M{index}" for index in range(1, 10)]
TOLERANCE_PS = 10.0
# shapes near a pin may stay open on every layer, for the pin's own spacing (1 um on the wide M8 and M9 straps)
PIN_CLEARANCE_UM = 1.5
failures = []


def verdict(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


class Unparsed(Exception):
    pass


ERRORS = (OSError, Unparsed, KeyError, ValueError, IndexError, StopIteration)


# rectangles are (x1, y1, x2, y2) in database units

def overlaps(boxes, others):
    """Pairs with a shared area, as a len(boxes) x len(others) array."""
    a = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)[:, None, :]
    b = np.asarray(others, dtype=np.int64).reshape(-1, 4)[None, :, :]
    return (a[..., 0] < b[..., 2]) & (a[..., 2] > b[..., 0]) & (a[..., 1] < b[..., 3]) & (a[..., 3] > b[..., 1])


def uncovered(targets, covers):
    """Area of the targets that no cover reaches, and one open box, on the grid of all their edges."""
    xs = sorted({v for box in targets + covers for v in (box[0], box[2])})
    ys = sorted({v for box in targets + covers for v in (box[1], box[3])})
    grid = np.zeros((len(xs) - 1, len(ys) - 1), dtype=np.int8)
    for boxes, value in ((targets, 1), (covers, 0)):
        for x1, y1, x2, y2 in boxes:
            i1, i2 = bisect.bisect_left(xs, x1), bisect.bisect_left(xs, x2)
            j1, j2 = bisect.bisect_left(ys, y1), bisect.bisect_left(ys, y2)
            grid[i1:i2, j1:j2] = value
    widths = np.diff(np.asarray(xs, dtype=np.float64))
    heights = np.diff(np.asarray(ys, dtype=np.float64))
    area = float((grid * widths[:, None] * heights[None, :]).sum())
    if not area:
        return 0.0, None
    i, j = map(int, np.argwhere(grid)[0])
    return area, (xs[i], ys[j], xs[i + 1], ys[j + 1])


def polygon_rects(points):
    """A rectilinear polygon as rectangles, band by band in y."""
    rects = []
    ys = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))
    for low, high in zip(ys, ys[1:]):
        crossings = sorted(xa for (xa, ya), (xb, yb) in edges if xa == xb and min(ya, yb) <= low and max(ya, yb) >= high)
        rects += [(x1, low, x2, high) for x1, x2 in zip(crossings[::2], crossings[1::2])]
    return rects


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# layout, floorplan and kit

ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def read_def(path):
    """Units, die polygon and pins {name: (direction, use, [(layer, box)])}, up to the end of PINS."""
    dbu, points, pins = None, None, {}
    statement = []
    in_pins, ended = False, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    points = list(zip(numbers[::2], numbers[1::2]))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                ended = True
                break
            statement += words
            if statement and statement[-1] == ";":
                name, pin = def_pin(statement)
                pins[name] = pin
                statement = []
    if dbu is None or points is None or not ended:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or whole PINS section")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return dbu, points, pins


def def_pin(words):
    if words[0] != "-":
        raise Unparsed(f"pin statement {' '.join(words[:6])}")
    name = words[1]
    direction, use, shapes, port = None, "SIGNAL", [], []
    index = 2
    while index < len(words) - 1:
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "USE":
                use = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "PORT":
            port = []
            index += 1
        elif word == "LAYER":
            x1, y1, x2, y2 = (int(words[index + k]) for k in (3, 4, 7, 8))
            port.append((words[index + 1], (x1, y1, x2, y2)))
            index += 10
        elif word in ("FIXED", "PLACED"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            a, b, c, d = ORIENT[orient]
            for layer, (x1, y1, x2, y2) in port:
                corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
                shapes.append((layer, (min(p[0] for p in corners), min(p[1] for p in corners),
                                       max(p[0] for p in corners), max(p[1] for p in corners))))
            index += 6
        else:
            raise Unparsed(f"pin {name}: {word}")
    if direction is None or not shapes:
        raise Unparsed(f"pin {name}: no direction or no placed shape")
    return name, (direction, use, shapes)


def read_floorplan_sides(path):
    """Port patterns with the layer and die edge that the floorplan script gives them."""
    rules = []
    with open(path) as handle:
        text = handle.read()
    for ports, layer, edge in re.findall(r"^spread_pins \[bus_order (.*)\] (M\d) (west|east|south|north)", text, re.M):
        rules += [(pattern, layer, edge) for pattern in re.findall(r"get_ports (\S+?)\]", ports)]
    for name, layer, x, y in re.findall(r"^place_pin -pin_name (\S+) -layer (M\d) -location \[list (\S+) (\S+)\]", text, re.M):
        edge = "west" if x == "0" else "south" if y == "0" else None
        if edge is None:
            raise Unparsed(f"{path}: no edge for the place_pin of {name}")
        rules.append((name, layer, edge))
    if not rules:
        raise Unparsed(f"{path}: no spread_pins or place_pin")
    return rules


def read_tracks(path):
    """Reserved lines by layer: axis, offset, period and width in microns."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"dict set reserved_tracks (\S+) \{(.*)\}", line.strip())
            if found:
                words = found.group(2).split()
                values = dict(zip(words[::2], words[1::2]))
                tracks[found.group(1)] = (values["axis"], float(values["offset"]), float(values["period"]),
                                          float(values["width"]))
    if set(tracks) != {"M6", "M7"}:
        raise Unparsed(f"{path}: reserved lines on {sorted(tracks)}, not M6 and M7")
    return tracks


def read_tech(path):
    """Routing and cut layers in order, and the width and spacing of each routing layer."""
    layers, rules, layer = [], {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT") and layer not in layers:
                layers.append(layer)
            elif layer and words[:1] in (["WIDTH"], ["SPACING"]) and len(words) == 3:
                rules.setdefault(layer, {}).setdefault(words[0], float(words[1]))
            elif layer and words == ["END", layer]:
                layer = None
    return layers, rules


# views

def read_lef(path, dbu):
    """Size, pins {name: (direction, use, [(layer, box)])} and obstructions {layer: [box]} of the one macro."""
    size, pins, obstructions = None, {}, {}
    pin, layer, in_obs = None, None, False
    known = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO", "CLASS", "ORIGIN", "FOREIGN", "PORT", "END")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif head == "PIN":
                pin = words[1]
                pins[pin] = [None, None, []]
            elif head in ("DIRECTION", "USE") and pin:
                pins[pin][0 if head == "DIRECTION" else 1] = words[1]
            elif head == "OBS":
                in_obs, pin = True, None
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                box = tuple(round(float(v) * dbu) for v in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin][2].append((layer, box))
                else:
                    raise Unparsed(f"{path}:{number}: RECT outside a pin or OBS")
            elif head == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif head == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif head not in known:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
    if size is None:
        raise Unparsed(f"{path}: no SIZE")
    return size, {name: tuple(value) for name, value in pins.items()}, obstructions


LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens, position = [], 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise Unparsed(f"{path}: at character {position}: {text[position:position + 40]!r}")
            break
        position = found.end()
        token = found.group(3) or found.group(4) or found.group(5)
        if token:
            tokens.append(token)
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
            return name, value, None
        if tokens[position] != "(":
            raise Unparsed(f"{path}: {name} {tokens[position]}")
        end = tokens.index(")", position)
        args = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if tokens[position] != "{":
            if tokens[position] == ";":
                position += 1
            return name, args, None
        position += 1
        group = Group(name, args)
        while tokens[position] != "}":
            key, value, child = statement()
            if child:
                group.groups.append(child)
            else:
                group.attrs[key] = value
        position += 1
        return name, None, group

    return statement()[2]


def table_value(library, table, point):
    """A Liberty table at point {variable: value}, linear in each index and beyond its ends."""
    template = next((group for group in library.find("lu_table_template") if group.args == table.args), None)
    rows = [[float(v) for v in row.split(",")] for row in table.attrs["values"]]
    axes = []
    for number in (1, 2):
        index = table.attrs.get(f"index_{number}") or (template.attrs.get(f"index_{number}") if template else None)
        if index is None:
            continue
        variable = template.attrs[f"variable_{number}"]
        if variable not in point:
            raise Unparsed(f"table {table.kind} over {variable}")
        axes.append(([float(v) for v in index[0].split(",")], point[variable]))

    def along(values, axis):
        xs, x = axis
        if len(xs) == 1:
            return values[0]
        i = min(max(bisect.bisect_left(xs, x), 1), len(xs) - 1)
        return values[i - 1] + (values[i] - values[i - 1]) * (x - xs[i - 1]) / (xs[i] - xs[i - 1])

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return along(rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0])
    return along([along(row, axes[1]) for row in rows], axes[0])


def liberty_pins(cell):
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins += bus.find("pin")
    return {pin.args[0]: pin for pin in pins}


def liberty_arcs(library, pins, output_load):
    """Late setup and clock-to-output of each port, {(kind, port, edge, clock port): ps}, at zero transitions.

    Groups with an sdf_cond hold the early times. A clock-to-output table runs over the whole output net,
    whose own part is the pin's capacitance, so the constraints' load is added to it."""
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type")
            if "sdf_cond" in timing.attrs or kind not in ("setup_rising", "rising_edge"):
                continue
            for table in timing.groups:
                if kind == "setup_rising" and table.kind in ("rise_constraint", "fall_constraint"):
                    key = ("setup", name, table.kind.split("_")[0], timing.attrs["related_pin"])
                    arcs[key] = table_value(library, table, {"related_pin_transition": 0.0,
                                                            "constrained_pin_transition": 0.0})
                elif kind == "rising_edge" and table.kind in ("cell_rise", "cell_fall"):
                    key = ("output", name, table.kind.split("_")[1], timing.attrs["related_pin"])
                    load = float(pin.attrs.get("capacitance", 0.0)) + output_load
                    arcs[key] = table_value(library, table, {"input_net_transition": 0.0,
                                                            "total_output_net_capacitance": load})
    return arcs


def read_figures(path, corner):
    figures = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[-1:] != [f"end {corner}"]:
        raise Unparsed(f"{path}: ends before its last line")
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 5 or words[0] not in ("setup", "output"):
            raise Unparsed(f"{path}: {line}")
        figures[tuple(words[:4])] = float(words[4])
    return figures


def bounded_ports(sdc):
    """Ports that a set_max_delay of their own bounds, in place of the clock."""
    ports = set()
    for line in sdc.splitlines():
        found = re.match(r"set_max_delay .*-from \[get_ports \{?([^\]}]*)\}?\]", line)
        if found:
            ports.update(found.group(1).split())
    return ports


def reserved_bands(die, outline, track, spacing, dbu):
    """Each reserved line over the L as the pieces of its band, one wire and the layer's spacing each side.

    A line is free when no shape of the LEF comes into its band, so that the chip can route a wire on it
    without a rule fault against the block."""
    axis, offset, period, width = track
    half = round((width / 2 + spacing) * dbu)
    lines = []
    line = round(offset * dbu)
    while line < (die[3] if axis == "y" else die[2]):
        band = (die[0], line - half, die[2], line + half) if axis == "y" else (line - half, die[1], line + half, die[3])
        pieces = [(max(band[0], box[0]), max(band[1], box[1]), min(band[2], box[2]), min(band[3], box[3]))
                  for box in outline if overlaps([band], [box]).any()]
        if pieces:
            lines.append(pieces)
        line += round(period * dbu)
    return lines


# checks

def check_files(views):
    paths = {name: os.path.join(views, name) for name in VIEW_FILES}
    missing = [name for name, path in paths.items() if not os.path.isfile(path) or not os.path.getsize(path)]
    verdict("files", not missing, f"{len(VIEW_FILES)} views in {views}" + (f", missing {missing}" if missing else ""))
    for mode in ("func", "shift"):
        with open(os.path.join(views, f"ulrx_{mode}.sdc")) as handle:
            sourced = [line for line in handle if re.match(r"\s*source\b", line)]
        verdict(f"sdc {mode}", not sourced, "stands alone" if not sourced else f"sources {sourced[0].strip()}")


def check_lef(args, layout):
    dbu, points, def_pins = layout
    size, pins, obstructions = read_lef(os.path.join(args.views, "ulrx.lef"), dbu)
    um = lambda value: f"{value / dbu:g}"  # noqa: E731

    # outline and notch
    xs, ys = [x for x, _ in points], [y for _, y in points]
    die = (min(xs), min(ys), max(xs), max(ys))
    outline = polygon_rects(points)
    notch_area, notch = uncovered([die], outline)
    is_l = notch is not None and len(points) == 6
    if is_l:
        notch = (notch[0], notch[1], die[2], die[3])
        is_l = abs(notch_area - (notch[2] - notch[0]) * (notch[3] - notch[1])) < 1
    verdict("outline", is_l and size == (die[2] - die[0], die[3] - die[1]),
            f"LEF {um(size[0])} x {um(size[1])} um, layout {um(die[2] - die[0])} x {um(die[3] - die[1])} um"
            + (f" with the notch {um(notch[2] - notch[0])} x {um(notch[3] - notch[1])} um at the northeast corner"
               if is_l else ", not an L with its notch at the northeast corner"))
    if not is_l:
        return
    layers, rules = read_tech(args.tech)
    open_layers = [layer for layer in layers if uncovered([notch], obstructions.get(layer, []))[0]]
    in_notch = [name for name, (_, _, shapes) in pins.items() if overlaps([box for _, box in shapes], [notch]).any()]
    verdict("notch", not open_layers and not in_notch,
            f"blocked on all {len(layers)} routing and cut layers" if not open_layers and not in_notch
            else f"open on {open_layers}, pins {in_notch[:5]}")

    # pins against the layout
    signals = {name for name, (_, use, _) in def_pins.items() if use not in ("POWER", "GROUND")}
    lef_signals = {name for name, (_, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    moved = [name for name in signals & lef_signals
             if sorted(pins[name][2]) != sorted(def_pins[name][2]) or pins[name][0] != def_pins[name][0]]
    verdict("pins", signals == lef_signals and not moved,
            f"{len(lef_signals)} signal pins as placed" if signals == lef_signals and not moved
            else f"missing {sorted(signals - lef_signals)[:5]}, extra {sorted(lef_signals - signals)[:5]}, "
                 f"moved {moved[:5]}")

    # sides from the floorplan script
    rules_by_pattern = read_floorplan_sides(args.floorplan)
    wrong, counts = [], {}
    for name in sorted(lef_signals):
        rule = next((rule for rule in rules_by_pattern if fnmatch.fnmatchcase(name, rule[0])), None)
        if rule is None:
            wrong.append(f"{name} has no side")
            continue
        _, layer, edge = rule
        for shape_layer, (x1, y1, x2, y2) in pins[name][2]:
            on_edge = {"west": x1 == die[0], "east": x2 == die[2] and y2 <= notch[1],
                       "south": y1 == die[1], "north": y2 == die[3]}[edge]
            if shape_layer != layer or not on_edge:
                wrong.append(f"{name} on {shape_layer} off the {edge} edge")
        counts[edge] = counts.get(edge, 0) + 1
    verdict("pin sides", not wrong, ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
            + " as the floorplan places them" if not wrong else "; ".join(wrong[:5]))

    # supply pins
    problems = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(net, (None, None, []))[2]
        if pins.get(net, (None, None))[1] != use or {layer for layer, _ in shapes} != {"M8", "M9"}:
            problems.append(f"{net} not a {use} pin on M8 and M9")
            continue
        straps = [box for layer, box in shapes if layer == "M9"]
        for layer, box in def_pins.get(net, (None, None, []))[2]:
            if layer != "M9" or uncovered([box], straps)[0]:
                problems.append(f"{net} pin of the layout at {box} not in the LEF")
                break
    verdict("supply pins", not problems, "VDD and VSS on M8 and M9, covering the layout's M9 pins"
            if not problems else "; ".join(problems))

    # reserved tracks
    tracks = read_tracks(args.tracks)
    free, blocked = {}, []
    for layer, (axis, offset, period, width) in sorted(tracks.items()):
        shapes = obstructions.get(layer, []) + [box for _, (_, _, found) in pins.items()
                                                for shape_layer, box in found if shape_layer == layer]
        lines = reserved_bands(die, outline, tracks[layer], rules[layer]["SPACING"], dbu)
        hits = [pieces for pieces in lines if overlaps(pieces, shapes).any()]
        free[layer] = (len(lines), len(hits))
        if hits:
            blocked.append(f"{layer} line at {hits[0][0]}")
    verdict("reserved tracks", not blocked, ", ".join(f"{layer} {count - hit} of {count} lines free"
                                                      for layer, (count, hit) in free.items())
            + ("" if not blocked else f"; first blocked {blocked[0]}"))

    # the rest of the L blocked
    open_area = []
    clearance = round(PIN_CLEARANCE_UM * dbu)
    for layer in METALS:
        keep = [grow(box, clearance) for _, (_, _, found) in pins.items() for shape_layer, box in found
                if shape_layer == layer]
        if layer in tracks:
            keep += [piece for pieces in reserved_bands(die, outline, tracks[layer], rules[layer]["SPACING"], dbu)
                     for piece in pieces]
        area, box = uncovered(outline, obstructions.get(layer, []) + keep)
        if area:
            open_area.append(f"{layer} {area / dbu / dbu:.3g} um2 open, first at {box}")
    verdict("obstructions", not open_area, f"{METALS[0]} to {METALS[-1]} blocked over the L but for pins and "
            "reserved lines" if not open_area else "; ".join(open_area[:3]))


def check_liberty(args, ports):
    with open(os.path.join(args.views, "ulrx_func.sdc")) as handle:
        sdc = handle.read()
    load = re.search(r"^set_load (\S+) \[all_outputs\]", sdc, re.M)
    if not load:
        raise Unparsed("ulrx_func.sdc: no set_load on all outputs")
    bounded = bounded_ports(sdc)
    for corner in CORNERS:
        try:
            check_corner(args, corner, ports, float(load.group(1)), bounded)
        except ERRORS as error:
            verdict(f"liberty {corner}", False, f"could not run: {error}")


def check_corner(args, corner, ports, load, bounded):
    library = read_liberty(os.path.join(args.views, f"ulrx_{corner}.lib"))
    cells = library.find("cell")
    if library.attrs.get("time_unit") != "1ps" or len(cells) != 1:
        raise Unparsed(f"ulrx_{corner}.lib: time unit {library.attrs.get('time_unit')}, {len(cells)} cells")
    pins = liberty_pins(cells[0])
    wrong = [name for name, direction in ports.items()
             if name in pins and pins[name].attrs.get("direction") != direction.lower()]
    verdict(f"liberty {corner}", set(pins) == set(ports) and not wrong,
            f"cell {cells[0].args[0]} with the {len(pins)} ports of the layout" if set(pins) == set(ports)
            and not wrong else f"missing {sorted(set(ports) - set(pins))[:5]}, extra "
            f"{sorted(set(pins) - set(ports))[:5]}, direction {wrong[:5]}")

    # Liberty against routed timing
    # The routed figures come from the layout with this corner's parasitics, the func view without
    # port drivers and every port delay at zero from the ideal edge (scripts/port_timing.tcl). Setup
    # is set against the model's late check at zero transitions, and output arrivals against its late
    # clock-to-output at the view's load. Ports with a max delay of their own are timed against that
    # bound instead of the clock, which the model leaves out, so they are not compared.
    arcs = liberty_arcs(library, pins, load)
    figures = read_figures(os.path.join(args.figures, f"routed_{corner}.txt"), corner)
    arcs = {key: value for key, value in arcs.items() if key[1] not in bounded}
    figures = {key: value for key, value in figures.items() if key[1] not in bounded}
    unmatched = sorted(set(arcs) ^ set(figures))
    gaps = sorted(((abs(arcs[key] - figures[key]), key) for key in set(arcs) & set(figures)), reverse=True)
    worst = gaps[0] if gaps else (0.0, ("-",) * 4)
    over = [gap for gap in gaps if gap[0] > TOLERANCE_PS]
    ok = gaps and not over and not unmatched
    verdict(f"timing {corner}", ok,
            f"{len(gaps)} setup and clock-to-output arcs, worst {worst[0]:.1f} ps off routed timing "
            f"({' '.join(worst[1][:3])}: Liberty {arcs.get(worst[1], 0):.1f}, routed {figures.get(worst[1], 0):.1f}), "
            f"limit {TOLERANCE_PS:g} ps; {len(bounded)} ports with a bound of their own not compared"
            + (f"; {len(over)} over the limit, {len(unmatched)} without a partner {unmatched[:3]}" if not ok else ""))


def write_broken(views, bad):
    """A copy of the views whose LEF leaves the notch open and whose slow Liberty has one arc 30 ps late."""
    os.makedirs(bad, exist_ok=True)
    for name in VIEW_FILES:
        target = os.path.join(bad, name)
        if os.path.lexists(target):
            os.remove(target)
        if name not in ("ulrx.lef", "ulrx_slow.lib"):
            os.symlink(os.path.abspath(os.path.join(views, name)), target)
    with open(os.path.join(views, "ulrx.lef")) as handle:
        lines = handle.readlines()
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    corner = (size[1], size[3])
    with open(os.path.join(bad, "ulrx.lef"), "w") as handle:
        obs = False
        for line in lines:
            obs = obs or line.strip() == "OBS"
            words = line.split()
            if obs and words[:1] == ["RECT"] and (words[3], words[4]) == corner:
                continue
            handle.write(line)
    with open(os.path.join(views, "ulrx_slow.lib")) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.strip() == 'pin("m_llr_tvalid") {')
    late, shifting = True, False
    for i in range(start, len(lines)):
        text = lines[i].strip()
        if text == "timing() {":
            late = True
        elif text.startswith("sdf_cond"):
            late = False
        elif late and text.startswith("cell_rise("):
            shifting = True
        elif shifting:
            lines[i] = re.sub(r"-?\d+\.?\d*", lambda m: f"{float(m.group(0)) + 30:g}", lines[i])
            if text.endswith(");"):
                break
    with open(os.path.join(bad, "ulrx_slow.lib"), "w") as handle:
        handle.writelines(lines)
    print(f"views with the notch open and m_llr_tvalid 30 ps late at the slow corner in {bad}")


def main():
    parser = argparse.ArgumentParser(description="The hand-off views against the routed layout.")
    parser.add_argument("views")
    parser.add_argument("figures", nargs="?", help="folder of routed_CORNER.txt from scripts/port_timing.tcl")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--tracks", help="reserved_tracks.tcl of the run-time kit")
    parser.add_argument("--tech", help="technology LEF")
    parser.add_argument("--break", dest="broken", metavar="FOLDER", help="write a broken copy of the views")
    args = parser.parse_args()
    if not args.broken and not (args.figures and args.def_file and args.tracks and args.tech):
        parser.error("the figures folder, --def, --tracks and --tech are needed")
    if args.broken:
        write_broken(args.views, args.broken)
        return 0

    try:
        check_files(args.views)
    except ERRORS as error:
        verdict("files", False, f"could not run: {error}")
    layout = None
    try:
        layout = read_def(args.def_file)
        check_lef(args, layout)
    except ERRORS as error:
        verdict("lef", False, f"could not run: {error}")
    try:
        if layout is None:
            raise Unparsed("no layout to take the ports from")
        ports = {name: direction for name, (direction, use, _) in layout[2].items() if use not in ("POWER", "GROUND")}
        check_liberty(args, ports)
    except ERRORS as error:
        verdict("liberty", False, f"could not run: {error}")
    print(f"check_views: {'FAIL, ' + ', '.join(failures) if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
