# Layout picture of a placed or routed database, cells coloured by unit
# openroad -python -exit scripts/layout_picture.py DATABASE PNG [WIDTH] [CONGESTION_REPORT]

import re
import struct
import sys
import zlib

import odb

UNIT_COLORS = [
    ("u_color", (214, 96, 77)),
    ("u_loop", (244, 165, 130)),
    ("u_depth", (67, 147, 195)),
    ("u_input", (146, 197, 222)),
    ("u_hazard", (120, 198, 121)),
    ("u_tags", (153, 112, 171)),
    ("u_pointers", (194, 165, 207)),
    ("u_dispatch", (253, 219, 120)),
    ("u_queue", (253, 219, 120)),
    ("u_issue", (255, 237, 160)),
    ("u_quad_dist", (67, 147, 195)),
    ("u_l2_arb", (214, 96, 77)),
    ("u_tile_status", (153, 112, 171)),
    ("u_regs", (120, 198, 121)),
]
OTHER = (190, 190, 190)
MACRO = (60, 60, 60)
PIN = (200, 0, 0)
BACKGROUND = (255, 255, 255)
OVERFLOW_LOW = (255, 200, 0)
OVERFLOW_HIGH = (160, 0, 0)


def color_of(name):
    for prefix, color in UNIT_COLORS:
        if name.startswith(prefix) or ("." + prefix) in name or ("/" + prefix) in name:
            return color
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_overflow(path, units):
    pattern = re.compile(r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as stream:
        text = stream.read()
    return [(int(overflow), odb.Rect(*(round(float(value) * units) for value in corners)))
            for overflow, *corners in pattern.findall(text)]


def main():
    database_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    congestion_path = sys.argv[4] if len(sys.argv) > 4 else None
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    # Paint one box in picture coordinates
    def paint(box, color, frame=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                if frame and y0 < y < y1 - 1 and x0 < x < x1 - 1:
                    continue
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(color)

    # Paint cells by unit, then macros and blocks, then pins
    macros = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            macros.append(instance)
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        paint(instance.getBBox(), color_of(instance.getName()))
    for instance in macros:
        paint(instance.getBBox(), MACRO)
        paint(instance.getBBox(), (0, 0, 0), frame=True)
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                paint(box, PIN)

    # Shade each overflowing global routing cell, darker with more overflow
    if congestion_path:
        cells = read_overflow(congestion_path, block.getDbUnitsPerMicron())
        for overflow, box in sorted(cells, key=lambda cell: cell[0]):
            share = min(1.0, (overflow - 1) / 7.0)
            paint(box, tuple(round(low + share * (high - low)) for low, high in zip(OVERFLOW_LOW, OVERFLOW_HIGH)))
        print(f"layout_picture: {len(cells)} overflowing cells from {congestion_path}, {sum(cell[0] for cell in cells)} overflow")
    write_png(png_path, width, height, pixels)
    print(f"layout_picture: wrote {png_path} ({width} x {height}) from {database_path}")


main()
