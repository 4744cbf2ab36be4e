import re
import struct
import sys
import zlib

# Colours by instance name: tiles and SRAMs at the top, units inside the tile
RULES = [
    (r"^u_tile_", (200, 200, 200)),
    (r"/u_ram/u_ram", (60, 60, 60)),
    (r"^u_pe0/u_execute", (230, 120, 40)),
    (r"^u_pe0/u_match", (200, 30, 30)),
    (r"^u_pe0/", (250, 170, 170)),
    (r"^u_pe1/u_execute", (40, 120, 230)),
    (r"^u_pe1/u_match", (30, 30, 200)),
    (r"^u_pe1/", (170, 170, 250)),
    (r"^u_switch/", (30, 160, 30)),
    (r"^u_control/", (160, 30, 160)),
]
SIZE = 900


def colour(name, master):
    for pattern, rgb in RULES:
        if re.search(pattern, name):
            break
    else:
        rgb = (150, 150, 150)
    if master.startswith(("SDF", "DFF")):
        rgb = tuple(max(0, value - 60) for value in rgb)
    return rgb


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


dump_path, png_path = sys.argv[1], sys.argv[2]
image = None
for line in open(dump_path):
    fields = line.split()
    if fields[0] == "die":
        scale = SIZE / max(int(fields[1]), int(fields[2]))
        width, height = int(int(fields[1]) * scale) + 1, int(int(fields[2]) * scale) + 1
        image = [[(255, 255, 255)] * width for _ in range(height)]
        continue
    if fields[0] == "PIN":
        if fields[1] in ("VDD", "VSS"):
            continue
        rgb, pad = (0, 0, 0), 2
    else:
        if fields[1].startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        rgb, pad = colour(fields[0], fields[1]), 0
    x0, y0, x1, y1 = (int(value) for value in fields[2:6])
    for y in range(max(0, int(y0 * scale) - pad), min(height - 1, int(y1 * scale) + pad) + 1):
        row = image[height - 1 - y]
        for x in range(max(0, int(x0 * scale) - pad), min(width - 1, int(x1 * scale) + pad) + 1):
            row[x] = rgb

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
