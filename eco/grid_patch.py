"""Supply straps and via stacks that feed the drop spots of a routed layout, as a patch for eco/eco2.tcl.

usage: openroad -python -exit eco/grid_patch.py START.def SPOTS.tsv PATCH.tcl REPORT.txt

For each rail with spots, the spots' M8 gap is the space between the two M8 straps of that rail that
cross the M9 strap nearest the spot, and their channel runs from the first macro on the west to the
first on the east (with the memory grid's halo). New M8 straps of the grid's width lie in the middle of
the gap, at half the grid's pitch. Each M5 strap of the rail in the channel, outside the macros, gets a
piece of new strap that reaches the nearest M9 strap of the rail with no clock trunk wire between, and
pieces between the same trunks merge. V8 arrays join each piece to the M9 straps that it covers, and
pillars join it to its M5 straps. A pillar stands where a free M7 track of the M5 strap meets every
second free M6 track of the new strap, as in the grid script, and only where no signal shape lies
within its clearance on M6 and M7, so no routed net is cut. The sites left to signal wires are listed.
"""
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_db  # noqa: E402

HALO_X_UM = 2.0
TRUNK_CLEARANCE_UM = 0.1
PAD_UM = 0.040
HALF_UM = 0.016
INSET_UM = 0.080
STRAP_INSET_UM = 0.012
# a pillar's pads keep this far from signal shapes along their track, and off the next tracks
END_CLEARANCE_UM = 0.100
SIDE_CLEARANCE_UM = 0.030


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def read_spots(path):
    spots = []
    for line in open(path):
        if line.startswith("#") or line.startswith("rail\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise SystemExit(f"grid_patch: unparsed line in {path}: {line!r}")
        spots.append((fields[0], fields[1], float(fields[2])))
    if not spots:
        raise SystemExit(f"grid_patch: no spot in {path}")
    return spots


def supply_shapes(net):
    """{layer: [box]} of a supply net's wires, vias left out."""
    found = defaultdict(list)
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                found[shape.getTechLayer().getName()].append(box_of(shape))
    return found


def track_lines(reserved, layer, low, high, dbu):
    """Free (unreserved) track centres of a layer between two coordinates, in dbu."""
    _, offset, period, _ = reserved[layer]
    offset = round(offset * dbu)
    pitch = round(period * dbu / 5)
    first = -(-(low - offset) // pitch)
    lines = []
    for index in range(first, (high - offset) // pitch + 1):
        if index % 5 != 0:
            lines.append(offset + index * pitch)
    return lines


def signal_shapes(block, window):
    """(net, layer, box) of every signal wire shape on M5 to M7 that meets the window."""
    found = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box in layout_db.wire_shapes(wire):
            if layer in ("M5", "M6", "M7") and layout_db.overlaps(box, window):
                found.append((net, layer, box))
    return found


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    start, spots_path, patch_path, report_path = sys.argv[1:]
    block = layout_db.load(start)
    dbu = block.getDbUnitsPerMicron()
    reserved = layout_db.reserved_tracks()
    notch = layout_db.notch_of(block)
    um = lambda value: round(value * dbu)  # noqa: E731
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_of(inst.getBBox())
            macros.append((box[0] - um(HALO_X_UM), box[1], box[2] + um(HALO_X_UM), box[3]))
    report = []

    # the gaps and channels that the spots lie in
    groups = defaultdict(list)
    for rail, name, drop in read_spots(spots_path):
        net = block.findNet(rail)
        inst = block.findInst(name)
        if net is None or inst is None:
            raise SystemExit(f"grid_patch: {rail} or {name} is not in {start}")
        box = box_of(inst.getBBox())
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        shapes = supply_shapes(net)
        mesh = min(shapes["M9"], key=lambda s: abs((s[0] + s[2]) // 2 - x))
        centre = (mesh[0] + mesh[2]) // 2
        crossing = sorted((s for s in shapes["M8"] if s[0] <= centre <= s[2]), key=lambda s: s[1])
        below = [s for s in crossing if (s[1] + s[3]) // 2 <= y]
        above = [s for s in crossing if (s[1] + s[3]) // 2 > y]
        if not below or not above:
            raise SystemExit(f"grid_patch: {name} has no M8 strap of {rail} on both sides")
        low, high = below[-1], above[0]
        middle = (low[1] + high[1]) // 2
        band = (middle, middle + low[3] - low[1])
        west = max([m[2] for m in macros if m[2] <= x and m[1] < band[1] and band[0] < m[3]], default=0)
        east = min([m[0] for m in macros if m[0] >= x and m[1] < band[1] and band[0] < m[3]],
                   default=block.getDieArea().xMax())
        groups[(rail, band, (max(west, low[0]), min(east, low[2])), (low[0], low[2]))].append((name, drop))

    # clock trunk wires, which no new shape may cross
    trunk_boxes = []
    for net in block.getNets():
        if layout_db.is_trunk(net) and net.getWire() is not None:
            trunk_boxes += [box for _, box in layout_db.wire_shapes(net.getWire())]

    new_straps, new_vias, pillars, blocked_sites = [], [], [], []
    for (rail, band, channel, grid_extent), members in sorted(groups.items()):
        net = block.findNet(rail)
        shapes = supply_shapes(net)
        worst = max(drop for _, drop in members)
        report.append(f"gap {rail} y {band[0] / dbu:.3f} to {band[1] / dbu:.3f}, channel x {channel[0] / dbu:.3f} to "
                      f"{channel[1] / dbu:.3f}: {len(members)} spots, worst {worst:.2f} mV")
        clear = um(TRUNK_CLEARANCE_UM)
        blockers = []
        for low_x, high_x in sorted((b[0] - clear, b[2] + clear) for b in trunk_boxes
                                    if b[1] < band[1] + clear and band[0] - clear < b[3]):
            if blockers and low_x <= blockers[-1][1]:
                blockers[-1] = (blockers[-1][0], max(blockers[-1][1], high_x))
            else:
                blockers.append((low_x, high_x))
        for low_x, high_x in blockers:
            if low_x < channel[1] and channel[0] < high_x:
                report.append(f"  clock trunk across the band at x {low_x / dbu:.3f} to {high_x / dbu:.3f}")

        # each M5 strap of the channel joins the nearest M9 strap that no trunk separates from it
        pieces = {}
        for strap in sorted(s for s in shapes["M5"] if s[3] - s[1] > s[2] - s[0]):
            if strap[0] < channel[0] or strap[2] > channel[1] or strap[1] > band[0] or strap[3] < band[1]:
                continue
            if any(layout_db.overlaps((strap[0], band[0], strap[2], band[1]), m) for m in macros):
                continue
            free = (grid_extent[0], grid_extent[1])
            for low_x, high_x in blockers:
                if high_x <= strap[0]:
                    free = (max(free[0], high_x), free[1])
                elif low_x >= strap[2]:
                    free = (free[0], min(free[1], low_x))
                else:
                    free = None
                    break
            if free is None:
                report.append(f"  M5 strap at {strap[0] / dbu:.3f}: a clock trunk crosses it in the band")
                continue
            meshes = [m for m in shapes["M9"] if m[0] >= free[0] and m[2] <= free[1]]
            if not meshes:
                report.append(f"  M5 strap at {strap[0] / dbu:.3f}: no M9 strap of {rail} without a trunk between")
                continue
            mesh = min(meshes, key=lambda m: abs(m[0] + m[2] - strap[0] - strap[2]))
            hull = pieces.setdefault(free, [min(strap[0], mesh[0]), max(strap[2], mesh[2]), []])
            hull[0], hull[1] = min(hull[0], strap[0], mesh[0]), max(hull[1], strap[2], mesh[2])
            hull[2].append(strap)
        if not pieces:
            raise SystemExit(f"grid_patch: no strap can feed the gap of {rail} at y {band[0] / dbu:.3f}")

        # the new strap keeps the grid's own spacing between the two rails' M8 straps
        others = supply_shapes(block.findNet("VSS" if rail == "VDD" else "VDD"))["M8"]
        spacing = min(max(o[1] - s[3], s[1] - o[3]) for o in others for s in shapes["M8"]
                      if o[0] < s[2] and s[0] < o[2] and max(o[1] - s[3], s[1] - o[3]) > 0)
        for free, (x1, x2, fed) in sorted(pieces.items()):
            extent = (x1, band[0], x2, band[1])
            for other in others:
                if layout_db.overlaps(other, (extent[0], extent[1] - spacing, extent[2], extent[3] + spacing)):
                    raise SystemExit(f"grid_patch: the new {rail} strap {extent} comes within the grid's rail spacing "
                                     f"({spacing / dbu:.3f} um) of the other rail's M8")
            if layout_db.overlaps(extent, notch):
                raise SystemExit(f"grid_patch: the new {rail} strap {extent} lies in the notch")
            new_straps.append((rail, extent))
            report.append(f"  strap {rail} M8 ({extent[0] / dbu:.3f}, {extent[1] / dbu:.3f}) to ({extent[2] / dbu:.3f}, "
                          f"{extent[3] / dbu:.3f})")
            for mesh in shapes["M9"]:
                if mesh[0] >= extent[0] and mesh[2] <= extent[2]:
                    new_vias.append((rail, mesh[0], extent[1], mesh[2], extent[3]))
                    report.append(f"    V8 array ({mesh[0] / dbu:.3f}, {extent[1] / dbu:.3f}) to "
                                  f"({mesh[2] / dbu:.3f}, {extent[3] / dbu:.3f})")
            signals = signal_shapes(block, (extent[0], extent[1] - um(0.5), extent[2], extent[3] + um(0.5)))
            for strap in fed:
                columns = track_lines(reserved, "M7", strap[0] + um(STRAP_INSET_UM), strap[2] - um(STRAP_INSET_UM), dbu)
                if not columns:
                    report.append(f"  M5 strap at {strap[0] / dbu:.3f}: no free M7 track")
                    continue
                x = columns[0]
                rows = track_lines(reserved, "M6", extent[1] + um(INSET_UM), extent[3] - um(INSET_UM), dbu)[::2]
                placed, blocked = 0, defaultdict(int)
                for y in rows:
                    keep_m6 = (x - um(PAD_UM + END_CLEARANCE_UM), y - um(HALF_UM + SIDE_CLEARANCE_UM),
                               x + um(PAD_UM + END_CLEARANCE_UM), y + um(HALF_UM + SIDE_CLEARANCE_UM))
                    keep_m7 = (x - um(HALF_UM + SIDE_CLEARANCE_UM), y - um(PAD_UM + END_CLEARANCE_UM),
                               x + um(HALF_UM + SIDE_CLEARANCE_UM), y + um(PAD_UM + END_CLEARANCE_UM))
                    hits = [(n, layer) for n, layer, box in signals
                            if (layer == "M6" and layout_db.overlaps(box, keep_m6))
                            or (layer == "M7" and layout_db.overlaps(box, keep_m7))]
                    if hits:
                        for n, layer in hits:
                            blocked[(n.getName(), layer)] += 1
                        blocked_sites.append((rail, x, y))
                        continue
                    pillars.append((rail, x, y))
                    placed += 1
                report.append(f"  M5 strap at {strap[0] / dbu:.3f}: {placed} pillars on M7 track {x / dbu:.3f}, "
                              f"{len(rows) - placed} sites left for signal wires"
                              + "".join(f"; {n} on {layer}" for n, layer in sorted(blocked)))
    if not pillars:
        raise SystemExit("grid_patch: no pillar could be placed")

    with open(patch_path, "w") as patch:
        patch.write(f"# generated by eco/grid_patch.py from {start} and {spots_path}\n")
        patch.write("set grid_straps {\n")
        for rail, extent in new_straps:
            patch.write(f"    {{{rail} {extent[0]} {extent[1]} {extent[2]} {extent[3]}}}\n")
        patch.write("}\nset grid_vias {\n")
        for rail, x1, y1, x2, y2 in new_vias:
            patch.write(f"    {{{rail} {x1} {y1} {x2} {y2}}}\n")
        patch.write("}\nset grid_pillars {\n")
        for rail, x, y in pillars:
            patch.write(f"    {{{rail} {x} {y}}}\n")
        patch.write("}\n# sites left to signal wires, for the stage's failing run\nset grid_blocked_sites {\n")
        for rail, x, y in blocked_sites:
            patch.write(f"    {{{rail} {x} {y}}}\n")
        patch.write("}\n")
    report.append(f"{len(new_straps)} straps, {len(new_vias)} V8 arrays, {len(pillars)} pillars, no routed net cut")
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


main()
