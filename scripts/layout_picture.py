"""Draws a routed layout as a small picture, with the standard cells coloured by unit and the memories named.

usage: openroad -python -exit scripts/layout_picture.py FINAL.def PICTURE.png [TITLE]
"""
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import layout_db
    import numpy
    from PIL import Image, ImageColor, ImageDraw, ImageFont
except ImportError as missing:
    raise SystemExit(f"layout_picture: {sys.executable} has no {missing.name}; run it with openroad -python")

# top-level instance: legend entry and colour
UNITS = {
    "u_channel_in": ("channel in", "#e377c2"),
    "u_decompress": ("decompress", "#8c564b"),
    "u_antenna_buffer": ("antenna buffer", "#9467bd"),
    "u_weight_engine": ("weight engine", "#4e79a7"),
    "u_weight_store": ("weight store", "#edc948"),
    "g_lane": ("eq lanes", "#f28e2b"),
    "u_eq_combine": ("eq combine", "#59a14f"),
    "u_eq_control": ("eq control", "#17becf"),
    "u_sinr_store": ("SINR store", "#bcbd22"),
    "u_demapper": ("demapper", "#e15759"),
    "u_llr_out": ("LLR out", "#76b7b2"),
    "u_apb_regs": ("APB registers", "#1f3b73"),
    "u_config_cdc": ("config CDC", "#8c6d31"),
}
CLOCK = ("clock tree", "#6e6e6e")
LOOSE = ("top level, buffers", "#b4b4b4")
# units of a few cells, too small to show
SMALL_UNITS = {"u_eq_clock_gate": "clock", "u_apb_reset": "loose", "u_apb_reset_sync": "loose", "u_core_reset": "loose"}
CLOCK_PREFIXES = ("clkbuf", "clkload", "clock_")
MEMORY_WORDS = {"u_antenna_buffer": "bank", "u_weight_store": "weight store", "u_sinr_store": "SINR store"}
PIN_COLOUR = "#c00000"
CORE_COLOUR = "#f4f4ef"

DIE_HEIGHT_PX = 760
MARGIN_PX = 20
SUPERSAMPLE = 4


def hierarchy(name):
    return re.split(r"(?<!\\)[./]", name)


def unit_of(name):
    parts = hierarchy(name)
    if len(parts) == 1:
        return "clock" if name.startswith(CLOCK_PREFIXES) else "loose"
    top = re.sub(r"\\?\[\d+\\?\]$", "", parts[0])
    if top in SMALL_UNITS:
        return SMALL_UNITS[top]
    if top not in UNITS:
        raise SystemExit(f"layout_picture: no colour for unit {top} (instance {name})")
    return top


def memory_label(name):
    parts = hierarchy(name)
    match = re.fullmatch(r"u_[a-z]+?(\d+)(?:_([a-z]+))?", parts[1]) if len(parts) > 2 else None
    if parts[0] not in MEMORY_WORDS or match is None:
        raise SystemExit(f"layout_picture: cannot name memory {name}")
    return " ".join(word for word in (MEMORY_WORDS[parts[0]], match[1], match[2]) if word)


def tint(colour, share):
    return tuple(round(255 - share * (255 - value)) for value in ImageColor.getrgb(colour))


def shade(colour, share):
    return tuple(round(share * value) for value in ImageColor.getrgb(colour))


def font(size):
    try:
        return ImageFont.truetype("DejaVuSans.ttf", size)
    except OSError:
        return ImageFont.load_default(size=size)


