import argparse
import csv
import struct
import zlib

import numpy as np

# COLOUR RAMP
# Blue at no drop through green and yellow to red at the top of the scale.
RAMP = np.array([
    [0, 0, 160],
    [0, 120, 255],
    [0, 200, 120],
    [240, 220, 0],
    [255, 120, 0],
    [200, 0, 0],
], dtype=float)
EMPTY = (60, 60, 60)


def ramp(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1.0 - weight) + RAMP[high] * weight).astype(np.uint8)


def write_png(path, pixels, text):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"tEXt", b"Comment\x00" + text.encode()))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="static IR drop map from an analyze_power_grid voltage file")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--bin", type=float, default=1.08, help="bin size in um, four rows by default")
    parser.add_argument("--zoom", type=int, default=6)
    arguments = parser.parse_args()

    # DROP PER INSTANCE
    x, y, volts = [], [], []
    with open(arguments.voltages) as file:
        for row in csv.DictReader(file):
            x.append(float(row["X location"]))
            y.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        raise SystemExit(f"{arguments.voltages}: no voltages")
    reference = arguments.supply if arguments.net == "VDD" else 0.0
    drop_mv = np.abs(reference - np.array(volts)) * 1e3

    # WORST DROP PER BIN
    columns = int(np.ceil(arguments.width / arguments.bin))
    rows = int(np.ceil(arguments.height / arguments.bin))
    column = np.clip((np.array(x) / arguments.bin).astype(int), 0, columns - 1)
    row = np.clip(((arguments.height - np.array(y)) / arguments.bin).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -1.0)
    np.maximum.at(worst, (row, column), drop_mv)

    # IMAGE
    # The scale runs to the limit or to the worst drop, whichever is higher. A white tick on the bar marks the limit.
    limit_mv = arguments.limit / 100.0 * arguments.supply * 1e3
    top_mv = max(limit_mv, float(drop_mv.max()))
    pixels = ramp(worst / top_mv)
    pixels[worst < 0] = EMPTY
    bar_width = max(2, columns // 25)
    bar = ramp(np.linspace(1.0, 0.0, rows))[:, None, :].repeat(bar_width, axis=1)
    tick = min(rows - 1, int(round((1.0 - limit_mv / top_mv) * (rows - 1))))
    bar[tick] = (255, 255, 255)
    gap = np.full((rows, 2, 3), 255, dtype=np.uint8)
    image = np.concatenate([pixels, gap, bar], axis=1)
    image = image.repeat(arguments.zoom, axis=0).repeat(arguments.zoom, axis=1)
    text = (f"{arguments.net} static drop, scale 0 to {top_mv:.2f} mV, limit {limit_mv:.2f} mV, "
            f"worst {drop_mv.max():.2f} mV")
    write_png(arguments.png, image, text)
    print(f"IR MAP {arguments.png} {text}")


if __name__ == "__main__":
    main()
