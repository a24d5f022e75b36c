"""Draws a placed or routed usrx database as a small PNG.

Run with: openroad -python scripts/layout_picture.py DATABASE.odb OUT.png [WIDTH]
Standard cells are shaded by local density, macros are grey with their pin
edge in red, and block pins are dots on the die edge.
"""
import struct
import sys
import zlib

import odb


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database_path, image_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray([255] * (width * height * 3))

    def to_pixel(x, y):
        column = min(width - 1, max(0, int((x - die.xMin()) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die.yMin()) * scale)))
        return column, row

    def fill(box, colour):
        left, top = to_pixel(box.xMin(), box.yMax())
        right, bottom = to_pixel(box.xMax(), box.yMin())
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    # cell density in bins of a few pixels
    bin_size = 4
    columns = (width + bin_size - 1) // bin_size
    rows = (height + bin_size - 1) // bin_size
    density = [0.0] * (columns * rows)
    bin_area = (bin_size / scale) ** 2
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        if master.getName().startswith("sg13g2_fill"):
            continue
        column, row = to_pixel(*instance.getLocation())
        density[(row // bin_size) * columns + column // bin_size] += master.getWidth() * master.getHeight() / bin_area
    for row in range(height):
        for column in range(width):
            value = density[(row // bin_size) * columns + column // bin_size]
            if value > 0.0:
                shade = int(235 - 200 * min(1.0, value))
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes((shade, shade, 255))

    # macros with their pin edge
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        box = instance.getBBox()
        fill(box, (150, 150, 150))
        orientation = instance.getOrient()
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + int(4 / scale))
        if orientation in ("MX", "R180"):
            edge = odb.Rect(box.xMin(), box.yMax() - int(4 / scale), box.xMax(), box.yMax())
        fill(edge, (200, 40, 40))

    # block pins
    for terminal in block.getBTerms():
        for pin in terminal.getBPins():
            for shape in pin.getBoxes():
                column, row = to_pixel((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                colour = (230, 140, 0) if terminal.getSigType() in ("POWER", "GROUND") else (0, 120, 0)
                for offset_row in (-1, 0, 1):
                    for offset_column in (-1, 0, 1):
                        x = min(width - 1, max(0, column + offset_column))
                        y = min(height - 1, max(0, row + offset_row))
                        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    write_png(image_path, width, height, pixels)
    print(f"wrote {image_path}: {width} x {height} pixels")


main()
