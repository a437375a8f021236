import argparse
import csv
import os
import re
import sys

import numpy

from ir_map import colours, write_png

# 5 x 7 glyphs, one hex byte a row, leftmost column in bit 4
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "m": "00001a15151111", "x": "0000110a040a11", ".": "00000000000c0c", "%": "18190204081303",
    "-": "0000001f000000", ":": "000c0c000c0c00", "(": "02040808080402", ")": "08040202020408",
    ",": "000000000c0408", "/": "00010204081000", "+": "0004041f040400", "=": "00001f001f0000",
    " ": "00000000000000",
}
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OUTLINE = (235, 235, 235)
KEEPOUT = (200, 60, 200)


def fail(text):
    print(f"FAIL bist_ir_map: {text}")
    sys.exit(1)


def draw_text(image, x, y, text, colour=BLACK, size=2):
    for character in text:
        glyph = GLYPHS.get(character) or GLYPHS.get(character.upper())
        if glyph is None:
            raise ValueError(f"no glyph for {character!r}")
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def draw_box(image, box, colour, width=1):
    x0, y0, x1, y1 = (int(round(value)) for value in box)
    image[y0:y0 + width, x0:x1] = colour
    image[y1 - width:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, x1 - width:x1] = colour


def read_layout(def_path, net):
    with open(def_path) as text:
        design = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design).groups()]
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = {}
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (RM_IHPSG13_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", design, re.M):
        if master not in sizes:
            with open(os.path.join(kit, f"{master}.lef")) as lef:
                sizes[master] = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read()).groups()]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, [int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height]))
    blockages = [[int(value) / units for value in box] for box in re.findall(
        r"- LAYER Metal1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design)]
    keepout = None
    if blockages:
        keepout = max(blockages, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", design, re.S | re.M).group(1)
    block = re.search(r"- %s \+ NET %s .*?;" % (net, net), pins, re.S)
    taps = []
    if block:
        for x0, y0, x1, y1, x, y in re.findall(
                r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ \w+ \( (-?\d+) (-?\d+) \)",
                block.group(0)):
            taps.append(((int(x) + (int(x0) + int(x1)) / 2) / units, (int(y) + (int(y0) + int(y1)) / 2) / units))
    return die, macros, keepout, taps


def main():
    parser = argparse.ArgumentParser(description="Drop map of one rail with the macros, taps and keep-out")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, default=1.2, help="VDD at the taps, V")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the solved drop (linear in the load)")
    parser.add_argument("--title", default="")
    parser.add_argument("--bin", type=float, default=10.0, help="side of a map cell, um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per map cell")
    args = parser.parse_args()

    try:
        with open(args.voltages) as text:
            rows = list(csv.DictReader(text))
        die, macros, keepout, taps = read_layout(args.def_file, args.net)
    except (OSError, AttributeError) as error:
        fail(f"cannot read the inputs ({error})")
    columns = ("X location", "Y location", "Voltage")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{args.voltages} has no rows with the columns {', '.join(columns)}")
    if not macros or keepout is None or len(taps) != 5:
        fail(f"{args.def_file}: {len(macros)} macros, keep-out {'found' if keepout else 'missing'}, "
             f"{len(taps)} {args.net} taps")
    x, y, volts = (numpy.array([float(row[column]) for row in rows]) for column in columns)
    rail = args.supply if args.net == "VDD" else 0.0
    drop = numpy.abs(rail - volts) * 1e3 * args.scale
    supply_mv = args.supply * 1e3

    # MAP
    columns_count = int(numpy.ceil(die[2] / args.bin))
    rows_count = int(numpy.ceil(die[3] / args.bin))
    worst = numpy.full((rows_count, columns_count), numpy.nan)
    inside = (x >= 0) & (x < die[2]) & (y >= 0) & (y < die[3])
    cells = (rows_count - 1 - (y[inside] // args.bin).astype(int), (x[inside] // args.bin).astype(int))
    numpy.fmax.at(worst, cells, drop[inside])
    top = max(drop.max(), 1e-9)
    field = numpy.full((rows_count, columns_count, 3), 70, numpy.uint8)
    filled = ~numpy.isnan(worst)
    field[filled] = colours(worst[filled] / top)
    field = field.repeat(args.pixels, axis=0).repeat(args.pixels, axis=1)
    pixel = args.pixels / args.bin

    def place(point_x, point_y):
        return point_x * pixel, (die[3] - point_y) * pixel

    # OVERLAYS
    # The solver gives a macro one node a supply pin, so each macro is filled with its worst pin.
    names = numpy.array([row["Instance"].replace("\\", "") for row in rows])
    for name, box in macros:
        left, upper = place(box[0], box[3])
        right, lower = place(box[2], box[1])
        own = drop[names == name]
        if own.size:
            field[int(upper):int(lower), int(left):int(right)] = colours(numpy.array(own.max() / top))
        draw_box(field, (left, upper, right, lower), OUTLINE)
    left, upper = place(keepout[0], keepout[3])
    right, lower = place(keepout[2], keepout[1])
    region = field[int(upper):int(lower), int(left):int(right)]
    stripes = (numpy.add.outer(numpy.arange(region.shape[0]), numpy.arange(region.shape[1])) % 12) < 2
    region[stripes] = KEEPOUT
    draw_box(field, (left, upper, right, lower), KEEPOUT, 2)
    draw_text(field, int(left) + 8, int(upper) + 8, "KEEP-OUT", WHITE)
    for tap_x, tap_y in taps:
        centre_x, centre_y = (int(value) for value in place(tap_x, tap_y))
        field[max(centre_y - 6, 0):centre_y + 6, max(centre_x - 6, 0):centre_x + 6] = WHITE
        field[max(centre_y - 4, 0):centre_y + 4, max(centre_x - 4, 0):centre_x + 4] = BLACK

    # PAGE
    height, width = field.shape[:2]
    margin = 16
    header = 60
    bar_width = 24
    legend = 200
    page = numpy.full((header + height + 2 * margin + 40, margin + width + margin + bar_width + legend, 3), 255,
                      numpy.uint8)
    page[header:header + height, margin:margin + width] = field
    at = int(drop.argmax())
    draw_text(page, margin, 10, args.title)
    draw_text(page, margin, 34, f"WORST {drop.max():.2f} mV ({100 * drop.max() / supply_mv:.3f} %) AT "
                                f"({x[at]:.0f}, {y[at]:.0f}) UM")
    bar_left = margin + width + margin
    page[header:header + height, bar_left:bar_left + bar_width] = colours(numpy.linspace(1, 0, height))[:, None, :]
    for step in range(5):
        share = step / 4
        row = header + int(round((1 - share) * (height - 1)))
        page[row, bar_left + bar_width:bar_left + bar_width + 6] = BLACK
        value = share * drop.max()
        draw_text(page, bar_left + bar_width + 10, max(row - 7, header - 7),
                  f"{value:.2f} mV {100 * value / supply_mv:.3f} %")
    legend_y = header + height + margin
    page[legend_y:legend_y + 12, margin:margin + 12] = WHITE
    page[legend_y + 2:legend_y + 10, margin + 2:margin + 10] = BLACK
    after = draw_text(page, margin + 18, legend_y, f"{args.net} TAP (SOURCE)")
    draw_box(page, (after + 20, legend_y, after + 44, legend_y + 12), (90, 90, 90))
    after = draw_text(page, after + 50, legend_y, "MACRO, AT ITS WORST PIN")
    page[legend_y:legend_y + 12, after + 20:after + 44] = KEEPOUT
    draw_text(page, after + 50, legend_y, "KEEP-OUT")
    draw_text(page, margin, legend_y + 20, f"WORST DROP IN EACH {args.bin:g} UM BIN, GRAY WHERE NO {args.net} NODE")
    write_png(args.png, page)
    print(f"bist_ir_map: {args.net} drop {drop.min():.2f} to {drop.max():.2f} mV "
          f"({100 * drop.max() / supply_mv:.3f}%) over {len(drop)} nodes, written to {args.png}")


if __name__ == "__main__":
    main()