def main():
    started = time.time()
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: openroad -python -exit scripts/layout_picture.py FINAL.def PICTURE.png [TITLE]")
    def_path, png_path = sys.argv[1], sys.argv[2]
    block = layout_db.load(def_path)
    title = sys.argv[3] if len(sys.argv) == 4 else f"{block.getName()} routed layout"

    # outline and scale
    die = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if die[0] == die[-1]:
        die.pop()
    left, bottom = min(x for x, _ in die), min(y for _, y in die)
    right, top = max(x for x, _ in die), max(y for _, y in die)
    dbu = block.getDbUnitsPerMicron()
    scale = DIE_HEIGHT_PX / (top - bottom)
    width = round((right - left) * scale)

    def to_px(x, y):
        return MARGIN_PX + (x - left) * scale, MARGIN_PX + (top - y) * scale

    # the legend goes in the notch, or beside the outline when there is none
    inner = [(x, y) for x, y in die if left < x < right and bottom < y < top]
    corners = [(x, y) for x in (left, right) for y in (bottom, top) if (x, y) not in die]
    if len(inner) == 1 and len(corners) == 1:
        (x0, y0), (x1, y1) = to_px(*inner[0]), to_px(*corners[0])
        legend_box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        canvas_width = width + 2 * MARGIN_PX
    else:
        legend_box = (width + 2 * MARGIN_PX, MARGIN_PX, width + 2 * MARGIN_PX + 170, MARGIN_PX + DIE_HEIGHT_PX)
        canvas_width = legend_box[2] + MARGIN_PX
    canvas_height = DIE_HEIGHT_PX + 2 * MARGIN_PX

    # standard cells on a fine grid, one class per unit
    classes = list(UNITS) + ["clock", "loose"]
    index = {key: number + 1 for number, key in enumerate(classes)}
    fine = scale * SUPERSAMPLE
    grid = numpy.zeros((DIE_HEIGHT_PX * SUPERSAMPLE, width * SUPERSAMPLE), numpy.uint8)
    memories = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if layout_db.is_physical(master):
            continue
        box = inst.getBBox()
        if master.isBlock():
            memories.append((inst.getName(), unit_of(inst.getName()), box))
            continue
        column0, column1 = int((box.xMin() - left) * fine), int((box.xMax() - left) * fine)
        row0, row1 = int((top - box.yMax()) * fine), int((top - box.yMin()) * fine)
        grid[row0:max(row1, row0 + 1), column0:max(column1, column0 + 1)] = index[unit_of(inst.getName())]

    # each pixel takes the unit with most cell area in it, paler where the cells are sparse
    tiles = grid.reshape(DIE_HEIGHT_PX, SUPERSAMPLE, width, SUPERSAMPLE)
    cover = numpy.stack([(tiles == number).sum(axis=(1, 3)) for number in range(1, len(classes) + 1)])
    present = [key for key, counts in zip(classes, cover) if counts.any()]
    occupancy = cover.sum(axis=0) / SUPERSAMPLE ** 2
    colours = numpy.array([ImageColor.getrgb(legend_of(key)[1]) for key in classes], numpy.float64)
    strength = (0.45 + 0.55 * occupancy)[..., None]
    cells = 255 - strength * (255 - colours[cover.argmax(axis=0)])

    picture = Image.new("RGB", (canvas_width, canvas_height), "white")
    draw = ImageDraw.Draw(picture)
    draw.polygon([to_px(x, y) for x, y in die], fill=CORE_COLOUR)
    pixels = numpy.asarray(picture).copy()
    area = pixels[MARGIN_PX:MARGIN_PX + DIE_HEIGHT_PX, MARGIN_PX:MARGIN_PX + width]
    area[occupancy > 0] = cells[occupancy > 0].round().astype(numpy.uint8)
    picture = Image.fromarray(pixels)
    draw = ImageDraw.Draw(picture)

    # memories
    label_font = font(9)
    for name, unit, box in sorted(memories):
        x0, y0 = to_px(box.xMin(), box.yMax())
        x1, y1 = to_px(box.xMax(), box.yMin())
        colour = UNITS[unit][1]
        draw.rectangle((x0, y0, x1, y1), fill=tint(colour, 0.35), outline=shade(colour, 0.55))
        write(picture, memory_label(name), (x0, y0, x1, y1), label_font)

    # outline and pins
    outline = [to_px(x, y) for x, y in die]
    draw.line(outline + outline[:1], fill="black", width=2)
    turning = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    outward = -1 if turning < 0 else 1
    pins = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                pins += 1
                pin_mark(draw, die, outward, box, to_px)
    if pins == 0:
        raise SystemExit(f"layout_picture: no signal pins in {def_path}")

    # legend
    x, y = legend_box[0] + 10, legend_box[1] + 8
    small = font(10)
    draw.text((x, y), title, fill="black", font=font(11))
    y += 15
    extent = f"{(right - left) / dbu:.2f} x {(top - bottom) / dbu:.2f} um"
    draw.text((x, y), extent, fill="black", font=small)
    y += 21
    for key in present:
        label, colour = legend_of(key)
        draw.rectangle((x, y + 2, x + 10, y + 12), fill=colour)
        draw.text((x + 16, y), label, fill="black", font=small)
        y += 14
    draw.line((x, y + 7, x + 10, y + 7), fill=PIN_COLOUR, width=2)
    draw.text((x + 16, y), f"I/O pins ({pins})", fill="black", font=small)
    y += 24
    bar = 50 * dbu * scale
    draw.line((x, y, x + bar, y), fill="black", width=2)
    draw.line((x, y - 3, x, y + 3), fill="black")
    draw.line((x + bar, y - 3, x + bar, y + 3), fill="black")
    draw.text((x + bar + 6, y - 7), "50 um", fill="black", font=small)
    if y + 10 > legend_box[3]:
        raise SystemExit("layout_picture: the legend does not fit")

    os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
    picture.save(png_path)
    print(f"layout_picture: wrote {png_path} ({canvas_width} x {canvas_height}, "
          f"{len(memories)} memories, {pins} pins) in {time.time() - started:.0f} s")


