#!/usr/bin/env python3
"""Pictures of the block for the run records.

    scripts/images.py layout GDS PNG [WIDTH]        every layer of the streamed layout (KLayout)
    scripts/images.py congestion CSV PNG [WIDTH]    the global router's congestion heat map

The layout picture needs the klayout Python module ($PYTHON_EXE on this machine). The congestion
map is read from the CSV that flow/scripts/congestion.tcl writes (one row per grid cell: x0, y0,
x1, y1 in um and the worst usage of a routing layer's capacity in percent) and is drawn with a
colour scale from blue (empty) through green and yellow to red (100% and above). PNG files are
written with zlib alone.
"""

import csv
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    """Write rows of (r, g, b) tuples as an 8-bit RGB PNG."""
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for r, g, b in row:
            raw += bytes((r, g, b))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


def colour(percent):
    """Blue at 0%, green at 50%, yellow at 80%, red at 100% and above."""
    stops = [(0.0, (30, 40, 120)), (50.0, (40, 170, 60)), (80.0, (230, 220, 40)), (100.0, (220, 30, 30))]
    if percent >= stops[-1][0]:
        return stops[-1][1]
    for (p0, c0), (p1, c1) in zip(stops, stops[1:]):
        if percent <= p1:
            t = max(0.0, (percent - p0) / (p1 - p0))
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def congestion(csv_path, png_path, width):
    cells = []
    with open(csv_path) as handle:
        for row in csv.reader(handle):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                continue  # the header
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"images: no grid cells in {csv_path}")
    xmax = max(cell[2] for cell in cells)
    ymax = max(cell[3] for cell in cells)
    scale = width / xmax
    height = max(1, int(round(ymax * scale)))
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        c = colour(value)
        for py in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
            row = pixels[height - 1 - py]
            for px in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                row[px] = c
    write_png(png_path, pixels, width, height)
    worst = max(cell[4] for cell in cells)
    over = sum(1 for cell in cells if cell[4] > 100.0)
    print(f"images: {len(cells)} grid cells, worst {worst:.1f}%, {over} above 100%, {png_path}")


def layout(gds_path, png_path, width):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(gds_path, 0)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, int(round(width * box.height() / box.width())))
    view.save_image(png_path, width, height)
    print(f"images: {gds_path} drawn at {width} x {height}, {png_path}")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("layout", "congestion"):
        sys.exit(__doc__)
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
    if sys.argv[1] == "layout":
        layout(sys.argv[2], sys.argv[3], width)
    else:
        congestion(sys.argv[2], sys.argv[3], width)


if __name__ == "__main__":
    main()
