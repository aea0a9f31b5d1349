"""Render the placement dump of layout_picture.tcl as a PNG, with the unit colours listed beside it."""
import struct
import sys
import zlib

import numpy

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
           (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0), (0, 0, 128), (255, 215, 180)]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main(dump, picture):
    with open(dump) as lines:
        records = [line.split() for line in lines]
    width, height = float(records[0][1]), float(records[0][2])
    scale = 1400.0 / max(width, height)
    image = numpy.full((int(height * scale) + 1, int(width * scale) + 1, 3), 255, dtype=numpy.uint8)

    def pixels(x0, y0, x1, y1):
        columns = slice(int(float(x0) * scale), max(int(float(x1) * scale), int(float(x0) * scale) + 1))
        rows = slice(image.shape[0] - max(int(float(y1) * scale), int(float(y0) * scale) + 1), image.shape[0] - int(float(y0) * scale))
        return rows, columns

    units = sorted({unit for kind, unit, *_ in records[1:] if kind == "cell" and unit != "-"})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    for kind, unit, *box in records[1:]:
        rows, columns = pixels(*box)
        if kind == "cell":
            image[rows, columns] = colours.get(unit, (190, 190, 190))
        elif kind == "macro":
            image[rows, columns] = (235, 235, 235)
            image[rows.start, columns] = image[rows.stop - 1, columns] = (0, 0, 0)
            image[rows, columns.start] = image[rows, columns.stop - 1] = (0, 0, 0)
    for kind, unit, *box in records[1:]:
        if kind == "pin":
            rows, columns = pixels(*box)
            image[max(rows.start - 1, 0):rows.stop + 1, max(columns.start - 1, 0):columns.stop + 1] = (0, 0, 0)

    write_png(picture, image)
    with open(picture + ".legend", "w") as legend:
        for unit in units:
            legend.write("%s rgb%s\n" % (unit, colours[unit]))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
