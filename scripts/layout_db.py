"""Reading a layout into odb, shared by the project's layout checks."""
import os
import odb

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "INV", "HB", "CKINV")


def load(def_path):
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    db = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(db, os.path.join(platform, "lef", lef))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise SystemExit(f"cannot read {def_path}")
    return chip.getBlock()


def reserved_tracks():
    """{layer: (axis, offset, period, width)} in microns, from the kit copy that the rules wrote."""
    path = os.path.join(os.environ.get("KIT_DIR", "build/flow/kit"), "reserved_tracks.tcl")
    found = {}
    for line in open(path):
        words = line.replace("{", " ").replace("}", " ").split()
        if words[:3] == ["dict", "set", "reserved_tracks"]:
            values = dict(zip(words[4::2], words[5::2]))
            found[words[3]] = (values["axis"], float(values["offset"]), float(values["period"]), float(values["width"]))
    if set(found) != {"M6", "M7"}:
        raise SystemExit(f"reserved tracks of M6 and M7 not found in {path}")
    return found


def on_reserved(layer, box, reserved, dbu):
    """True when a rectangle in dbu touches the band of a reserved line on its layer."""
    if layer not in reserved:
        return False
    axis, offset, period, width = reserved[layer]
    low, high = (box[1], box[3]) if axis == "y" else (box[0], box[2])
    offset, period, half = round(offset * dbu), round(period * dbu), round(width * dbu / 2)
    first = (low - half - offset) // period
    line = offset + first * period
    while line - half < high:
        if line + half > low and line - half < high:
            return True
        line += period
    return False


def is_physical(master):
    return master.getName().startswith(PHYSICAL)


def is_buffer(master):
    return master.getName().startswith(BUFFERS)


def wire_segments(wire):
    """(layer, box, is_via) of each shape of a routed net."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                for layer in via_layers(shape.getTechVia() or shape.getVia()):
                    found.append((layer, box, True))
            else:
                found.append((shape.getTechLayer().getName(), box, False))
    return found


def via_layers(via):
    """Metal layers of a via; its bounding box stands for its pads on both, which errs on the safe side."""
    if via is None:
        return []
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def is_trunk(net):
    """A clock net above the last buffer level: it reaches no register, clock gate or memory."""
    if net.getSigType() != "CLOCK":
        return False
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isOutputSignal():
            continue
        if master.isBlock() or master.getName().startswith(("SDF", "DFF", "ICG")):
            return False
    return True


def notch_of(block):
    die = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(xs) != 3 or len(ys) != 3:
        raise SystemExit("the die is not an L")
    return (xs[1], ys[1], xs[2], ys[2])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def via_boxes(via, box):
    """(layer, box) of each metal of a via whose bounding box is given; the kit's vias are centred."""
    if via is None:
        return []
    x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    found = []
    for piece in via.getBoxes():
        layer = piece.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            found.append((layer.getName(), (x + piece.xMin(), y + piece.yMin(), x + piece.xMax(), y + piece.yMax())))
    return found


def wire_shapes(wire):
    """(layer, box) of each metal shape of a routed net, each via as its own pads."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                found.extend(via_boxes(shape.getTechVia() or shape.getVia(), box))
            else:
                found.append((shape.getTechLayer().getName(), box))
    return found
