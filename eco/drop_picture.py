"""Picture of the static drop around a spot, one panel for each voltage table given.

usage: openroad -python -exit eco/drop_picture.py OUT.png RAIL SUPPLY_V X_UM Y_UM SIZE_UM TITLE=VOLTAGE.csv ...
Each pixel is the worst drop among the rail's pins in a 0.27 um square, on one colour scale from 0 to the
worst drop of all panels; grey is no pin. The cross marks the first panel's worst square in every panel.
"""
import csv
import sys

from PIL import Image, ImageDraw, ImageFont

BIN_UM = 0.27
SCALE = 3
STOPS = [(0.0, (40, 40, 150)), (0.35, (40, 160, 200)), (0.6, (120, 200, 80)), (0.8, (250, 200, 40)),
         (1.0, (220, 40, 30))]


def colour(value):
    for (low, a), (high, b) in zip(STOPS, STOPS[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(round(a[i] + (b[i] - a[i]) * t) for i in range(3))
    return STOPS[-1][1]


def read(path, rail, supply, window):
    cells = {}
    with open(path, newline="") as table:
        rows = csv.reader(table)
        if next(rows, [None])[0] != "Instance":
            raise SystemExit(f"drop_picture: {path} has no voltage header")
        for row in rows:
            x, y = float(row[3]), float(row[4])
            if not (window[0] <= x < window[2] and window[1] <= y < window[3]):
                continue
            drop = supply - float(row[5]) if rail == "VDD" else float(row[5])
            key = (int((x - window[0]) / BIN_UM), int((y - window[1]) / BIN_UM))
            cells[key] = max(cells.get(key, 0.0), drop)
    if not cells:
        raise SystemExit(f"drop_picture: no pin of {path} in the window")
    return cells


def main():
    if len(sys.argv) < 8:
        raise SystemExit(__doc__)
    out, rail, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])
    x, y, size = (float(value) for value in sys.argv[4:7])
    window = (x - size / 2, y - size / 2, x + size / 2, y + size / 2)
    panels = [(title, read(path, rail, supply, window)) for title, path in (arg.split("=", 1) for arg in sys.argv[7:])]
    worst = max(max(cells.values()) for _, cells in panels)
    spot = max(panels[0][1], key=panels[0][1].get)
    side = int(size / BIN_UM) * SCALE
    margin, bar = 30, 16
    image = Image.new("RGB", (len(panels) * (side + margin) + margin + 70, side + 2 * margin + 24), "white")
    draw = ImageDraw.Draw(image)
    font = ImageFont.load_default()
    for index, (title, cells) in enumerate(panels):
        left = margin + index * (side + margin)
        draw.rectangle([left, margin, left + side - 1, margin + side - 1], fill=(200, 200, 200))
        for (column, row), drop in cells.items():
            top = margin + side - (row + 1) * SCALE
            draw.rectangle([left + column * SCALE, top, left + (column + 1) * SCALE - 1, top + SCALE - 1],
                           fill=colour(drop / worst))
        centre = (left + spot[0] * SCALE + SCALE // 2, margin + side - spot[1] * SCALE - SCALE // 2)
        draw.line([centre[0] - 6, centre[1], centre[0] + 6, centre[1]], fill="black")
        draw.line([centre[0], centre[1] - 6, centre[0], centre[1] + 6], fill="black")
        peak = max(cells.values())
        draw.text((left, 8), f"{title}: worst {peak * 1e3:.1f} mV ({peak / supply * 100:.2f}%)", fill="black", font=font)
        draw.text((left, margin + side + 6), f"{window[0]:.1f} um", fill="black", font=font)
        draw.text((left + side - 40, margin + side + 6), f"{window[2]:.1f} um", fill="black", font=font)
    left = margin + len(panels) * (side + margin)
    for step in range(side):
        draw.line([left, margin + side - 1 - step, left + bar, margin + side - 1 - step], fill=colour(step / (side - 1)))
    draw.text((left + bar + 4, margin - 4), f"{worst * 1e3:.1f} mV", fill="black", font=font)
    draw.text((left + bar + 4, margin + side - 8), "0 mV", fill="black", font=font)
    draw.text((margin, margin + side + 18), f"{rail}, x {window[0]:.1f} to {window[2]:.1f} um, y {window[1]:.1f} to "
              f"{window[3]:.1f} um", fill="black", font=font)
    image.save(out)
    print(f"drop_picture: {out}, {len(panels)} panels, worst {worst * 1e3:.2f} mV")


main()
