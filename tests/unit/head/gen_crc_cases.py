#!/usr/bin/env python3
"""Write the zlib.crc32 values of the first scan of the head bench as an SV include."""
import sys
import zlib

MASK = 0xFFFFFFFF


def hash32(value):
    x = value & MASK
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK
    x ^= x >> 16
    return x


def tile_bytes(seed):
    data = bytearray()
    for beat in range(128):
        for lane in range(8):
            data += hash32(seed ^ ((beat << 3) | lane)).to_bytes(4, "little")
    return bytes(data)


def main():
    background = int(sys.argv[1], 0)
    tiles_x = int(sys.argv[2])
    tiles_y = int(sys.argv[3])
    values = []
    for y in range(tiles_y):
        for x in range(tiles_x):
            seed = hash32(background ^ ((y << 7) | x))
            values.append(zlib.crc32(tile_bytes(seed)))
    print(f"localparam int unsigned ZLIB_BACKGROUND = 32'h{background:08x};")
    print(f"localparam int unsigned ZLIB_TILES_X = {tiles_x};")
    print(f"localparam int unsigned ZLIB_TILES_Y = {tiles_y};")
    body = ", ".join(f"32'h{v:08x}" for v in values)
    print(f"localparam int unsigned ZLIB_CRC [{len(values)}] = '{{{body}}};")


if __name__ == "__main__":
    main()
