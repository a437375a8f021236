import argparse
import collections
import os
import struct
import sys
import zlib

import numpy

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (200, 200, 200)
GAP_PX = 24
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def fail(message):
    print(f"FAIL usage_map: {message}")
    sys.exit(1)


def rows(path, width):
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    table = [line.split("\t") for line in lines if line]
    if not table:
        fail(f"{path} is empty")
    for row in table:
        if len(row) < width:
            fail(f"{path}: unparsed line {' '.join(row)}")
    return table


# Die, gcell grid and line-store macros of one route_regions dump
def read_dump(folder):
    layout = {row[0]: row[1:] for row in rows(os.path.join(folder, "layout.tsv"), 2)}
    for key in ("units", "die", "gcell_x", "gcell_y"):
        if key not in layout:
            fail(f"{folder}/layout.tsv has no {key} line")
    scale = float(layout["units"][0])
    die = [int(value) / scale for value in layout["die"]]
    grid_x = [int(value) / scale for value in layout["gcell_x"]]
    grid_y = [int(value) / scale for value in layout["gcell_y"]]
    macros = [[int(value) / scale for value in row[3:7]]
              for row in rows(os.path.join(folder, "macros.tsv"), 7) if row[0] == "macro"]
    if not macros:
        fail(f"{folder}/macros.tsv lists no macro")
    gcells = collections.defaultdict(dict)
    for layer, x, y, capacity, usage in rows(os.path.join(folder, "gcells.tsv"), 5):
        gcells[(int(x), int(y))][layer] = (int(capacity), int(usage))
    if not gcells:
        fail(f"{folder}/gcells.tsv holds no gcell")
    return die, grid_x, grid_y, macros, gcells


# Demand over capacity of a gcell on the signal layers. Over a macro only Metal5 is free, and the
# other layers' usage there is the macro's obstruction.
def share(cell, covered):
    layers = ("Metal5",) if covered else LAYERS
    capacity = sum(cell.get(layer, (0, 0))[0] for layer in layers)
    usage = sum(cell.get(layer, (0, 0))[1] for layer in layers)
    return usage / capacity if capacity else 0.0


def colour(value):
    if value < 0.5:
        return None
    if value >= 1.0:
        return (200, 0, 0)
    step = (value - 0.5) / 0.5
    return (255, int(230 - 150 * step), int(120 * (1 - step)))


def draw(dump, micron, blockages):
    die, grid_x, grid_y, macros, gcells = dump
    width = int((die[2] - die[0]) / micron) + 1
    height = int((die[3] - die[1]) / micron) + 1
    image = numpy.full((height, width, 3), BACKGROUND, numpy.uint8)

    def fill(x0, y0, x1, y1, rgb):
        left, right = int((x0 - die[0]) / micron), int((x1 - die[0]) / micron) + 1
        top, bottom = height - 1 - int((y1 - die[1]) / micron), height - int((y0 - die[1]) / micron)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = rgb

    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, MACRO)
    counts = collections.Counter()
    for (ix, iy), cell in gcells.items():
        if ix + 1 >= len(grid_x) or iy + 1 >= len(grid_y):
            continue
        x0, x1, y0, y1 = grid_x[ix], grid_x[ix + 1], grid_y[iy], grid_y[iy + 1]
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        covered = any(m[0] <= middle[0] <= m[2] and m[1] <= middle[1] <= m[3] for m in macros)
        if any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in blockages):
            fill(x0, y0, x1, y1, MACRO)
            continue
        value = share(cell, covered)
        counts["over 100%" if value > 1.0 else "75 to 100%" if value >= 0.75 else "under 75%"] += 1
        rgb = colour(value)
        if rgb:
            fill(x0, y0, x1, y1, rgb)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = OUTLINE
    return image, counts


def write_png(path, image):
    height, width, _ = image.shape
    data = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, payload):
        return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(data, 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser(description="Global-route demand over capacity per gcell, layouts side by side")
parser.add_argument("--dump", action="append", required=True, help="folder written by scripts/route_regions.tcl")
parser.add_argument("--blockage", nargs=4, type=float, action="append", default=[],
                    metavar=("X0", "Y0", "X1", "Y1"), help="routing blockage in um, such as the keep-out")
parser.add_argument("--micron", type=float, default=2.0, help="microns per pixel")
parser.add_argument("--out", required=True)
args = parser.parse_args()

panels = []
for folder in args.dump:
    image, counts = draw(read_dump(folder), args.micron, args.blockage)
    panels.append(image)
    print(f"usage_map: {folder}: gcells " + ", ".join(f"{key} {counts[key]}" for key in
                                                       ("under 75%", "75 to 100%", "over 100%")))
height = max(panel.shape[0] for panel in panels)
gap = numpy.full((height, GAP_PX, 3), BACKGROUND, numpy.uint8)
padded = [numpy.vstack([panel, numpy.full((height - panel.shape[0], panel.shape[1], 3), BACKGROUND, numpy.uint8)])
          for panel in panels]
write_png(args.out, numpy.hstack([part for panel in padded for part in (panel, gap)][:-1]))
print(f"usage_map: {args.out}, {len(panels)} layouts at {args.micron} um a pixel, yellow from 50%, red over 100%")
