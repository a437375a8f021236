import argparse
import csv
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


def main():
    parser = argparse.ArgumentParser(description="Heat map of the static drop from a sign-off voltage CSV")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage at the sources, V")
    parser.add_argument("--bin", type=float, default=10.0, help="side of a map cell, um")
    parser.add_argument("--scale", type=int, default=4, help="pixels per map cell")
    args = parser.parse_args()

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
    drop = (args.supply - volts) * 1e3

    # Worst drop in each map cell, north up
    columns_count = int(numpy.ceil((x.max() + 1e-6) / args.bin))
    rows_count = int(numpy.ceil((y.max() + 1e-6) / args.bin))
    worst = numpy.full((rows_count, columns_count), numpy.nan)
    cells = (rows_count - 1 - (y // args.bin).astype(int), (x // args.bin).astype(int))
    numpy.fmax.at(worst, cells, drop)
    top = max(drop.max(), 1e-9)

    image = numpy.empty((rows_count, columns_count, 3), numpy.uint8)
    image[:] = EMPTY
    filled = ~numpy.isnan(worst)
    image[filled] = colours(worst[filled] / top)
    image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)

    # Colour bar on the east side, zero at the bottom and the worst drop at the top
    height = image.shape[0]
    bar = colours(numpy.linspace(1, 0, height))[:, None, :].repeat(24, axis=1)
    gap = numpy.full((height, 12, 3), 255, numpy.uint8)
    write_png(args.png, numpy.concatenate([image, gap, bar], axis=1))

    at = int(drop.argmax())
    print(f"ir_map: {len(drop)} points, drop {drop.min():.2f} to {drop.max():.2f} mV below {args.supply} V, "
          f"worst at ({x[at]:g}, {y[at]:g}), colour bar 0 mV at the bottom to {drop.max():.2f} mV at the top, "
          f"written to {args.png}")


if __name__ == "__main__":
    main()
