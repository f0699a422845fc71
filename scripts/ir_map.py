#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py : static drop map of one supply net as a PNG
# ----------------------------------------------------------------------------

import argparse
import os
import re
import struct
import zlib

import numpy as np
import pandas as pd

# ============================================================== arguments
parser = argparse.ArgumentParser()
parser.add_argument("voltage_csv")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--net", default="VDD")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale-pct", type=float, default=3.0)
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef"))
parser.add_argument("--zoom", type=int, default=2)
args = parser.parse_args()

# ============================================================== die and macros
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

sizes = {}
macros = []
for name, master, x, y in re.findall(r"- (\S+) (fakeram\S*) \+ \w+ \( (\d+) (\d+) \)", text):
    if master not in sizes:
        lef = open(os.path.join(args.lef_dir, master + ".lef")).read()
        sizes[master] = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()]
    width, height = sizes[master]
    macros.append((name, int(x) / units, int(y) / units, width, height))

# ============================================================== drop per pixel
pins = pd.read_csv(args.voltage_csv)
drop = (args.supply - pins["Voltage"]) if args.net != "VSS" else pins["Voltage"]
pct = 100.0 * drop / args.supply

# Pins are binned per square micron, since the rails lie 0.54 um apart.
scale = 1.0
columns = int(np.ceil((die[2] - die[0]) * scale))
rows = int(np.ceil((die[3] - die[1]) * scale))
worst = np.full((rows, columns), np.nan)

is_macro = pins["Instance"].isin([m[0] for m in macros])
col = np.clip(((pins["X location"] - die[0]) * scale).astype(int), 0, columns - 1)
row = np.clip(((die[3] - pins["Y location"]) * scale).astype(int), 0, rows - 1)
cells = ~is_macro
np.fmax.at(worst, (row[cells].to_numpy(), col[cells].to_numpy()), pct[cells].to_numpy())

# Each SRAM is one node in the solver, so its whole outline takes that node's drop.
macro_drop = dict(zip(pins["Instance"][is_macro], pct[is_macro]))
for name, x, y, width, height in macros:
    top = int((die[3] - y - height) * scale)
    left = int((x - die[0]) * scale)
    worst[top:top + int(height * scale), left:left + int(width * scale)] = macro_drop.get(name, np.nan)

# ============================================================== colours
anchors = np.array([[48, 18, 59], [40, 110, 220], [30, 200, 160], [160, 230, 60],
                    [250, 190, 40], [220, 60, 20], [120, 10, 10]], dtype=float)


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0) * (len(anchors) - 1)
    low = np.floor(fraction).astype(int).clip(0, len(anchors) - 2)
    part = (fraction - low)[..., None]
    return anchors[low] * (1 - part) + anchors[low + 1] * part


image = np.full((rows, columns, 3), 255.0)
known = ~np.isnan(worst)
image[known] = colour(worst[known] / args.scale_pct)
image = image.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
scale = float(args.zoom)
rows, columns = rows * args.zoom, columns * args.zoom

for name, x, y, width, height in macros:
    top = int((die[3] - y - height) * scale)
    left = int((x - die[0]) * scale)
    bottom = top + int(height * scale) - 1
    right = left + int(width * scale) - 1
    image[top:bottom + 1, [left, right]] = 0
    image[[top, bottom], left:right + 1] = 0

# ============================================================== colour bar
# Bar below the die from 0 to the scale, ticks at every 0.5 %.
bar_height = 14
margin = 6
bar = np.full((bar_height + 2 * margin, columns, 3), 255.0)
span = np.linspace(0.0, 1.0, columns)
bar[margin:margin + bar_height] = colour(span)[None, :, :]
for tick in np.arange(0.0, args.scale_pct + 1e-9, 0.5):
    position = min(int(tick / args.scale_pct * (columns - 1)), columns - 1)
    bar[margin + bar_height:, position] = 0
image = np.vstack([image, bar]).astype(np.uint8)

# ============================================================== PNG
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

print(f"{args.net}: worst {pct.max():.2f} % at {pins['Instance'][pct.idxmax()]}, map {width} x {height} px")
