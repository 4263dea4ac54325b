#!/usr/bin/env python3
"""Congestion map picture"""

import argparse
import struct
import sys
import zlib


def colour(load):
    # Blue below half, through green and yellow, to red at full and white above
    if load > 1.0:
        return (255, 255, 255)
    if load < 0.5:
        return (0, 0, int(80 + 175 * load / 0.5))
    step = (load - 0.5) / 0.5
    return (int(255 * min(1.0, 2 * step)), int(255 * min(1.0, 2 * (1 - step))), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of flow/congestion_map.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels a tile side")
    args = parser.parse_args()

    # Read the tiles
    tiles = {}
    with open(args.report) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "tile":
                if len(fields) != 9:
                    sys.exit(f"congestion_picture: FAIL: cannot read {line.strip()!r}")
                tiles[(float(fields[1]), float(fields[2]))] = float(fields[3])
    if not tiles:
        sys.exit(f"congestion_picture: FAIL: no tiles in {args.report}")

    # Lay the tiles out, north up
    xs = sorted({x for x, _ in tiles})
    ys = sorted({y for _, y in tiles}, reverse=True)
    pixels = []
    for y in ys:
        row = [colour(tiles.get((x, y), 0.0)) for x in xs for _ in range(args.scale)]
        pixels.extend([row] * args.scale)
    write_png(args.picture, len(xs) * args.scale, len(ys) * args.scale, pixels)
    print(f"congestion_picture: {len(xs)} x {len(ys)} tiles into {args.picture}")


if __name__ == "__main__":
    main()