def legend_of(key):
    return {"clock": CLOCK, "loose": LOOSE}.get(key) or UNITS[key]


def write(picture, text, box, typeface):
    """Centres a label in a box, turned upright when it only fits along the height."""
    x0, y0, x1, y1 = box
    length = typeface.getlength(text)
    if length + 4 <= x1 - x0:
        ImageDraw.Draw(picture).text(((x0 + x1) / 2, (y0 + y1) / 2), text, fill="black", font=typeface, anchor="mm")
        return
    if length + 4 > y1 - y0:
        raise SystemExit(f"layout_picture: label {text} does not fit its memory")
    label = Image.new("L", (round(length) + 4, 14), 0)
    ImageDraw.Draw(label).text((label.width / 2, 7), text, fill=255, font=typeface, anchor="mm")
    label = label.rotate(90, expand=True)
    corner = (round((x0 + x1 - label.width) / 2), round((y0 + y1 - label.height) / 2))
    picture.paste((0, 0, 0), (*corner, corner[0] + label.width, corner[1] + label.height), label)


def pin_mark(draw, die, outward, box, to_px):
    """A short tick from the nearest outline edge outwards."""
    centre_x, centre_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    nearest = None
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1 and min(y0, y1) <= centre_y <= max(y0, y1):
            distance, point = abs(centre_x - x0), (x0, centre_y)
        elif y0 == y1 and min(x0, x1) <= centre_x <= max(x0, x1):
            distance, point = abs(centre_y - y0), (centre_x, y0)
        else:
            continue
        if nearest is None or distance < nearest[0]:
            length = abs(x1 - x0) + abs(y1 - y0)
            normal = (outward * (y1 - y0) / length, -outward * (x1 - x0) / length)
            nearest = (distance, point, normal)
    _, (x, y), (normal_x, normal_y) = nearest
    start_x, start_y = to_px(x, y)
    draw.line((start_x, start_y, start_x + 5 * normal_x, start_y - 5 * normal_y), fill=PIN_COLOUR, width=1)


if __name__ == "__main__":
    main()
