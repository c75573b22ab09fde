#!/usr/bin/env python3
"""Pictures of the static IR drop from the sign-off run's voltage files (ir/NET.voltage.csv)."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# 3 x 5 glyphs for the labels, one row of three bits per line
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "m": "000000111111101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111", "x": "000101010101000", "a": "000011101101011", "=": "000111000111000",
}
SCALE = 3
BIN = 6


class MapError(Exception):
    pass


def colours(share):
    """Blue through green and yellow to red for 0 to 1 of the limit, magenta above it."""
    share = np.clip(share, 0, None)
    red = np.clip(2 * share - 0.5, 0, 1)
    green = np.clip(2 - np.abs(4 * share - 2), 0, 1)
    blue = np.clip(1 - 2 * share, 0, 1)
    image = np.stack([red, green, blue], axis=-1)
    image[share > 1] = (1, 0, 1)
    return (image * 255).astype(np.uint8)


def text(image, row, column, words, colour=(255, 255, 255)):
    for char in words:
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                y = row + (index // 3) * SCALE
                x = column + (index % 3) * SCALE
                image[y:y + SCALE, x:x + SCALE] = colour
        column += 4 * SCALE


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def read(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}") from None
    if not rows or not {"X location", "Y location", "Voltage"} <= rows[0].keys():
        raise MapError(f"{path}: no rows with X location, Y location and Voltage")
    try:
        return np.array([[float(row["X location"]), float(row["Y location"]), float(row["Voltage"])] for row in rows])
    except ValueError as error:
        raise MapError(f"{path}: {error}") from None


def draw(points, nominal, supply, limit_pct, width, net):
    drop_pct = 100 * np.abs(points[:, 2] - nominal) / supply
    low = points[:, :2].min(axis=0)
    span = np.maximum(points[:, :2].max(axis=0) - low, 1e-9)
    bins = max(10, width // BIN)
    height = max(4, int(round(bins * span[1] / span[0])))
    columns = np.minimum(((points[:, 0] - low[0]) / span[0] * bins).astype(int), bins - 1)
    rows = np.minimum(((points[:, 1] - low[1]) / span[1] * height).astype(int), height - 1)
    worst = np.full((height, bins), -1.0)
    np.maximum.at(worst, (height - 1 - rows, columns), drop_pct)

    # bins without a supply pin (macros, gaps) take their worst neighbour's drop, a few bins deep
    for _ in range(3):
        padded = np.pad(worst, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + bins]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = np.where(worst < 0, neighbours, worst)

    image = colours(worst / limit_pct)
    image[worst < 0] = (40, 40, 40)
    image = image.repeat(BIN, axis=0).repeat(BIN, axis=1)
    width = image.shape[1]
    bar = colours(np.tile(np.linspace(0, 1, width), (12, 1)))
    margin = np.zeros((8 * SCALE, width, 3), dtype=np.uint8)
    picture = np.concatenate([image, bar, margin])
    label_row = image.shape[0] + 12 + 2 * SCALE
    text(picture, label_row, 2, "0")
    limit_label = f"{limit_pct:g}%"
    text(picture, label_row, width - 4 * SCALE * len(limit_label) - 2, limit_label)
    text(picture, label_row, width // 3, f"{net} {drop_pct.max():.2f}% {drop_pct.max() * supply * 10:.1f} mV")
    return picture, drop_pct.max()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", nargs="+", help="NET.voltage.csv files")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent, the top of the scale")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--out", type=Path, required=True, help="folder of the pictures")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for path in args.voltages:
        net = Path(path).name.split(".")[0]
        nominal = 0.0 if net.upper().startswith(("VSS", "GND")) else args.supply
        try:
            picture, worst = draw(read(path), nominal, args.supply, args.limit, args.width, net)
        except MapError as error:
            print(f"error: {error}")
            failed = True
            continue
        target = args.out / f"{net}.png"
        write_png(target, picture)
        print(f"{net}: worst drop {worst:.3f}% of {args.supply} V, limit {args.limit}%, picture {target}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
