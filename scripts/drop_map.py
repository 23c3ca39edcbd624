# Static drop map from sign-off's IR reports
#
#   drop_map.py --def FINAL.def --lef MACRO.lef ... --out MAP.png [--full-scale MV] PANEL...
# A panel is [TITLE@]NET=VOLTAGE_CSV (VDD or VSS, from sign-off's ir folder), titled with TITLE, the net and its
# worst drop. Each panel shows the worst drop of the
# instances in each 1 um square of the die, black for none, through blue, green and yellow to red at the
# full scale, with the SRAMs outlined in white and the worst point marked by a magenta cross. The panels
# stand side by side, in the order given, above a colour bar from 0 to the full scale.

import argparse
import csv
import re
import struct
import sys
import zlib

SUPPLY_MV = 700.0
STEP_UM = 1.0
ZOOM = 2
GAP_PX = 8
BAR_PX = 10

# Glyphs of a 5 x 7 font for the panel titles, one string a row, X for ink
GLYPHS = {
    "0": (".XXX.", "X...X", "X..XX", "X.X.X", "XX..X", "X...X", ".XXX."),
    "1": ("..X..", ".XX..", "..X..", "..X..", "..X..", "..X..", ".XXX."),
    "2": (".XXX.", "X...X", "....X", "...X.", "..X..", ".X...", "XXXXX"),
    "3": ("XXXX.", "....X", "....X", ".XXX.", "....X", "....X", "XXXX."),
    "4": ("...X.", "..XX.", ".X.X.", "X..X.", "XXXXX", "...X.", "...X."),
    "5": ("XXXXX", "X....", "XXXX.", "....X", "....X", "X...X", ".XXX."),
    "6": (".XXX.", "X....", "X....", "XXXX.", "X...X", "X...X", ".XXX."),
    "7": ("XXXXX", "....X", "...X.", "..X..", ".X...", ".X...", ".X..."),
    "8": (".XXX.", "X...X", "X...X", ".XXX.", "X...X", "X...X", ".XXX."),
    "9": (".XXX.", "X...X", "X...X", ".XXXX", "....X", "....X", ".XXX."),
    "A": (".XXX.", "X...X", "X...X", "XXXXX", "X...X", "X...X", "X...X"),
    "B": ("XXXX.", "X...X", "X...X", "XXXX.", "X...X", "X...X", "XXXX."),
    "C": (".XXX.", "X...X", "X....", "X....", "X....", "X...X", ".XXX."),
    "D": ("XXXX.", "X...X", "X...X", "X...X", "X...X", "X...X", "XXXX."),
    "E": ("XXXXX", "X....", "X....", "XXXX.", "X....", "X....", "XXXXX"),
    "F": ("XXXXX", "X....", "X....", "XXXX.", "X....", "X....", "X...."),
    "G": (".XXX.", "X...X", "X....", "X.XXX", "X...X", "X...X", ".XXXX"),
    "H": ("X...X", "X...X", "X...X", "XXXXX", "X...X", "X...X", "X...X"),
    "I": (".XXX.", "..X..", "..X..", "..X..", "..X..", "..X..", ".XXX."),
    "J": ("..XXX", "...X.", "...X.", "...X.", "...X.", "X..X.", ".XX.."),
    "K": ("X...X", "X..X.", "X.X..", "XX...", "X.X..", "X..X.", "X...X"),
    "L": ("X....", "X....", "X....", "X....", "X....", "X....", "XXXXX"),
    "M": ("X...X", "XX.XX", "X.X.X", "X.X.X", "X...X", "X...X", "X...X"),
    "N": ("X...X", "X...X", "XX..X", "X.X.X", "X..XX", "X...X", "X...X"),
    "O": (".XXX.", "X...X", "X...X", "X...X", "X...X", "X...X", ".XXX."),
    "P": ("XXXX.", "X...X", "X...X", "XXXX.", "X....", "X....", "X...."),
    "Q": (".XXX.", "X...X", "X...X", "X...X", "X.X.X", "X..X.", ".XX.X"),
    "R": ("XXXX.", "X...X", "X...X", "XXXX.", "X.X..", "X..X.", "X...X"),
    "S": (".XXXX", "X....", "X....", ".XXX.", "....X", "....X", "XXXX."),
    "T": ("XXXXX", "..X..", "..X..", "..X..", "..X..", "..X..", "..X.."),
    "U": ("X...X", "X...X", "X...X", "X...X", "X...X", "X...X", ".XXX."),
    "V": ("X...X", "X...X", "X...X", "X...X", "X...X", ".X.X.", "..X.."),
    "W": ("X...X", "X...X", "X...X", "X.X.X", "X.X.X", "X.X.X", ".X.X."),
    "X": ("X...X", "X...X", ".X.X.", "..X..", ".X.X.", "X...X", "X...X"),
    "Y": ("X...X", "X...X", ".X.X.", "..X..", "..X..", "..X..", "..X.."),
    "Z": ("XXXXX", "....X", "...X.", "..X..", ".X...", "X....", "XXXXX"),
    " ": (".....",) * 7,
    ".": (".....", ".....", ".....", ".....", ".....", ".XX..", ".XX.."),
    ",": (".....", ".....", ".....", ".....", ".XX..", "..X..", ".X..."),
    "%": ("XX...", "XX..X", "...X.", "..X..", ".X...", "X..XX", "...XX"),
    "(": ("...X.", "..X..", ".X...", ".X...", ".X...", "..X..", "...X."),
    ")": (".X...", "..X..", "...X.", "...X.", "...X.", "..X..", ".X..."),
    "-": (".....", ".....", ".....", "XXXXX", ".....", ".....", "....."),
    ":": (".....", ".XX..", ".XX..", ".....", ".XX..", ".XX..", "....."),
    "/": ("....X", "....X", "...X.", "..X..", ".X...", "X....", "X...."),
    "+": (".....", "..X..", "..X..", "XXXXX", "..X..", "..X..", "....."),
}
TITLE_PX = 11


