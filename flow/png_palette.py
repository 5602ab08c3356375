#!/usr/bin/env python3
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"
CHANNELS = {2: 3, 6: 4}
# 64 colors keep a layout picture of 800 pixels near 140 KB, and more colors add nothing visible
COLORS = 64


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != SIGNATURE:
        sys.exit(f"png_palette: {path} is not a PNG file")
    position = 8
    header = None
    packed = []
    while position + 8 <= len(data):
        size, name = struct.unpack(">I4s", data[position : position + 8])
        body = data[position + 8 : position + 8 + size]
        position += size + 12
        if name == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif name == b"IDAT":
            packed.append(body)
        elif name == b"IEND":
            break
    if header is None:
        sys.exit(f"png_palette: {path} has no header")
    width, height, depth, kind, _, _, interlace = header
    if depth != 8 or kind not in CHANNELS or interlace:
        sys.exit(f"png_palette: {path} is not 8-bit RGB or RGBA without interlace")
    step = CHANNELS[kind]
    stride = width * step
    try:
        data = zlib.decompress(b"".join(packed))
    except zlib.error:
        data = b""
    if len(data) != height * (stride + 1):
        sys.exit(f"png_palette: {path} is cut short")

    # undo the row filters, then drop alpha
    pixels = []
    prior = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        row_filter = data[start]
        row = bytearray(data[start + 1 : start + 1 + stride])
        for i in range(stride):
            left = row[i - step] if i >= step else 0
            up = prior[i]
            corner = prior[i - step] if i >= step else 0
            if row_filter == 1:
                row[i] = (row[i] + left) & 255
            elif row_filter == 2:
                row[i] = (row[i] + up) & 255
            elif row_filter == 3:
                row[i] = (row[i] + ((left + up) >> 1)) & 255
            elif row_filter == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                if distances[0] <= distances[1] and distances[0] <= distances[2]:
                    row[i] = (row[i] + left) & 255
                elif distances[1] <= distances[2]:
                    row[i] = (row[i] + up) & 255
                else:
                    row[i] = (row[i] + corner) & 255
            elif row_filter != 0:
                sys.exit(f"png_palette: {path} has an unknown row filter")
        for x in range(width):
            if step == 4 and row[4 * x + 3] != 255:
                sys.exit(f"png_palette: {path} has transparent pixels")
            pixels.append(bytes(row[step * x : step * x + 3]))
        prior = row
    return width, height, pixels


def describe(box):
    ranges = [max(color[c] for color, _ in box) - min(color[c] for color, _ in box) for c in range(3)]
    channel = ranges.index(max(ranges))
    population = sum(n for _, n in box)
    return ranges[channel] * population, channel, population, box


def median_cut(histogram, count):
    boxes = [describe(list(histogram.items()))]
    while len(boxes) < count:
        index = max(range(len(boxes)), key=lambda i: boxes[i][0])
        score, channel, population, box = boxes[index]
        if score == 0:
            break
        box = sorted(box, key=lambda entry: entry[0][channel])
        half = 0
        for split, (_, n) in enumerate(box):
            half += n
            if half * 2 >= population:
                break
        split = min(split, len(box) - 2) + 1
        boxes[index : index + 1] = [describe(box[:split]), describe(box[split:])]

    palette = bytearray()
    index_of = {}
    for index, (_, _, population, box) in enumerate(boxes):
        for c in range(3):
            palette.append(round(sum(color[c] * n for color, n in box) / population))
        for color, _ in box:
            index_of[color] = index
    return bytes(palette), index_of


def chunk(name, body):
    return struct.pack(">I", len(body)) + name + body + struct.pack(">I", zlib.crc32(name + body))


def write_png(path, width, height, palette, indices, note):
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        rows.extend(indices[y * width : (y + 1) * width])
    with open(path, "wb") as file:
        file.write(SIGNATURE)
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", palette))
        if note:
            file.write(chunk(b"tEXt", b"Comment\0" + note.encode("latin-1")))
        file.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: png_palette.py INPUT.png OUTPUT.png [COMMENT]")
    width, height, pixels = read_png(sys.argv[1])
    histogram = {}
    for pixel in pixels:
        histogram[pixel] = histogram.get(pixel, 0) + 1
    palette, index_of = median_cut(histogram, COLORS)
    indices = bytes(index_of[pixel] for pixel in pixels)
    write_png(sys.argv[2], width, height, palette, indices, sys.argv[3] if len(sys.argv) == 4 else "")
    print(f"png_palette: {width} x {height}, {len(histogram)} colors in {len(palette) // 3}")


if __name__ == "__main__":
    main()
