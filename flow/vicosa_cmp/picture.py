# ============================================================================
# picture.py  Placed top level drawn as a PNG
# ============================================================================

import struct
import sys
import zlib

import odb

WIDTH = 1200

# Cells coloured by unit, first match wins
UNITS = [
    ("u_ingress/", (40, 90, 200)),
    ("u_merge/", (30, 150, 60)),
    ("u_read/u_input/", (230, 140, 20)),
    ("u_read/u_output/", (200, 40, 40)),
    ("u_regs/", (140, 60, 170)),
    ("u_config/", (140, 60, 170)),
    ("u_counters/", (140, 60, 170)),
    ("u_reset/", (140, 60, 170)),
]
OTHER = (120, 120, 120)
BACKGROUND = (255, 255, 255)
STRIP = (236, 236, 236)
PARTITION = (200, 205, 215)
OUTLINE = (40, 40, 40)
PIN = (0, 0, 0)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(BACKGROUND * WIDTH) for _ in range(height)]


def fill(x1, y1, x2, y2, colour):
    left = max(0, int((x1 - die.xMin()) * scale))
    right = min(WIDTH - 1, max(left, int((x2 - die.xMin()) * scale)))
    top = max(0, height - 1 - int((y2 - die.yMin()) * scale))
    bottom = min(height - 1, max(top, height - 1 - int((y1 - die.yMin()) * scale)))
    for row in range(top, bottom + 1):
        pixels[row][3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)


def frame(box, colour):
    edge = 1.0 / scale
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMin() + edge, colour)
    fill(box.xMin(), box.yMax() - edge, box.xMax(), box.yMax(), colour)
    fill(box.xMin(), box.yMin(), box.xMin() + edge, box.yMax(), colour)
    fill(box.xMax() - edge, box.yMin(), box.xMax(), box.yMax(), colour)


# Rows mark the strip
for row in block.getRows():
    box = row.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), STRIP)

# Partitions, then cells by unit
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), PARTITION)
        frame(box, OUTLINE)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.getType() != "CORE":
        continue
    name = inst.getName()
    colour = next((unit_colour for prefix, unit_colour in UNITS if name.startswith(prefix)), OTHER)
    box = inst.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

# Pins as short ticks at the die edge
tick = 2.0 * database.getTech().getDbUnitsPerMicron()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMin() == die.yMin():
                fill(box.xMin(), die.yMin(), box.xMax(), die.yMin() + tick, PIN)
            elif box.xMin() == die.xMin():
                fill(die.xMin(), box.yMin(), die.xMin() + tick, box.yMax(), PIN)

frame(die, OUTLINE)

# PNG, 8-bit RGB, no filtering
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
