"""Holds the final layout to the product's manufacturability rules.

usage: openroad -python -exit scripts/check_rules.py FINAL.def
Fails on a clock trunk wire below M6 away from the trunk's pins (a trunk is every clock net that drives a
clock buffer or inverter, or that reaches no register, clock gate or memory), an unpadded cell with six or more signal
pins, and any shape on a reserved M6 or M7 track or in the notch.
"""
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import odb  # noqa: E402

LOW_LAYERS = ("M1", "M2", "M3", "M4", "M5")
# Buffer pins lie on M1 and the clock ports on M5 or M6, so each end of a trunk needs a via stack through
# the lower layers, with their landing pads and a jog of a few tracks onto the via grid. Shapes below M6
# within this distance of one of the net's own pins are that stack; any other is trunk wire below M6.
PIN_ACCESS_UM = 0.5
failures = []


def verdict(name, ok, detail):
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def within(box, pins, reach):
    return any(pin[0] - reach <= box[0] and box[2] <= pin[2] + reach and pin[1] - reach <= box[1]
               and box[3] <= pin[3] + reach for pin in pins)


def is_trunk(net):
    """A clock net above the last buffer level: it drives a clock buffer or inverter, whatever else it
    drives, or it reaches no register, clock gate or memory."""
    if net.getSigType() != "CLOCK":
        return False
    loads = [iterm.getInst().getMaster() for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if any(layout_db.is_buffer(master) for master in loads):
        return True
    return not any(master.isBlock() or master.getName().startswith(("SDF", "DFF", "ICG")) for master in loads)


def check_trunks(block, dbu):
    reach = round(PIN_ACCESS_UM * dbu)
    trunks, access, low, length, by_net = 0, 0, Counter(), Counter(), {}
    for net in block.getNets():
        if not is_trunk(net) or net.getWire() is None:
            continue
        trunks += 1
        pins = pin_boxes(net)
        for layer, box, via in layout_db.wire_segments(net.getWire()):
            if layer not in LOW_LAYERS:
                continue
            if within(box, pins, reach):
                access += 1
                continue
            low[net.getName()] += 1
            if not via:
                span = max(box[2] - box[0], box[3] - box[1]) / dbu
                length[layer] += span
                by_net.setdefault(net.getName(), Counter())[layer] += span
    for name in sorted(low):
        print(f"low trunk {name}: {low[name]} shapes"
              + "".join(f", {by_net.get(name, {}).get(layer, 0.0):.1f} um on {layer}" for layer in LOW_LAYERS
                        if by_net.get(name, {}).get(layer)))
    verdict("clock trunks on M6 and M7", trunks > 0 and not low,
            f"{trunks} routed trunk nets, {access} shapes below M6 at their pins, {sum(low.values())} shapes"
            f" below M6 elsewhere on {len(low)} nets"
            + "".join(f", {length[layer]:.1f} um on {layer}" for layer in sorted(length))
            + (f", first on {next(iter(low))}" if low else ""))


def check_padding(block):
    padded = set(open(os.path.join(os.environ.get("KIT_DIR", "build/flow/kit"), "pin_dense_masters.tcl"))
                 .read().split("{", 1)[1].split("}", 1)[0].split())
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    site = 54
    bad, checked = [], 0
    for cells in rows.values():
        cells.sort(key=lambda item: item[0])
        for index, (left, right, inst) in enumerate(cells):
            if inst.getMaster().getName() not in padded:
                continue
            checked += 1
            before = cells[index - 1][1] if index > 0 else None
            after = cells[index + 1][0] if index + 1 < len(cells) else None
            if (before is not None and left - before < site) or (after is not None and after - right < site):
                bad.append(inst.getName())
    verdict("pin-dense cells padded", checked > 0 and not bad,
            f"{checked} cells with six or more signal pins, {len(bad)} without a free site on each side"
            + (f", first {bad[0]}" if bad else ""))


def check_reserved_and_notch(block, dbu):
    reserved = layout_db.reserved_tracks()
    notch = layout_db.notch_of(block)
    on_track, in_notch = Counter(), Counter()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for layer, box, _ in layout_db.wire_segments(wire):
                if layout_db.on_reserved(layer, box, reserved, dbu):
                    on_track["signal " + layer] += 1
                if layout_db.overlaps(box, notch):
                    in_notch["signal " + layer] += 1
        for swire in net.getSWires():
            for shape in swire.getWires():
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if shape.isVia():
                    layers = layout_db.via_layers(shape.getTechVia() or shape.getBlockVia())
                else:
                    layers = [shape.getTechLayer().getName()]
                for layer in layers:
                    if layout_db.on_reserved(layer, rect, reserved, dbu):
                        on_track["supply " + layer] += 1
                    if layout_db.overlaps(rect, notch):
                        in_notch["supply " + layer] += 1
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if layout_db.on_reserved(box.getTechLayer().getName(), rect, reserved, dbu):
                    on_track["pin"] += 1
                if layout_db.overlaps(rect, notch):
                    in_notch["pin"] += 1
    for inst in block.getInsts():
        box = inst.getBBox()
        if layout_db.overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), notch):
            in_notch["instance"] += 1
    verdict("reserved M6 and M7 tracks clear", not on_track,
            ", ".join(f"{count} {kind}" for kind, count in on_track.items()) or "no shape on a reserved line")
    verdict("notch empty", not in_notch,
            ", ".join(f"{count} {kind}" for kind, count in in_notch.items()) or "no shape in the notch")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_rules.py FINAL.def")
    block = layout_db.load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    check_trunks(block, dbu)
    check_padding(block)
    check_reserved_and_notch(block, dbu)
    if failures:
        raise SystemExit(f"check_rules: FAIL ({', '.join(failures)})")
    print("check_rules: pass")


main()
