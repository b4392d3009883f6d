"""Holds the supply shapes that a metal-only grid change adds to a routed layout against the rules.

usage: openroad -python -exit eco/check_grid.py START.def FINAL.def
Fails where the final layout lacks a supply shape of the start, where a new supply shape lies on a reserved
M6 or M7 line, in the notch, on a memory or beyond the M5 to M9 stack, where a new M8 shape comes nearer to
the other rail's M8 than the start's straps do, where a signal shape on M5 to M7 lies within a new shape's
clearance (its own box grown by 0.1 um along its track and 0.03 um across it), where any signal shape lies
on M8 or M9, and where a clock trunk's wire lies under a new shape on any layer.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_db  # noqa: E402

END_CLEARANCE_UM = 0.100
SIDE_CLEARANCE_UM = 0.030
GRID_LAYERS = ("M5", "M6", "M7", "M8", "M9")
failures = []


def verdict(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def supply_shapes(block):
    """{(net, layer, box)} of every supply wire and via, a via as its own pads."""
    found = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if shape.isVia():
                    for layer, pad in layout_db.via_boxes(shape.getTechVia() or shape.getBlockVia(), box):
                        found.add((net.getName(), layer, pad))
                else:
                    found.add((net.getName(), shape.getTechLayer().getName(), box))
    return found


def clearance(layer, box, dbu):
    end, side = round(END_CLEARANCE_UM * dbu), round(SIDE_CLEARANCE_UM * dbu)
    if layer == "M6":
        return (box[0] - end, box[1] - side, box[2] + end, box[3] + side)
    return (box[0] - side, box[1] - end, box[2] + side, box[3] + end)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    start = layout_db.load(sys.argv[1])
    before = supply_shapes(start)
    block = layout_db.load(sys.argv[2])
    dbu = block.getDbUnitsPerMicron()
    after = supply_shapes(block)
    new = sorted(after - before)
    verdict("start grid kept", not (before - after), f"{len(before - after)} supply shapes of the start missing")
    verdict("new shapes", bool(new), f"{len(new)} new supply shapes"
            + "".join(f", {sum(1 for s in new if s[1] == layer)} on {layer}" for layer in GRID_LAYERS))

    reserved = layout_db.reserved_tracks()
    notch = layout_db.notch_of(block)
    memories = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    memories = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in memories]
    on_track = [s for s in new if layout_db.on_reserved(s[1], s[2], reserved, dbu)]
    verdict("reserved M6 and M7 lines clear", not on_track, f"{len(on_track)} new shapes on a reserved line"
            + (f", first {on_track[0]}" if on_track else ""))
    in_notch = [s for s in new if layout_db.overlaps(s[2], notch)]
    verdict("notch clear", not in_notch, f"{len(in_notch)} new shapes in the notch")
    low = [s for s in new if s[1] not in GRID_LAYERS]
    verdict("M5 to M9 only", not low, f"{len(low)} new shapes below M5")
    on_memory = [s for s in new if s[1] in ("M5", "M6", "M7") and any(layout_db.overlaps(s[2], m) for m in memories)]
    verdict("memories clear", not on_memory, f"{len(on_memory)} new shapes on M5 to M7 over a memory")

    # the grid's own least spacing between the two rails' M8 straps holds for the new ones
    straps = [s for s in before if s[1] == "M8" and s[2][2] - s[2][0] > 2 * dbu]
    spacing = min(max(a[2][1] - b[2][3], b[2][1] - a[2][3]) for a in straps for b in straps
                  if a[0] != b[0] and a[2][0] < b[2][2] and b[2][0] < a[2][2] and max(a[2][1] - b[2][3], b[2][1] - a[2][3]) > 0)
    close = [s for s in new if s[1] == "M8" for o in straps if o[0] != s[0]
             and layout_db.overlaps(o[2], (s[2][0] - spacing + 1, s[2][1] - spacing + 1, s[2][2] + spacing - 1, s[2][3] + spacing - 1))]
    verdict("rail spacing on M8", not close, f"{len(close)} new M8 shapes nearer than {spacing / dbu:.3f} um to the other rail")

    # signal shapes against the new ones
    guarded = [(layer, clearance(layer, box, dbu)) for _, layer, box in new if layer in ("M6", "M7")]
    guarded += [(layer, box) for _, layer, box in new if layer == "M5"]
    window = (min(g[1][0] for g in guarded), min(g[1][1] for g in guarded),
              max(g[1][2] for g in guarded), max(g[1][3] for g in guarded)) if guarded else (0, 0, 0, 0)
    near, high, trunks = set(), 0, set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        trunk = layout_db.is_trunk(net)
        for layer, box in layout_db.wire_shapes(net.getWire()):
            if layer in ("M8", "M9"):
                high += 1
            if trunk and any(layout_db.overlaps(box, shape[2]) for shape in new):
                trunks.add(net.getName())
            if layer in ("M5", "M6", "M7") and layout_db.overlaps(box, window):
                for guard_layer, guard in guarded:
                    if guard_layer == layer and layout_db.overlaps(box, guard):
                        near.add((net.getName(), layer))
    verdict("signal clearance", not near, f"{len(near)} signal nets within a new shape's clearance"
            + (f", first {sorted(near)[0]}" if near else ""))
    verdict("M8 and M9 supply only", high == 0, f"{high} signal shapes on M8 or M9")
    verdict("clock trunks clear", not trunks, f"{len(trunks)} clock trunk nets under or beside a new shape"
            + (f", first {sorted(trunks)[0]}" if trunks else ""))
    if failures:
        raise SystemExit(f"check_grid: FAIL ({', '.join(failures)})")
    print("check_grid: pass")


main()
