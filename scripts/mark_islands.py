#!/usr/bin/env python3
"""Mark the spare islands of a layout on a picture of its die."""
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_report  # noqa: E402


def read_png(path):
    data = Path(path).read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"error: {path} is not a PNG")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"error: {path} is not an 8-bit RGB or RGBA picture without interlace")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for line in range(height):
        kind = raw[line * (stride + 1)]
        row = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=line * (stride + 1) + 1).astype(np.int32)
        if kind == 1:
            row = row.copy()
            for index in range(channels, stride):
                row[index] = (row[index] + row[index - channels]) & 255
        elif kind == 2:
            row = (row + previous) & 255
        elif kind == 3:
            row = row.copy()
            for index in range(stride):
                left = row[index - channels] if index >= channels else 0
                row[index] = (row[index] + (left + previous[index]) // 2) & 255
        elif kind == 4:
            row = row.copy()
            for index in range(stride):
                left = row[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                guess = left + up - corner
                distances = abs(guess - left), abs(guess - up), abs(guess - corner)
                best = left if distances[0] <= distances[1] and distances[0] <= distances[2] else (
                    up if distances[1] <= distances[2] else corner)
                row[index] = (row[index] + best) & 255
        image[line] = row
        previous = row
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write_png(path, image):
    # six levels a channel, so that the picture fits a palette of 216 colours and stays small
    height, width, _ = image.shape
    levels = (image.astype(np.int32) * 5 + 127) // 255
    index = (levels[:, :, 0] * 36 + levels[:, :, 1] * 6 + levels[:, :, 2]).astype(np.uint8)
    palette = bytes(channel * 51 for red in range(6) for green in range(6) for blue in range(6)
                    for channel in (red, green, blue))
    raw = b"".join(b"\x00" + index[line].tobytes() for line in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", palette) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--picture", required=True, help="picture of exactly the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = {}
    spare_report.read_lef(Path(args.lef), masters)
    design = spare_report.read_def(Path(args.layout))
    image = read_png(args.picture)
    height, width, _ = image.shape
    x_low, y_low, x_high, y_high = design["die"]
    scale = width / (x_high - x_low)

    # one box around each island, at least five pixels wide
    islands = {}
    for name, (master, _, x, y, _) in design["components"].items():
        name = spare_report.unescape(name)
        match = spare_report.SPARE_NAME.fullmatch(name)
        if not match:
            continue
        size = masters.get(master, {"width": 0.0, "height": 0.0})
        key = f"spare_{match[1]}_{match[2]}"
        box = islands.get(key, (x, y, x, y))
        islands[key] = (min(box[0], x), min(box[1], y), max(box[2], x + size["width"]), max(box[3], y + size["height"]))
    if not islands:
        sys.exit("error: the layout holds no spare island")
    for x0, y0, x1, y1 in islands.values():
        left, right = int((x0 - x_low) * scale), int((x1 - x_low) * scale)
        top, bottom = int(height - (y1 - y_low) * scale), int(height - (y0 - y_low) * scale)
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        left, right = min(left, middle_x - 3), max(right, middle_x + 3)
        top, bottom = min(top, middle_y - 3), max(bottom, middle_y + 3)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, width - 1), min(bottom, height - 1)
        image[top:bottom + 1, left:right + 1] = (0, 255, 255)
        image[top + 1:bottom, left + 1:right] = (0, 0, 0)
    write_png(args.out, image)
    print(f"islands: {len(islands)} marked on {args.out} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
