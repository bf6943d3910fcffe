# Picture of a level's spare map

import argparse
import struct
import sys
import zlib

import kit
from spares import read_def, read_lef_cells

BACKGROUND = (0, 0, 0)
MACRO = (70, 70, 90)
CELLS = (40, 90, 40)
POOL = (255, 80, 60)
GRID = (255, 220, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the released cells, macros and spares of a level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the spare map the spare stage wrote")
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=640, help="pixels along the longer side")
    args = parser.parse_args()
    cells = read_lef_cells(args.lef)
    rows, blockages, components = read_def(args.def_file)
    spares = {}
    for line in open(args.map).read().splitlines()[1:]:
        name, master, pool, x, y = line.split("\t")[:5]
        spares[name] = (pool, float(x), float(y))
    if not spares:
        raise RuntimeError("%s lists no spare" % args.map)

    # Scale the die to the picture
    right = max(x + cells.get(master, {"size": (0, 0)})["size"][0] for _, master, x, _, _ in components)
    top = max(y + cells.get(master, {"size": (0, 0)})["size"][1] for _, master, _, y, _ in components)
    scale = args.size / max(right, top)
    width, height = int(right * scale) + 1, int(top * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = (height - 1 - row) * width
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[3 * (line + column):3 * (line + column) + 3] = bytes(colour)

    # Macros, released cells, then the spares on top
    for name, master, x, y, orient in components:
        view = cells.get(master)
        if view and view["class"] == "BLOCK":
            paint(x, y, x + view["size"][0], y + view["size"][1], MACRO)
    for name, master, x, y, orient in components:
        view = cells.get(master)
        if view and view["class"] == "CORE" and not master.startswith("sg13g2_fill") and name not in spares:
            paint(x, y, x, y, CELLS)
    for pool, x, y in spares.values():
        colour = GRID if pool.startswith("g") and pool[1:].isdigit() else POOL
        paint(x - 4, y - 4, x + 4, y + 4, colour)
    write_png(args.png, width, height, pixels)
    print("saved %s, %d spares drawn" % (args.png, len(spares)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
