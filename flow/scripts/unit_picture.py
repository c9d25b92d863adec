#!/usr/bin/env python3
"""Render the placed instances written by unit_picture.tcl as a PNG, one color per unit."""
import argparse
import struct
import zlib

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (23, 190, 207),
           (227, 119, 194), (188, 189, 34), (140, 86, 75), (0, 0, 128), (255, 215, 0), (0, 100, 60)]
OTHER = (230, 180, 140)
GLUE = (205, 205, 205)
MACRO = (90, 90, 90)
MACRO_EDGE = (20, 20, 20)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
FULL = 0.5  # cell area per pixel area shown at full color

# 5x7 glyphs and two rows below for descenders, one hex byte per row from the top, bit 4 on the left
FONT = {
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "00000f1111110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "02000602020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e1111111e1010",
    "q": "00000f1111110f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "0000111111110f010e", "z": "00001f0204081f", "0": "0e11131519110e", "1": "040c040404040e",
    "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    "_": "0000000000001f", " ": "00000000000000",
}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def read_csv(path):
    die = None
    macros = []
    instances = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"unit_picture: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(",")
        try:
            if fields[0] == "#die" and len(fields) == 5:
                die = tuple(float(v) for v in fields[1:])
            elif fields[0] == "#core" and len(fields) == 5:
                pass
            elif fields[0] == "#macro" and len(fields) == 7:
                macros.append(fields[1])
            elif line == "x0,y0,x1,y1,unit,kind":
                pass
            elif len(fields) == 6 and fields[5] in ("macro", "cell", "clock", "filler-or-tap"):
                instances.append((*(float(v) for v in fields[:4]), fields[4], fields[5]))
            else:
                raise ValueError
        except ValueError:
            raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
    if die is None:
        raise SystemExit(f"{path}: no die box")
    if not any(kind in ("cell", "clock") for *_, kind in instances):
        raise SystemExit(f"{path}: no standard cells")
    return die, macros, instances


def draw_text(pixels, left, top, text, size):
    for index, letter in enumerate(text):
        glyph = FONT.get(letter.lower(), FONT[" "])
        for row in range(len(glyph) // 2):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    for dy in range(size):
                        line = pixels[top + row * size + dy]
                        start = left + (index * 6 + column) * size
                        line[start:start + size] = [INK] * size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600, help="pixels across the die")
    parser.add_argument("--units", type=int, default=10, help="units named in the legend, the rest are other")
    args = parser.parse_args()
    die, macros, instances = read_csv(args.csv)

    # LEGEND GROUPS
    # Units are ranked by standard-cell area, and a unit under 1% of it joins "other".
    area = {}
    for x0, y0, x1, y1, unit, kind in instances:
        if kind in ("cell", "clock") and unit != "glue":
            area[unit] = area.get(unit, 0.0) + (x1 - x0) * (y1 - y0)
    total = sum(area.values())
    ranked = sorted(area, key=lambda unit: -area[unit])
    named = [unit for unit in ranked[:min(args.units, len(PALETTE))] if area[unit] >= 0.01 * total]
    colors = {unit: PALETTE[index] for index, unit in enumerate(named)}
    legend = [(unit, colors[unit]) for unit in named]
    if len(named) < len(ranked):
        legend.append(("other", OTHER))
    legend += [("glue", GLUE), ("macro", MACRO)]

    # CELL COVERAGE
    # Rows are thinner than a pixel, so the share of each group is averaged over the 3x3 pixels around a pixel to keep
    # the rows from striping the picture. The pixel takes the color of the group with the largest share, faded by how
    # much of it is covered.
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    groups = [color for _, color in legend if color != MACRO]
    cover = [[[0.0] * width for _ in range(height)] for _ in groups]
    for x0, y0, x1, y1, unit, kind in instances:
        if kind not in ("cell", "clock"):
            continue
        grid = cover[groups.index(colors.get(unit, GLUE if unit == "glue" else OTHER))]
        left, right = (x0 - die[0]) * scale, (x1 - die[0]) * scale
        low, high = (die[3] - y1) * scale, (die[3] - y0) * scale
        for y in range(max(0, int(low)), min(height, int(high) + 1)):
            dy = min(high, y + 1) - max(low, y)
            row = grid[y]
            for x in range(max(0, int(left)), min(width, int(right) + 1)):
                dx = min(right, x + 1) - max(left, x)
                if dx > 0 and dy > 0:
                    row[x] += dx * dy

    blank = [0.0] * width
    for index, grid in enumerate(cover):
        across = [[a + b + c for a, b, c in zip([0.0] + row[:-1], row, row[1:] + [0.0])] for row in grid]
        cover[index] = [[(a + b + c) / 9.0 for a, b, c in zip(above, row, below)]
                        for above, row, below in zip([blank] + across[:-1], across, across[1:] + [blank])]

    margin = 8
    size = 2
    label_width = max(len(name) for name, _ in legend) * 6 * size
    picture_width = margin + width + 2 * margin + 7 * size + 4 + label_width + margin
    picture_height = max(2 * margin + height + 2, 2 * margin + len(legend) * 10 * size)
    pixels = [[BACKGROUND] * picture_width for _ in range(picture_height)]
    for y in range(height):
        line = pixels[margin + 1 + y]
        rows = [grid[y] for grid in cover]
        for x in range(width):
            shares = [row[x] for row in rows]
            covered = sum(shares)
            if covered < 0.05:
                continue
            rgb = groups[shares.index(max(shares))]
            fade = min(1.0, covered / FULL)
            line[margin + 1 + x] = tuple(int(255 + (value - 255) * fade) for value in rgb)

    # MACROS AND DIE
    def rectangle(x0, y0, x1, y1, fill, edge):
        left, right = margin + 1 + int(round(x0)), margin + int(round(x1))
        top, bottom = margin + 1 + int(round(y0)), margin + int(round(y1))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if y in (top, bottom) or x in (left, right):
                    pixels[y][x] = edge
                elif fill is not None:
                    pixels[y][x] = fill

    for x0, y0, x1, y1, unit, kind in instances:
        if kind == "macro":
            rectangle((x0 - die[0]) * scale, (die[3] - y1) * scale, (x1 - die[0]) * scale, (die[3] - y0) * scale,
                      MACRO, MACRO_EDGE)
    rectangle(-1, -1, width + 1, height + 1, None, INK)

    # LEGEND
    left = margin + width + 2 * margin + 2
    for index, (name, color) in enumerate(legend):
        top = margin + index * 10 * size
        for y in range(top, top + 7 * size):
            pixels[y][left:left + 7 * size] = [color] * (7 * size)
        draw_text(pixels, left + 7 * size + 4, top, name, size)

    write_png(args.png, pixels, picture_width, picture_height)
    shares = ", ".join(f"{unit} {100.0 * area[unit] / total:.0f}%" for unit in named)
    other = " ".join(unit for unit in ranked if unit not in named) or "none"
    print(f"unit_picture: {len(instances)} instances, {len(macros)} macros, cell area by unit: {shares}, other: "
          f"{other}; {args.png} {picture_width}x{picture_height}")


if __name__ == "__main__":
    main()
