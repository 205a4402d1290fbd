#!/usr/bin/env python3
"""Static IR-drop maps of sign-off runs side by side, as one PNG on a common colour scale."""
import argparse
import csv
import struct
import zlib


def drops(path, nominal, bin_um):
    tiles = {}
    width = height = 0.0
    with open(path) as table:
        for row in csv.DictReader(table):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = nominal - float(row["Voltage"]) if nominal else float(row["Voltage"])
            key = (int(x // bin_um), int(y // bin_um))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            width, height = max(width, x), max(height, y)
    return tiles, int(width // bin_um) + 1, int(height // bin_um) + 1


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                   for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", nargs="+", help="voltage CSV files of the sign-off's ir check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--volts", type=float, default=1.2, help="nominal supply; 0 for a ground net")
    parser.add_argument("--bin", type=float, default=5.0, help="tile size in um")
    parser.add_argument("--scale", type=int, default=1, help="pixels per tile")
    args = parser.parse_args()

    maps = [drops(path, args.volts, args.bin) for path in args.maps]
    worst = max(max(tiles.values()) for tiles, _, _ in maps)
    if worst <= 0:
        raise SystemExit("no drop in the maps")
    gap = 8
    columns = max(w for _, w, _ in maps)
    rows = max(h for _, _, h in maps)
    bar = 12
    width = len(maps) * (columns * args.scale + gap) + gap
    height = rows * args.scale + 2 * gap + bar
    pixels = [(255, 255, 255)] * (width * height)
    for number, (tiles, _, _) in enumerate(maps):
        left = gap + number * (columns * args.scale + gap)
        for (tx, ty), drop in tiles.items():
            shade = colour(drop / worst)
            for dy in range(args.scale):
                for dx in range(args.scale):
                    x = left + tx * args.scale + dx
                    y = gap + (rows - 1 - ty) * args.scale + dy
                    pixels[y * width + x] = shade
    for x in range(gap, width - gap):
        shade = colour((x - gap) / (width - 2 * gap - 1))
        for y in range(height - gap - bar, height - gap):
            pixels[y * width + x] = shade
    write_png(args.out, pixels, width, height)
    print(f"{args.out}: {len(maps)} maps, colour scale 0 to {worst * 1000:.2f} mV")


if __name__ == "__main__":
    main()
