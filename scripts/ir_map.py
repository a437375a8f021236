import argparse
import csv
import json
import re
import struct
import sys
import zlib

import numpy

# Dark blue for no drop through green and yellow to red for the worst
RAMP = numpy.array([[20, 30, 120], [40, 110, 230], [60, 190, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
EMPTY = (70, 70, 70)


def fail(text):
    print(f"FAIL ir_map: {text}")
    sys.exit(1)


def colours(share):
    position = numpy.clip(share, 0, 1) * (len(RAMP) - 1)
    low = numpy.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


# 5 x 7 glyphs for the scale labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


def draw_text(image, text, left, top, size=2, colour=(0, 0, 0)):
    for index, char in enumerate(text):
        glyph = GLYPHS[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    image[y:y + size, x:x + size] = colour


def read_taps(path, net):
    taps = []
    with open(path) as text:
        for line in text:
            if line.startswith(f"sources.{net} ="):
                for x, y in re.findall(r"\[\"\w+\", ([\d.]+), ([\d.]+)\]", line):
                    taps.append((float(x), float(y)))
    if not taps:
        fail(f"{path} holds no sources.{net}")
    return taps


def main():
    parser = argparse.ArgumentParser(description="Heat map of the static drop from a sign-off voltage CSV")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="voltage at the sources, V (0 for ground)")
    parser.add_argument("--nominal", type=float, default=1.2, help="supply that the percentages refer to, V")
    parser.add_argument("--bin", type=float, default=10.0, help="side of a map cell, um")
    parser.add_argument("--scale", type=int, default=4, help="pixels per map cell")
    parser.add_argument("--top-mv", type=float, help="drop at the top of the colour bar, mV (default: the worst)")
    parser.add_argument("--taps", help="sign-off configuration whose sources are marked")
    parser.add_argument("--net", default="VDD", help="net whose sources are marked")
    parser.add_argument("--keepout", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out to outline, um")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size, um")
    parser.add_argument("--plan", help="floorplan summary whose die and keep-out are drawn")
    args = parser.parse_args()
    if args.plan:
        try:
            with open(args.plan) as text:
                plan = json.load(text)
            args.die = plan["die_um"]
            args.keepout = plan["keepout_um"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"cannot read the die and keep-out from {args.plan} ({error})")

    try:
        with open(args.voltages) as text:
            rows = list(csv.DictReader(text))
    except OSError as error:
        fail(f"cannot read {args.voltages} ({error.strerror})")
    columns = ("X location", "Y location", "Voltage")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{args.voltages} has no rows with the columns {', '.join(columns)}")
    try:
        x, y, volts = (numpy.array([float(row[column]) for row in rows]) for column in columns)
    except ValueError as error:
        fail(f"{args.voltages}: {error}")
    drop = numpy.abs(args.supply - volts) * 1e3

    # Worst drop in each map cell, north up
    width = args.die[0] if args.die else x.max() + 1e-6
    height_um = args.die[1] if args.die else y.max() + 1e-6
    columns_count = int(numpy.ceil(width / args.bin))
    rows_count = int(numpy.ceil(height_um / args.bin))
    worst = numpy.full((rows_count, columns_count), numpy.nan)
    cells = (rows_count - 1 - (y // args.bin).astype(int), (x // args.bin).astype(int))
    numpy.fmax.at(worst, cells, drop)
    top = args.top_mv if args.top_mv else max(drop.max(), 1e-9)

    image = numpy.empty((rows_count, columns_count, 3), numpy.uint8)
    image[:] = EMPTY
    filled = ~numpy.isnan(worst)
    image[filled] = colours(worst[filled] / top)
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    pixels = args.scale / args.bin
    height = image.shape[0]

    # Keep-out outline, dashed white
    if args.keepout:
        x0, y0, x1, y1 = (int(round(value * pixels)) for value in args.keepout)
        x1 = min(x1, image.shape[1] - 1)
        top_row, bottom_row = max(height - 1 - int(round(args.keepout[3] * pixels)), 0), height - 1 - y0
        for position in range(x0, x1 + 1):
            if (position // 6) % 2 == 0:
                image[top_row:top_row + 2, position] = 255
                image[bottom_row - 1:bottom_row + 1, position] = 255
        for position in range(top_row, bottom_row + 1):
            if (position // 6) % 2 == 0:
                image[position, x0:x0 + 2] = 255
                image[position, x1 - 1:x1 + 1] = 255

    # Supply taps, white squares with a black edge
    if args.taps:
        for tap_x, tap_y in read_taps(args.taps, args.net):
            column = int(round(tap_x * pixels))
            row = height - 1 - int(round(tap_y * pixels))
            low_row, high_row = max(row - 6, 0), min(row + 7, height)
            low_column, high_column = max(column - 6, 0), min(column + 7, image.shape[1])
            image[low_row:high_row, low_column:high_column] = 0
            image[low_row + 2:high_row - 2, low_column + 2:high_column - 2] = 255

    # Colour bar on the east side, zero at the bottom, labelled in mV and in % of the nominal supply
    bar = colours(numpy.linspace(1, 0, height))[:, None, :].repeat(24, axis=1)
    gap = numpy.full((height, 12, 3), 255, numpy.uint8)
    labels = numpy.full((height, 200, 3), 255, numpy.uint8)
    for share in (1.0, 0.75, 0.5, 0.25, 0.0):
        value = top * share
        row = int(round((1 - share) * (height - 15)))
        draw_text(labels, f"{value:.2f} mV", 4, row)
        draw_text(labels, f"{100 * value / 1e3 / args.nominal:.3f} %", 104, row)
    write_png(args.png, numpy.concatenate([image, gap, bar, labels], axis=1))

    at = int(drop.argmax())
    print(f"ir_map: {len(drop)} points, drop {drop.min():.2f} to {drop.max():.2f} mV from {args.supply} V "
          f"({100 * drop.max() / 1e3 / args.nominal:.3f}% of {args.nominal} V), worst at ({x[at]:g}, {y[at]:g}), "
          f"colour bar 0 to {top:.2f} mV, written to {args.png}")


if __name__ == "__main__":
    main()
