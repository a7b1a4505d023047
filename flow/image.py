import os
import struct
import zlib

import numpy
import odb

SCALE = 6  # pixels per micron

COLORS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "band": (200, 235, 200),
    "cell": (90, 120, 200),
    "tap": (170, 170, 170),
    "buffer": (240, 150, 40),
    "macro": (110, 110, 110),
    "pin": (220, 0, 0),
}
CHAIN_COLORS = [(200, 40, 40), (40, 150, 40), (40, 80, 200), (180, 120, 0),
                (150, 40, 170), (0, 150, 160), (120, 80, 40), (230, 80, 160)]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def fill(image, box, color, dbu, frame=False):
    height = image.shape[0]
    x0, x1 = int(box.xMin() * SCALE / dbu), max(int(box.xMax() * SCALE / dbu), int(box.xMin() * SCALE / dbu) + 1)
    y0, y1 = int(box.yMin() * SCALE / dbu), max(int(box.yMax() * SCALE / dbu), int(box.yMin() * SCALE / dbu) + 1)
    rows = slice(height - y1, height - y0)
    if frame:
        image[rows, x0:x0 + 2] = color
        image[rows, x1 - 2:x1] = color
        image[height - y1:height - y1 + 2, x0:x1] = color
        image[height - y0 - 2:height - y0, x0:x1] = color
    else:
        image[rows, x0:x1] = color


# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
image = numpy.zeros((int(die.yMax() * SCALE / dbu) + 1, int(die.xMax() * SCALE / dbu) + 1, 3), numpy.uint8)
image[:, :] = COLORS["background"]
fill(image, block.getCoreArea(), COLORS["core"], dbu)

# RESERVED BANDS
for obstruction in block.getObstructions():
    fill(image, obstruction.getBBox(), COLORS["band"], dbu)

# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or not inst.isPlaced():
        continue
    color = COLORS["cell"]
    if name.startswith("TAPCELL"):
        color = COLORS["tap"]
    elif name.startswith(("BUF", "HB")):
        color = COLORS["buffer"]
    fill(image, inst.getBBox(), color, dbu)

# SCAN CHAINS
# Each chain is traced from its scan_in buffer along SI, through any hold buffers.
for net in block.getNets():
    name = net.getName()
    if not name.startswith("scan_in_buffered_"):
        continue
    color = CHAIN_COLORS[int(name.rsplit("_", 1)[1]) % len(CHAIN_COLORS)]
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and inst.getName() not in seen:
                seen.add(inst.getName())
                fill(image, inst.getBBox(), color, dbu)
                pending.append(inst.findITerm("QN").getNet())
            elif pin == "A" and inst.getMaster().getName().startswith(("BUF", "HB")):
                pending.append(inst.findITerm("Y").getNet())

# MACROS AND PINS
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(image, inst.getBBox(), COLORS["macro"], dbu)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        grown = odb.Rect(box.xMin() - dbu // 2, box.yMin() - dbu // 2, box.xMax() + dbu // 2, box.yMax() + dbu // 2)
        fill(image, grown, COLORS["pin"], dbu)

write_png(os.environ["IMAGE"], image)
