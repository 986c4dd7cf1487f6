#!/usr/bin/env python3
"""Draw the global router's overflow over the die, the macros and the pins of a DEF."""
import argparse
import re
import subprocess
import sys
import tempfile

import numpy as np


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    area = re.search(r'DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);', text)
    if not area:
        sys.exit(f'FAIL  no DIEAREA in {path}')
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r'\( (-?\d+) (-?\d+) \)', area.group(1))]
    macros = []
    for name, x, y, orient in re.findall(r'- (\S+) fakeram_256x128 \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)', text):
        macros.append((int(x) / units, int(y) / units, orient))
    if not macros:
        sys.exit(f'FAIL  no macro placed in {path}')
    return points, macros


def read_overflow(path):
    text = open(path).read()
    boxes = []
    for block in text.split('violation type:')[1:]:
        box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', block)
        load = re.search(r'capacity:(\d+) usage:(\d+)', block)
        if not box or not load:
            sys.exit(f'FAIL  unparsed entry in {path}: {block[:80]!r}')
        boxes.append(tuple(float(v) for v in box.groups()) + (int(load.group(2)) - int(load.group(1)),))
    return boxes


# DRAWING
parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('congestion_report')
parser.add_argument('png')
parser.add_argument('--macro-size', nargs=2, type=float, default=[16.72, 84.0])
parser.add_argument('--scale', type=float, default=3.0, help='pixels per um')
args = parser.parse_args()

outline, macros = read_def(args.def_file)
overflow = read_overflow(args.congestion_report)
width = max(x for x, _ in outline)
height = max(y for _, y in outline)
scale = args.scale
image = np.zeros((int(height * scale) + 1, int(width * scale) + 1, 3), dtype=np.uint8)


def fill(x0, y0, x1, y1, colour):
    rows = slice(int((height - y1) * scale), int((height - y0) * scale) + 1)
    cols = slice(int(x0 * scale), int(x1 * scale) + 1)
    image[rows, cols] = colour


# The die is drawn as its bounding box less the boxes that its polygon leaves out.
fill(0, 0, width, height, (40, 40, 40))
xs = sorted({x for x, _ in outline})
ys = sorted({y for _, y in outline})
for x0, x1 in zip(xs, xs[1:]):
    for y0, y1 in zip(ys, ys[1:]):
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        inside = False
        for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
            if (ay > cy) != (by > cy) and cx < ax + (cy - ay) * (bx - ax) / (by - ay):
                inside = not inside
        if not inside:
            fill(x0, y0, x1, y1, (0, 0, 0))
macro_w, macro_h = args.macro_size
for x, y, orient in macros:
    fill(x, y, x + macro_w, y + macro_h, (70, 110, 70))
for x0, y0, x1, y1, excess in overflow:
    fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, (255, 60, 60) if excess <= 1 else (255, 255, 0))

with tempfile.NamedTemporaryFile(suffix='.ppm') as ppm:
    ppm.write(b'P6 %d %d 255\n' % (image.shape[1], image.shape[0]) + image.tobytes())
    ppm.flush()
    subprocess.run(['convert', ppm.name, args.png], check=True)
print(f'{len(overflow)} overflowing gcell edges drawn into {args.png}')
