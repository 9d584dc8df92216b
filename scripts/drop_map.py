# Drop map from a voltage file

# Usage: python3 scripts/drop_map.py VOLTAGES.csv MAP.png --supply 0.7
#        --full-scale-mv 7.0 [--macros BOXES.txt] [--pixels-per-um 4] [--tile-um 1]
# VOLTAGES.csv is the solver's voltage file of one rail (instance pins).
# Each tile shows the largest drop of the pins in it, from dark blue at
# no drop through green and yellow to red at the full scale; a drop beyond
# it is magenta. A macro of the boxes file (x0 y0 x1 y1 in um, one a line)
# takes the colour of its own supply pin, which the solver gives at one
# point, inside a grey outline. A scale bar with the full scale in mV runs
# along the foot.

import argparse
import csv
import struct
import sys
import zlib

# 3 x 5 digits for the scale's label
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    " ": ["000", "000", "000", "000", "000"],
}
RAMP = [(0.0, (20, 30, 110)), (0.33, (20, 160, 60)), (0.66, (240, 220, 30)), (1.0, (220, 30, 20))]
OVER = (230, 0, 230)
MACRO = (170, 170, 170)
EMPTY = (255, 255, 255)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\0" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, size):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            y = top + row * size + dy
                            x = left + (index * 4 + column) * size + dx
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser(description="drop map of one rail")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="V on the rail's feed points")
    parser.add_argument("--full-scale-mv", type=float, required=True)
    parser.add_argument("--macros", help="macro boxes in um")
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    parser.add_argument("--tile-um", type=float, default=1.0)
    arguments = parser.parse_args()

    # read the pins' drops
    pins = []
    with open(arguments.voltages) as handle:
        for row in csv.DictReader(handle):
            drop = abs(arguments.supply - float(row["Voltage"]))
            pins.append((float(row["X location"]), float(row["Y location"]), drop))
    if not pins:
        print(f"drop_map: FAIL, no pin in {arguments.voltages}")
        return 1
    boxes = []
    if arguments.macros:
        with open(arguments.macros) as handle:
            boxes = [tuple(float(value) for value in line.split()) for line in handle if line.strip()]

    # size the picture on the pins and macros
    xs = [x for x, _, _ in pins] + [value for box in boxes for value in (box[0], box[2])]
    ys = [y for _, y, _ in pins] + [value for box in boxes for value in (box[1], box[3])]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    scale = arguments.pixels_per_um
    width = int((right - left) * scale) + 1
    height = int((top - bottom) * scale) + 1
    bar = 24
    pixels = [[EMPTY] * width for _ in range(height + bar)]

    # macros in their pins' colour, grey outlined
    full_scale = arguments.full_scale_mv * 1e-3
    inside = set()
    for x0, y0, x1, y1 in boxes:
        drops = [drop for x, y, drop in pins if x0 <= x <= x1 and y0 <= y <= y1]
        inside.update((x, y) for x, y, _ in pins if x0 <= x <= x1 and y0 <= y <= y1)
        fill = colour(max(drops) / full_scale) if drops else MACRO
        rows = range(int((top - y1) * scale), int((top - y0) * scale) + 1)
        columns = range(int((x0 - left) * scale), int((x1 - left) * scale) + 1)
        for y in rows:
            for x in columns:
                edge = y in (rows[0], rows[-1]) or x in (columns[0], columns[-1])
                pixels[y][x] = MACRO if edge else fill

    # largest drop of the other pins in each tile
    tile = arguments.tile_um
    worst = {}
    for x, y, drop in pins:
        if (x, y) in inside:
            continue
        key = (int((top - y) / tile), int((x - left) / tile))
        worst[key] = max(drop, worst.get(key, 0.0))
    for (row, column), drop in worst.items():
        rgb = colour(drop / full_scale)
        for y in range(int(row * tile * scale), min(int((row + 1) * tile * scale), height)):
            for x in range(int(column * tile * scale), min(int((column + 1) * tile * scale), width)):
                pixels[y][x] = rgb

    # scale bar and its full-scale label
    for x in range(width):
        rgb = colour(x / max(width - 1, 1))
        for y in range(height + 4, height + 12):
            pixels[y][x] = rgb
    label = f"{arguments.full_scale_mv:.1f} mV"
    size = 2
    draw_text(pixels, "0", 1, height + 14, size)
    draw_text(pixels, label, width - len(label) * 4 * size - 1, height + 14, size)

    write_png(arguments.png, pixels)
    largest = max(drop for _, _, drop in pins)
    print(f"drop_map: {len(pins)} pins, largest drop {largest * 1e3:.2f} mV, wrote {arguments.png} ({width} x {height + bar})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
