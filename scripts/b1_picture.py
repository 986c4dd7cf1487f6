#!/usr/bin/env python3
"""Picture of a metal-only revision: the nets that it routed and the spares that it used, over the die."""
import argparse
import re
import subprocess
import sys
import tempfile

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", required=True, help="spares used, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    args = parser.parse_args()

    wanted = {line.strip().replace("\\", "") for line in open(args.nets)} - {""}
    # A line is the spare's name, its name after the change where it was renamed, and its master.
    used = {line.split()[-2] for line in open(args.spares) if line.strip()}
    text = open(args.def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]

    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / unit, int(match.group(4)) / unit)
    segments = []
    found = set()
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
            continue
        found.add(words[1].replace("\\", ""))
        for part in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER)\b", statement)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                px = float(x) / unit if x != "*" else points[-1][0]
                py = float(y) / unit if y != "*" else points[-1][1]
                points.append((px, py))
            segments.extend(zip(points, points[1:]))
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit("b1_picture.py: nets not in the DEF: %s" % " ".join(sorted(missing)[:5]))
    spots = [places[name] for name in used if name in places]
    if len(spots) != len(used):
        sys.exit("b1_picture.py: a used spare is not placed in the DEF")

    xs = [p[0] for s in segments for p in s] + [x for x, _ in spots]
    ys = [p[1] for s in segments for p in s] + [y for _, y in spots]
    x0, x1, y0, y1 = min(xs) - 5, max(xs) + 5, min(ys) - 5, max(ys) + 5
    scale = args.scale
    image = np.full((int((y1 - y0) * scale) + 1, int((x1 - x0) * scale) + 1, 3), 40, dtype=np.uint8)
    for name, (x, y) in places.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            image[int((y1 - y) * scale) - 1, int((x - x0) * scale)] = (110, 110, 110)
    for (ax, ay), (bx, by) in segments:
        steps = int(max(abs(bx - ax), abs(by - ay)) * scale) + 1
        for t in np.linspace(0.0, 1.0, steps + 1):
            row = int((y1 - (ay + (by - ay) * t)) * scale)
            column = int((ax + (bx - ax) * t - x0) * scale)
            image[max(0, row - 1):row + 1, max(0, column - 1):column + 1] = (240, 60, 60)
    for x, y in spots:
        row, column = int((y1 - y) * scale), int((x - x0) * scale)
        image[max(0, row - 3):row + 1, max(0, column):column + 6] = (60, 230, 90)
    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]) + image.tobytes())
        ppm.flush()
        subprocess.run(["convert", ppm.name, args.out], check=True)
    print("b1_picture.py: %d nets, %d segments, %d spares, window %.1f..%.1f x %.1f..%.1f um"
          % (len(found), len(segments), len(spots), x0, x1, y0, y1))


if __name__ == "__main__":
    main()
