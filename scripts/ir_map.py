"""Drop map of one supply net from the voltage file of a sign-off IR run, as a PNG."""
import argparse
import csv
import json
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("png")
parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--sources", help="configuration whose power.sources are marked")
parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
parser.add_argument("--full", type=float, default=2.0, help="drop in percent at the top of the colour ramp")
args = parser.parse_args()

points = []
with open(args.voltages) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop = args.supply - volts if args.net == "VDD" else volts
        points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / args.supply))
if not points:
    raise SystemExit(f"{args.voltages}: no voltages")

width = int(max(x for x, _, _ in points) * args.scale) + 2
height = int(max(y for _, y, _ in points) * args.scale) + 2
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, row = int(x * args.scale), height - 1 - int(y * args.scale)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop


def colour(drop):
    # blue through green and yellow to red
    level = max(0.0, min(1.0, drop / args.full))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


pixels = [[colour(value) if value is not None else (0, 0, 0) for value in row] for row in grid]

if args.sources:
    text = open(args.sources).read()
    line = next(item for item in text.splitlines() if item.startswith(f"sources.{args.net}"))
    for _, x, y in json.loads(line.split("=", 1)[1]):
        column, row = int(x * args.scale), height - 1 - int(y * args.scale)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
worst = max(points, key=lambda point: point[2])
print(f"{args.net}: worst {worst[2]:.3f}% at ({worst[0]:.1f}, {worst[1]:.1f}) um, {len(points)} points, {width}x{height} px")
