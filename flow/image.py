# Picture of a placed or routed srp database: macros, and standard cells coloured by unit
# usage: openroad -python flow/image.py DATABASE PNG [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

database_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1

# unit colours, first match wins
colours = [
    ("u_correlator/gen_lane[0]", (214, 39, 40)),
    ("u_correlator/gen_lane[1]", (255, 127, 14)),
    ("u_correlator/gen_lane[2]", (188, 189, 34)),
    ("u_correlator/gen_lane[3]", (140, 86, 75)),
    ("u_correlator/gen_lane[4]", (227, 119, 194)),
    ("u_correlator/gen_lane[5]", (127, 127, 127)),
    ("u_correlator", (148, 103, 189)),
    ("u_delay", (44, 160, 44)),
    ("u_intake", (31, 119, 180)),
    ("u_pair_builder", (23, 190, 207)),
    ("u_peak", (152, 223, 138)),
    ("u_talker", (255, 152, 150)),
    ("u_report", (255, 152, 150)),
    ("u_regs", (174, 199, 232)),
    ("u_reg_port", (174, 199, 232)),
]
other = (200, 200, 200)
macro_colour = (90, 90, 90)

image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    image[y0:y1, x0:x1] = colour


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName().startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
        continue
    name = inst.getName().replace("\\", "")
    colour = next((value for prefix, value in colours if name.startswith(prefix)), other)
    paint(inst.getBBox(), colour)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), macro_colour)

# core outline
core = block.getCoreArea()
left = int((core.xMin() - die.xMin()) * scale)
right = int((core.xMax() - die.xMin()) * scale) - 1
top = int((die.yMax() - core.yMax()) * scale)
bottom = int((die.yMax() - core.yMin()) * scale) - 1
image[top, left:right + 1] = 0
image[bottom, left:right + 1] = 0
image[top:bottom + 1, left] = 0
image[top:bottom + 1, right] = 0


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"image: {png_file} {width} x {height}, {die.xMax() / units:.1f} x {die.yMax() / units:.1f} um")
