#!/usr/bin/env python3
# Static drop map of one supply net
import argparse
import csv
import struct
import zlib

import numpy as np

# Digits and the letters of the scale, 3 x 5 pixels, one row a string
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "110", "111", "101", "101"], "V": ["101", "101", "101", "101", "010"],
}

# Color stops from no drop to the full scale
STOPS = np.array([[255, 255, 255], [255, 230, 80], [240, 120, 20], [180, 20, 20], [60, 0, 60]], float)


def colors(fraction):
    position = np.clip(fraction, 0, 1) * (len(STOPS) - 1)
    low = np.floor(position).astype(int).clip(0, len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels, text):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"tEXt", b"Comment\x00" + text.encode()))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def draw_text(pixels, text, x, y, scale):
    for character in text:
        for row, line in enumerate(GLYPHS[character]):
            for column, bit in enumerate(line):
                if bit == "1":
                    pixels[y + row * scale:y + (row + 1) * scale,
                           x + column * scale:x + (column + 1) * scale] = 0
        x += 4 * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--full-scale-mv", type=float, default=14.0)
    parser.add_argument("--pixel-um", type=float, default=1.08)
    parser.add_argument("--zoom", type=int, default=2)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    # Read each pin's voltage and turn it into a drop in mV
    points = []
    with open(arguments.voltage_csv) as source:
        for row in csv.DictReader(source):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise SystemExit(f"drop_map: no pins in {arguments.voltage_csv}")
    x, y, volts = np.array(points).T
    ground = arguments.voltage_csv.rsplit("/", 1)[-1].startswith("VSS")
    drop_mv = 1000 * (volts if ground else arguments.supply - volts)

    # Keep the worst drop in each pixel
    columns = int(np.ceil(x.max() / arguments.pixel_um)) + 1
    rows = int(np.ceil(y.max() / arguments.pixel_um)) + 1
    worst = np.full((rows, columns), np.nan)
    column_index = (x / arguments.pixel_um).astype(int)
    row_index = rows - 1 - (y / arguments.pixel_um).astype(int)
    order = np.argsort(drop_mv)
    worst[row_index[order], column_index[order]] = drop_mv[order]
    worst = worst.repeat(arguments.zoom, axis=0).repeat(arguments.zoom, axis=1)
    rows, columns = worst.shape

    # Paint the map, then a scale bar with its end values below it
    scale = 2
    margin = 8
    bar_height = 10
    pixels = np.full((rows + 3 * margin + bar_height + 5 * scale, columns + 2 * margin, 3), 255, np.uint8)
    painted = colors(np.nan_to_num(worst, nan=0) / arguments.full_scale_mv)
    painted[np.isnan(worst)] = 235
    pixels[margin:margin + rows, margin:margin + columns] = painted
    bar_top = 2 * margin + rows
    bar = colors(np.linspace(0, 1, columns))[None, :, :]
    pixels[bar_top:bar_top + bar_height, margin:margin + columns] = bar
    label_top = bar_top + bar_height + 2
    draw_text(pixels, "0 mV", margin, label_top, scale)
    full = f"{arguments.full_scale_mv:g} mV"
    draw_text(pixels, full, margin + columns - 4 * scale * len(full), label_top, scale)

    worst_mv = drop_mv.max()
    write_png(arguments.png, pixels, f"{arguments.label} worst {worst_mv:.2f} mV, drawn by flow/scripts/drop_map.py")
    print(f"drop_map: {len(points)} pins, worst {worst_mv:.2f} mV, {columns} x {rows} pixels, written to {arguments.png}")


if __name__ == "__main__":
    main()
