#!/usr/bin/env python3
"""Draws the east-west runs of a global route's guides over each gcell as a PNG heat map."""
import argparse
import re
import struct
import sys
import zlib

import numpy

# tracks a micron of the horizontal layers that carry the buses; M4 lies under the macros
TRACKS_PER_UM = {"M4": 1 / 0.048, "M6": 1 / 0.064}
MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}


def read_layout(path):
    units = die = None
    macros = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            else:
                match = re.match(r"^\s*-\s+\S+\s+(fakeram\S+)\s+\+\s+(?:FIRM|PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
                if match:
                    width, height = MACRO_SIZES[match.group(1)]
                    x, y = int(match.group(2)), int(match.group(3))
                    macros.append((x, y, x + round(width * units), y + round(height * units)))
    if units is None or die is None or len(macros) != 22:
        sys.exit(f"congestion_picture: {path} gives units {units}, die {die} and {len(macros)} macros, not 22")
    return units, die, macros


def read_guides(path, layers):
    boxes = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5 and fields[4] in layers:
                boxes.append(tuple(int(v) for v in fields[:4]) + (fields[4],))
            elif len(fields) not in (1, 5):
                sys.exit(f"congestion_picture: cannot read guide line: {line.rstrip()}")
    if not boxes:
        sys.exit(f"congestion_picture: no guides on {' '.join(layers)} in {path}")
    return boxes


def colour(ratio):
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 80)), (0.8, (240, 220, 40)), (1.0, (230, 40, 30))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("layout", help="the placed DEF that was routed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--adjustment", type=float, default=0.25)
    args = parser.parse_args()

    units, die, macros = read_layout(args.layout)
    boxes = read_guides(args.guides, set(TRACKS_PER_UM))
    gcell = min(x2 - x1 for x1, y1, x2, y2, layer in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # a box of one gcell is a pin access or a via stack, so runs alone count as east-west use
    use = numpy.zeros((rows, columns))
    for x1, y1, x2, y2, layer in boxes:
        if x2 - x1 <= gcell:
            continue
        use[(y1 - die[1]) // gcell:(y2 - die[1]) // gcell, (x1 - die[0]) // gcell:(x2 - die[0]) // gcell] += 1

    # free tracks a gcell, less the router's adjustment
    per_gcell = {layer: tracks * gcell / units * (1 - args.adjustment) for layer, tracks in TRACKS_PER_UM.items()}
    capacity = numpy.full((rows, columns), sum(per_gcell.values()))
    covered = numpy.zeros((rows, columns), dtype=bool)
    for x1, y1, x2, y2 in macros:
        rows_in = slice((y1 - die[1]) // gcell, (y2 - die[1]) // gcell)
        columns_in = slice((x1 - die[0]) // gcell, (x2 - die[0]) // gcell)
        capacity[rows_in, columns_in] = per_gcell["M6"]
        covered[rows_in, columns_in] = True
    ratio = use / capacity

    pixels = numpy.zeros((rows, columns, 3))
    for row in range(rows):
        for column in range(columns):
            pixels[rows - 1 - row, column] = colour(ratio[row, column])
    edge = covered ^ numpy.roll(covered, 1, axis=0) | covered ^ numpy.roll(covered, 1, axis=1)
    pixels[numpy.flipud(edge)] = (255, 255, 255)
    write_png(args.out, pixels)

    band = ~covered[:, columns // 4:3 * columns // 4].any(axis=1)
    print(f"congestion_picture: {columns} x {rows} gcells of {gcell / units:.2f} um, M4 and M6 use over capacity "
          f"at most {ratio.max():.2f}, {100 * (ratio > 1).mean():.1f}% of gcells above 1, "
          f"{100 * (ratio[covered] > 1).mean():.1f}% over the macros, band rows {int(band.sum())}")


if __name__ == "__main__":
    main()
