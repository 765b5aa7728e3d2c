#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py
# Static IR drop maps of both supply nets
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

# 5x7 glyphs, one row a line
GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "-": "..... ..... ..... ##### ..... ..... .....",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    " ": "..... ..... ..... ..... ..... ..... .....",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# .#### ....# .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "y": "..... ..... #...# #...# .#### ....# .###.",
    "z": "..... ..... ##### ...#. ..#.. .#... #####",
}

TEXT_SCALE = 2
CHAR_WIDTH = 6 * TEXT_SCALE
LINE_HEIGHT = 10 * TEXT_SCALE

# Colour ramp, low drop dark
RAMP = np.array([
    [0.00, 0, 0, 4],
    [0.25, 87, 16, 110],
    [0.50, 188, 55, 84],
    [0.75, 249, 142, 9],
    [1.00, 252, 255, 164],
])

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_DATA = (205, 205, 205)
MARK = (0, 200, 255)


def ramp(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    channels = [np.interp(fraction, RAMP[:, 0], RAMP[:, column]) for column in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, x, y, text, colour=BLACK):
    for index, char in enumerate(text):
        if char not in GLYPHS:
            sys.exit(f"drop_map: no glyph for {char!r} in {text!r}")
        for row, bits in enumerate(GLYPHS[char].split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    top = y + row * TEXT_SCALE
                    left = x + index * CHAR_WIDTH + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour


def draw_box(image, left, top, width, height, colour=BLACK):
    image[top, left:left + width] = colour
    image[top + height - 1, left:left + width] = colour
    image[top:top + height, left] = colour
    image[top:top + height, left + width - 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_die(def_path):
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    sys.exit(f"drop_map: no DIEAREA in {def_path}")


def read_voltages(path):
    points = []
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"drop_map: no points in {path}")
    return np.array(points)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps of both supply nets")
    parser.add_argument("ir_dir", help="sign-off folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the block, for its die area")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage in V")
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent of supply")
    parser.add_argument("--label", default="", help="name of the run, shown in the title")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = read_die(args.def_path)
    scale = args.pixels_per_um
    map_width = int(round((x1 - x0) * scale))
    map_height = int(round((y1 - y0) * scale))

    # Drop in mV at every terminal. VDD drops below the supply, VSS rises above 0.
    maps = []
    for net in ("VDD", "VSS"):
        points = read_voltages(f"{args.ir_dir}/{net}.voltage.csv")
        volts = points[:, 2]
        drop = (args.supply - volts if net == "VDD" else volts) * 1000.0
        worst = int(np.argmax(drop))
        maps.append((net, points[:, 0], points[:, 1], drop, worst))

    top_drop = max(drop[worst] for _, _, _, drop, worst in maps)
    limit_mv = args.supply * args.limit * 10.0
    span = max(top_drop, limit_mv)
    step = next(step for step in (1, 2, 5, 10, 20, 50, 100) if span / step <= 8)
    full_scale = step * np.ceil(span / step)

    # Page
    margin = 16
    title_height = LINE_HEIGHT + 8
    panel_height = LINE_HEIGHT + map_height + 14
    legend_height = 16 + LINE_HEIGHT * 2 + 8
    width = map_width + 2 * margin
    height = margin + title_height + 2 * panel_height + legend_height
    image = np.full((height, width, 3), WHITE, dtype=np.uint8)

    title = "Static IR drop"
    if args.label:
        title += f", {args.label}"
    draw_text(image, margin, margin, title)

    # Panels, worst drop of each bin. A bin spans two cell rows, because the
    # rail of one net lies on every second row boundary.
    zoom = max(1, int(round(args.bin * scale)))
    bin_columns = -(-map_width // zoom)
    bin_rows = -(-map_height // zoom)
    top = margin + title_height
    for net, xs, ys, drop, worst in maps:
        columns = np.clip(((xs - x0) / args.bin).astype(int), 0, bin_columns - 1)
        rows = np.clip(((y1 - ys) / args.bin).astype(int), 0, bin_rows - 1)
        grid = np.full((bin_rows, bin_columns), -1.0)
        np.maximum.at(grid, (rows, columns), drop)
        grid = np.repeat(np.repeat(grid, zoom, axis=0), zoom, axis=1)[:map_height, :map_width]
        panel = np.where((grid >= 0)[..., None], ramp(grid / full_scale), np.array(NO_DATA, dtype=np.uint8))

        worst_x, worst_y, worst_mv = xs[worst], ys[worst], drop[worst]
        caption = (f"{net}  worst {worst_mv:.1f} mV ({100.0 * worst_mv / 1000.0 / args.supply:.2f}%)"
                   f" at {worst_x:.1f}, {worst_y:.1f} um")
        draw_text(image, margin, top, caption)

        map_top = top + LINE_HEIGHT
        image[map_top:map_top + map_height, margin:margin + map_width] = panel
        draw_box(image, margin - 1, map_top - 1, map_width + 2, map_height + 2)

        # Worst point: a ring around it
        centre_row = map_top + int((y1 - worst_y) * scale)
        centre_column = margin + int((worst_x - x0) * scale)
        for radius in (6, 7):
            for angle in np.linspace(0.0, 2.0 * np.pi, 96, endpoint=False):
                row = int(round(centre_row + radius * np.sin(angle)))
                column = int(round(centre_column + radius * np.cos(angle)))
                if map_top <= row < map_top + map_height and margin <= column < margin + map_width:
                    image[row, column] = MARK
        top += panel_height

    # Legend bar with ticks in mV and the limit
    bar_top = top + 4
    bar_width = map_width // 2
    bar = ramp(np.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 12, margin:margin + bar_width] = bar[None, :, :]
    draw_box(image, margin - 1, bar_top - 1, bar_width + 2, 14)
    for value in np.arange(0.0, full_scale + step / 2, step):
        column = margin + min(int(round(value / full_scale * (bar_width - 1))), bar_width - 1)
        image[bar_top + 12:bar_top + 16, column] = BLACK
        label = f"{value:g}"
        draw_text(image, column - len(label) * CHAR_WIDTH // 2, bar_top + 18, label)
    limit_column = margin + int(round(limit_mv / full_scale * (bar_width - 1)))
    image[bar_top - 4:bar_top + 16, limit_column - 1:limit_column + 1] = MARK
    draw_text(image, margin + bar_width + 24, bar_top, f"drop (mV), limit {limit_mv:.1f} mV ({args.limit:g}%)")
    draw_text(image, margin + bar_width + 24, bar_top + LINE_HEIGHT, "ring: worst, grey: macro or empty")

    write_png(args.out, image)
    for net, _, _, drop, worst in maps:
        print(f"{net}: worst {drop[worst]:.2f} mV, mean {drop.mean():.2f} mV")


if __name__ == "__main__":
    main()
