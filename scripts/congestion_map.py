import argparse
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (170, 170, 170)
GAP_PX = 24


def fail(message):
    print(f"FAIL congestion_map: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layout(path, sizes):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (RM_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / scale, int(y) / scale, width, height))
    if not macros:
        fail(f"{path} places no macro")
    return die, macros


# Each over-full gcell edge of the global route, with its tracks over capacity
def read_congestion(path):
    text = read(path)
    boxes = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type") != len(boxes):
        fail(f"{path}: read {len(boxes)} boxes of {text.count('violation type')} entries")
    return [(int(value), *map(float, corners)) for value, *corners in boxes]


def colour(value, worst):
    share = min(1.0, (value - 1) / max(1, worst - 1))
    return (255, int(220 * (1 - share)), int(80 * (1 - share)))


def draw(die, macros, boxes, micron, worst):
    width = int((die[2] - die[0]) / micron) + 1
    height = int((die[3] - die[1]) / micron) + 1
    image = numpy.full((height, width, 3), BACKGROUND, numpy.uint8)

    def fill(x0, y0, x1, y1, rgb):
        left, right = int((x0 - die[0]) / micron), int((x1 - die[0]) / micron) + 1
        top, bottom = height - 1 - int((y1 - die[1]) / micron), height - int((y0 - die[1]) / micron)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = rgb

    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, MACRO)
    for value, x0, y0, x1, y1 in sorted(boxes):
        fill(x0, y0, x1, y1, colour(value, worst))
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = OUTLINE
    return image


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser(description="Over-full gcell edges of global routing over the macros, layouts side by side")
parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("DEF", "CONGESTION_REPORT"))
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
parser.add_argument("--micron", type=float, default=2.0, help="microns per pixel")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = macro_sizes(args.lef)
layouts = [(read_layout(layout, sizes), read_congestion(report)) for layout, report in args.layout]
worst = max(value for _, boxes in layouts for value, *_ in boxes)
panels = []
for ((die, macros), boxes), (layout, report) in zip(layouts, args.layout):
    panels.append(draw(die, macros, boxes, args.micron, worst))
    print(f"congestion_map: {layout}: {len(boxes)} over-full gcell edges, {sum(box[0] for box in boxes)} tracks over, "
          f"worst {max(box[0] for box in boxes)}")
height = max(panel.shape[0] for panel in panels)
gap = numpy.full((height, GAP_PX, 3), BACKGROUND, numpy.uint8)
padded = [numpy.vstack([panel, numpy.full((height - panel.shape[0], panel.shape[1], 3), BACKGROUND, numpy.uint8)])
          for panel in panels]
write_png(args.out, numpy.hstack([part for panel in padded for part in (panel, gap)][:-1]))
print(f"congestion_map: {args.out}, {len(panels)} layouts at {args.micron} um a pixel, red at {worst} tracks over")
