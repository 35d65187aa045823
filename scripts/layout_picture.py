#!/usr/bin/env python3
# ============================================================================
# layout_picture.py    Renders a placed or routed level to PNG
# ============================================================================
#
# usage: scripts/layout_picture.py DEF PNG [--lef FILE ...] [--width 800]
#
# Reads the DEF's die and components, and the cell sizes from the kit's
# LEF files (the platform's, the SRAMs') and any --lef given. Each pixel
# of logic is shaded by the share of its area that logic cells cover
# (filler, tap, decap and antenna cells left out), so that the spine's
# logic shows beside the bands and SRAMs. SRAMs are drawn dark blue, a
# hardened block light grey with its outline, the die's outline black.

import argparse
import glob
import os
import re
import struct
import sys
import zlib

SKIPPED = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    parts = []
    with open(path, errors="replace") as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit("layout_picture.py: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            continue
        parts.append((master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)))
    return die, parts


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="render a level's DEF to PNG")
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "*.lef")))
    lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))
    sizes = macro_sizes(lefs + args.lef)
    (x0, y0, x1, y1), parts = read_def(args.def_path)
    width = args.width
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    cover = [0.0] * (width * height)
    boxes = []
    missing = set()
    for master, x, y, orient in parts:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if SKIPPED.match(master):
            continue
        if master.startswith("RM_IHPSG13") or w * h > 10000.0:
            boxes.append((master, x, y, x + w, y + h))
            continue
        # Standard cells are small against a pixel: their area goes to the
        # pixel that holds their centre.
        px = int((x + w / 2 - x0) * scale)
        py = int((y1 - (y + h / 2)) * scale)
        if 0 <= px < width and 0 <= py < height:
            cover[py * width + px] += w * h
    if missing:
        raise SystemExit("layout_picture.py: no LEF size for " + ", ".join(sorted(missing)[:5]))

    pixel_area = (1.0 / scale) ** 2
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(bx0, by0, bx1, by1, colour, outline=None):
        left = max(0, int((bx0 - x0) * scale))
        right = min(width - 1, int((bx1 - x0) * scale))
        top = max(0, int((y1 - by1) * scale))
        bottom = min(height - 1, int((y1 - by0) * scale))
        for py in range(top, bottom + 1):
            for px in range(left, right + 1):
                edge = px in (left, right) or py in (top, bottom)
                index = 3 * (py * width + px)
                pixels[index:index + 3] = bytes(outline if (edge and outline) else colour)

    for master, bx0, by0, bx1, by1 in boxes:
        if not master.startswith("RM_IHPSG13"):
            fill(bx0, by0, bx1, by1, (225, 225, 225), (90, 90, 90))
    for index, area in enumerate(cover):
        if area <= 0.0:
            continue
        share = min(1.0, area / pixel_area)
        # from a pale orange for sparse logic to a dark red for full cover
        colour = (int(250 - 110 * share), int(200 - 190 * share), int(150 - 140 * share))
        pixels[3 * index:3 * index + 3] = bytes(colour)
    for master, bx0, by0, bx1, by1 in boxes:
        if master.startswith("RM_IHPSG13"):
            fill(bx0, by0, bx1, by1, (40, 60, 160), (10, 20, 80))
    for px in range(width):
        for py in (0, height - 1):
            pixels[3 * (py * width + px):3 * (py * width + px) + 3] = b"\x00\x00\x00"
    for py in range(height):
        for px in (0, width - 1):
            pixels[3 * (py * width + px):3 * (py * width + px) + 3] = b"\x00\x00\x00"
    write_png(args.png, width, height, pixels)
    logic = sum(1 for area in cover if area > 0.0)
    print(f"layout_picture.py: wrote {args.png} ({width} x {height}), {len(boxes)} macros, "
          f"logic in {logic} pixels")


if __name__ == "__main__":
    sys.exit(main())