def draw_text(pixels, width, left, top, text, rgb=(0, 0, 0)):
    """Write text in the glyph font, upper case, one pixel a dot"""
    for index, character in enumerate(text.upper()):
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, line in enumerate(glyph):
            for column, dot in enumerate(line):
                x = left + index * 6 + column
                if dot == "X" and 0 <= x < width:
                    pixels[(top + row) * width + x] = rgb


def colour(share):
    """Blue to green to yellow to red over 0 to 1"""
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("panels", nargs="+")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--full-scale", type=float, default=20.0, help="drop in mV drawn red")
    args = parser.parse_args()

    # Read the die and the SRAM outlines
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    # An L's die has six points: the drawing spans their bounding box
    points = re.findall(r"\( (\d+) (\d+) \)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))
    die = [max(int(x) for x, _ in points) / units, max(int(y) for _, y in points) / units]
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, width, height))
    print(f"drop_map: die {die[0]} x {die[1]} um, {len(macros)} SRAMs")

    columns = int(die[0] / STEP_UM) + 1
    rows = int(die[1] / STEP_UM) + 1
    width = len(args.panels) * columns + (len(args.panels) - 1) * GAP_PX
    height = TITLE_PX + rows + GAP_PX + BAR_PX
    pixels = [(255, 255, 255)] * (width * height)
    marks = []

    for index, panel in enumerate(args.panels):
        label, _, panel = panel.rpartition("@")
        net, path = panel.split("=", 1)
        worst = [None] * (columns * rows)
        peak = (0.0, None)
        count = 0
        with open(path) as table:
            for record in csv.DictReader(table):
                volts = float(record["Voltage"])
                drop = (SUPPLY_MV - volts * 1000) if net == "VDD" else volts * 1000
                x, y = float(record["X location"]), float(record["Y location"])
                cell = int(y / STEP_UM) * columns + int(x / STEP_UM)
                if worst[cell] is None or drop > worst[cell]:
                    worst[cell] = drop
                if drop > peak[0]:
                    peak = (drop, (x, y))
                count += 1
        if not count:
            sys.exit(f"drop_map: no points in {path}")
        print(f"drop_map: {net} from {path}: {count} points, worst {peak[0]:.2f} mV "
              f"({100 * peak[0] / SUPPLY_MV:.2f}%) at ({peak[1][0]:.2f}, {peak[1][1]:.2f})")

        # Title the panel with its net, its run and its worst drop
        left = index * (columns + GAP_PX)
        title = f"{label + ' ' if label else ''}{net} {100 * peak[0] / SUPPLY_MV:.2f}%"
        draw_text(pixels, width, left + 1, 1, title)

        # Draw the squares, north up
        marks.append((round((left + peak[1][0] / STEP_UM) * ZOOM), round((TITLE_PX + rows - peak[1][1] / STEP_UM) * ZOOM)))
        for row in range(rows):
            for column in range(columns):
                value = worst[row * columns + column]
                rgb = (0, 0, 0) if value is None else colour(value / args.full_scale)
                pixels[(TITLE_PX + rows - 1 - row) * width + left + column] = rgb

        # Outline the SRAMs
        for x, y, w, h in macros:
            x0, x1 = int(x / STEP_UM), min(int((x + w) / STEP_UM), columns - 1)
            y0, y1 = int(y / STEP_UM), min(int((y + h) / STEP_UM), rows - 1)
            for column in range(x0, x1 + 1):
                for row in (y0, y1):
                    pixels[(TITLE_PX + rows - 1 - row) * width + left + column] = (255, 255, 255)
            for row in range(y0, y1 + 1):
                for column in (x0, x1):
                    pixels[(TITLE_PX + rows - 1 - row) * width + left + column] = (255, 255, 255)

    # Draw the colour bar under the panels
    for column in range(width):
        rgb = colour(column / (width - 1))
        for row in range(TITLE_PX + rows + GAP_PX, height):
            pixels[row * width + column] = rgb

    zoomed = [pixels[(y // ZOOM) * width + x // ZOOM] for y in range(height * ZOOM) for x in range(width * ZOOM)]
    for x, y in marks:
        for d in range(-6, 7):
            for px, py in ((x + d, y + d), (x + d, y - d)):
                for t in (0, 1):
                    if 0 <= px + t < width * ZOOM and 0 <= py < height * ZOOM:
                        zoomed[py * width * ZOOM + px + t] = (255, 0, 255)
    width, height = width * ZOOM, height * ZOOM
    write_png(args.out, zoomed, width, height)
    print(f"drop_map: wrote {args.out} ({width} x {height}), full scale {args.full_scale} mV")


if __name__ == "__main__":
    main()
