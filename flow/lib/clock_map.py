"""Clock map of a run record: the clock sinks of one or more stages, side by
side, each a dot at its place coloured by its clock arrival, from blue (the
low end of the scale) through green to red (the high end). Heads are drawn as
larger squares.

usage: python3 clock_map.py out.png low_ps high_ps width_um height_um map.txt [map.txt ...]
Each map file is written by flow/cde_top/clock_map.tcl. Only the standard
library is used.
"""
import struct
import sys
import zlib

SCALE = 0.7  # pixels per um
GAP = 10


def colour(value, low, high):
    t = min(1.0, max(0.0, (value - low) / (high - low)))
    if t < 0.5:
        u = t / 0.5
        return (0, int(255 * u), int(255 * (1 - u)))
    u = (t - 0.5) / 0.5
    return (int(255 * u), int(255 * (1 - u)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    out, low, high, die_w, die_h = sys.argv[1], *map(float, sys.argv[2:6])
    maps = sys.argv[6:]
    if not maps:
        sys.exit("no map file")
    panel_w, panel_h = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    width = len(maps) * panel_w + (len(maps) - 1) * GAP
    height = panel_h
    pixels = bytearray([255] * (width * height * 3))

    def dot(px, py, rgb, size):
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                x, y = px + dx, py + dy
                if 0 <= x < width and 0 <= y < height:
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    for index, path in enumerate(maps):
        left = index * (panel_w + GAP)
        for x in range(panel_w):
            dot(left + x, 0, (0, 0, 0), 0)
            dot(left + x, panel_h - 1, (0, 0, 0), 0)
        for y in range(panel_h):
            dot(left, y, (0, 0, 0), 0)
            dot(left + panel_w - 1, y, (0, 0, 0), 0)
        count = 0
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                kind, x, y, arrival = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
                px = left + int(x * SCALE)
                py = panel_h - 1 - int(y * SCALE)
                dot(px, py, colour(arrival, low, high), 6 if kind == "head" else 1)
                count += 1
        if not count:
            sys.exit(f"{path}: no sinks")
    write_png(out, width, height, pixels)


if __name__ == "__main__":
    main()
