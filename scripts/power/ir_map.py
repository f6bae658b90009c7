import argparse
import csv
import os
import struct
import sys
import zlib

import numpy as np

ZOOM = 2                                   # pixels a map bin
BACKGROUND = (40, 40, 40)
OUTLINE = (255, 255, 255)
TAP = (255, 0, 255)
BAR_WIDTH = 24
MARGIN = 12

# Colour scale from no drop to the map's worst, in steps of equal size.
SCALE = np.array([(20, 30, 120), (30, 110, 210), (40, 190, 190), (120, 210, 60), (250, 220, 40), (240, 120, 30),
                  (200, 20, 20)], dtype=float)

# Digits, point, m and V, five pixels high.
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["00000", "00000", "11110", "10101", "10101"], "V": ["101", "101", "101", "101", "010"],
}


class Failure(Exception):
    pass


def colour(fraction):
    position = np.clip(fraction, 0, 1) * (len(SCALE) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(SCALE) - 1)
    weight = (position - low)[..., None]
    return SCALE[low] * (1 - weight) + SCALE[high] * weight


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def text(image, x, y, words, size=2):
    for character in words:
        for row, line in enumerate(GLYPHS[character]):
            for column, bit in enumerate(line):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = OUTLINE
        x += (len(GLYPHS[character][0]) + 1) * size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--maps", nargs="+", required=True, help="drop maps of one net, one a layer")
    parser.add_argument("--places", required=True, help="taps and lane pins of the own solve")
    parser.add_argument("--net", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        bins = []
        for path in arguments.maps:
            if not os.path.exists(path):
                raise Failure(f"missing input {path}")
            with open(path) as stream:
                rows = csv.reader(stream)
                next(rows, None)
                for row in rows:
                    if len(row) != 5:
                        raise Failure(f"{path}: unreadable row {','.join(row)}")
                    bins.append(tuple(float(value) for value in row))
        if not bins:
            raise Failure("the maps hold no drop")
        step = bins[0][2] - bins[0][0]
        columns = int(np.ceil(arguments.die[0] / step))
        rows_count = int(np.ceil(arguments.die[1] / step))

        # WORST DROP OF EACH BIN OVER ALL LAYERS
        drop = np.full((rows_count, columns), np.nan)
        for x0, y0, x1, y1, value in bins:
            column, row = int(round(x0 / step)), int(round(y0 / step))
            if 0 <= column < columns and 0 <= row < rows_count:
                drop[row, column] = value if np.isnan(drop[row, column]) else max(drop[row, column], value)
        worst = np.nanmax(drop)

        # Bins between straps hold no supply metal. For the picture they take the worst of their filled neighbours,
        # spreading out from the straps until every bin has a value.
        shown = drop.copy()
        while np.isnan(shown).any():
            padded = np.pad(shown, 1, constant_values=np.nan)
            neighbours = np.stack([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
            spread = np.where(np.isnan(neighbours), -np.inf, neighbours).max(axis=0)
            grow = np.isnan(shown) & np.isfinite(spread)
            if not grow.any():
                raise Failure("the maps leave bins that no strap reaches")
            shown[grow] = spread[grow]

        # PICTURE
        # North is up, so the rows are turned over.
        picture = colour(shown[::-1] / worst)
        picture = np.repeat(np.repeat(picture, ZOOM, axis=0), ZOOM, axis=1)
        height, width, _ = picture.shape

        def pixel(x, y):
            return int(x / step * ZOOM), int(height - y / step * ZOOM)

        spans = {}
        taps = []
        if not os.path.exists(arguments.places):
            raise Failure(f"missing input {arguments.places}")
        with open(arguments.places) as stream:
            for row in csv.reader(stream, delimiter="\t"):
                if row[0] == "pin" and row[2] == arguments.net:
                    box = [float(value) for value in row[4:8]]
                    span = spans.get(row[1], box)
                    spans[row[1]] = [min(span[0], box[0]), min(span[1], box[1]), max(span[2], box[2]), max(span[3], box[3])]
                elif row[0] == "tap" and row[1] == arguments.net:
                    taps.append([float(value) for value in row[3:7]])
        if not spans or not taps:
            raise Failure(f"{arguments.places} gives no lane pin or tap of {arguments.net}")
        for x0, y0, x1, y1 in spans.values():
            left, bottom = pixel(x0, y0)
            right, top = pixel(x1, y1)
            picture[max(top, 0):bottom, [max(left, 0), min(right, width - 1)]] = OUTLINE
            picture[[max(top, 0), min(bottom, height - 1)], max(left, 0):right] = OUTLINE
        for x0, y0, x1, y1 in taps:
            centre_x, centre_y = pixel((x0 + x1) / 2, (y0 + y1) / 2)
            picture[max(centre_y - 6, 0):centre_y + 6, max(centre_x - 6, 0):centre_x + 6] = TAP

        # COLOUR BAR
        canvas = np.zeros((height + 2 * MARGIN, width + 3 * MARGIN + BAR_WIDTH + 60, 3))
        canvas[:] = BACKGROUND
        canvas[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = picture
        bar_left = 2 * MARGIN + width
        levels = colour(np.linspace(1, 0, height))
        canvas[MARGIN:MARGIN + height, bar_left:bar_left + BAR_WIDTH] = levels[:, None, :]
        text(canvas, bar_left + BAR_WIDTH + 6, MARGIN, f"{worst:.2f} mV")
        text(canvas, bar_left + BAR_WIDTH + 6, MARGIN + height - 10, "0 mV")
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_png(arguments.out, canvas)
    print(f"{arguments.out}: {arguments.net}, {columns} x {rows_count} bins of {step:g} um, worst {worst:.3f} mV, "
          f"{os.path.getsize(arguments.out)} bytes")


if __name__ == "__main__":
    main()
