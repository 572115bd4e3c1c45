#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy as np

# Five-by-three glyphs for the scale labels.
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    " ": ["000", "000", "000", "000", "000"],
}

# Dark blue for no drop, through green and yellow, to red for the worst.
ANCHORS = np.array([
    [0.00, 40, 30, 120],
    [0.35, 30, 140, 160],
    [0.65, 120, 200, 60],
    [0.85, 250, 210, 40],
    [1.00, 220, 30, 30],
])
EMPTY = (200, 200, 200)


def colours(values):
    shade = np.clip(values, 0.0, 1.0)
    channels = [np.interp(shade, ANCHORS[:, 0], ANCHORS[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def read_voltages(path):
    table = np.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    if table.ndim != 2 or not len(table):
        sys.exit(f"no voltages in {path}")
    names = np.genfromtxt(path, delimiter=",", skip_header=1, usecols=(0,), dtype=str)
    return names, table[:, 0], table[:, 1], table[:, 2]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def draw_text(image, text, x, y, scale):
    for glyph in text:
        rows = GLYPHS.get(glyph, GLYPHS[" "])
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = 0
        x += 4 * scale


def main():
    parser = argparse.ArgumentParser(description="Map of a rail's static drop over the die.")
    parser.add_argument("csv", help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net, nominally at 0 V")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--bin", type=float, default=1.0, help="map cell, um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per map cell")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor for the second figure")
    parser.add_argument("--full-scale", type=float, help="drop in mV at the red end; default the map's worst")
    parser.add_argument("--block", action="append", default=[],
                        help="instance name of a block, whose single point is drawn as a square")
    options = parser.parse_args()

    names, x, y, volts = read_voltages(options.csv)
    drop = volts if options.ground else options.supply - volts
    columns = int(np.ceil(options.width / options.bin))
    rows = int(np.ceil(options.height / options.bin))
    column = np.clip((x / options.bin).astype(int), 0, columns - 1)
    row = np.clip((y / options.bin).astype(int), 0, rows - 1)

    # WORST DROP PER MAP CELL
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), drop)
    peak = drop.max()
    if options.full_scale:
        if peak > options.full_scale / 1000:
            sys.exit(f"error: worst drop {peak * 1000:.2f} mV exceeds the full scale of {options.full_scale} mV")
        peak = options.full_scale / 1000
    image = np.empty((rows, columns, 3), dtype=np.uint8)
    image[:] = EMPTY
    filled = worst >= 0
    image[filled] = colours(worst[filled] / peak if peak > 0 else worst[filled])

    # BLOCKS
    # A block is fed as one point, which would be a single pixel: it gets a
    # square with a black frame instead.
    for index in np.flatnonzero(np.isin(names, options.block)):
        size = max(2, int(round(6 / options.bin)))
        row0, row1 = max(0, row[index] - size), min(rows, row[index] + size + 1)
        column0, column1 = max(0, column[index] - size), min(columns, column[index] + size + 1)
        image[row0:row1, column0:column1] = 0
        image[row0 + 1:row1 - 1, column0 + 1:column1 - 1] = colours(drop[index] / peak if peak > 0 else 0.0)
    image = image[::-1]
    image = np.repeat(np.repeat(image, options.zoom, axis=0), options.zoom, axis=1)

    # SCALE
    bar_height = 12
    margin = 30
    canvas = np.full((image.shape[0] + bar_height + margin, image.shape[1], 3), 255, dtype=np.uint8)
    canvas[:image.shape[0]] = image
    ramp = colours(np.linspace(0.0, 1.0, image.shape[1]))
    top = image.shape[0] + 4
    canvas[top:top + bar_height] = ramp[np.newaxis, :, :]
    draw_text(canvas, "0 mV", 2, top + bar_height + 3, 2)
    label = f"{peak * 1000:.2f} mV"
    draw_text(canvas, label, canvas.shape[1] - 8 * len(label) - 2, top + bar_height + 3, 2)
    write_png(options.png, canvas)

    # FIGURES
    # A ground net's drop is given as a share of the supply of its power net.
    cells = ~np.isin(names, options.block)
    for label, chosen in (("all points", np.ones(len(drop), dtype=bool)), ("cells alone", cells)):
        if not chosen.any():
            continue
        worst_index = np.flatnonzero(chosen)[drop[chosen].argmax()]
        value = drop[worst_index]
        percent = 100.0 * value / options.supply
        print(f"{options.csv}, {label}: worst drop {value * 1000:.2f} mV ({percent:.2f}% of {options.supply} V) "
              f"at {names[worst_index]} ({x[worst_index]:.1f}, {y[worst_index]:.1f}); at {options.scale} times "
              f"the power {value * options.scale * 1000:.2f} mV ({percent * options.scale:.2f}%)")
    print(f"{len(drop)} points, map in {options.png}")


if __name__ == "__main__":
    main()
