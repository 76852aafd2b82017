"""Congestion map from global-route guides: track use per tile and layer, as a table and a picture.

python3 flow/congestion_map.py GUIDES DBU DIE_WIDTH_UM DIE_HEIGHT_UM "M2:H:0.039 M3:V:0.036 ..." OUT_PREFIX
"""

import struct
import sys
import zlib

TILE_UM = 5.0


def read_guides(path):
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5:
                yield tuple(int(value) for value in fields[:4]) + (fields[4],)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def colour(usage):
    # white at zero, through yellow, to red at full use and beyond
    level = min(usage, 1.0)
    if level < 0.5:
        return (255, 255, int(255 * (1 - 2 * level)))
    return (255, int(255 * (2 - 2 * level)), 0)


def main():
    guide_path, dbu, width_um, height_um, layer_text, prefix = sys.argv[1:7]
    dbu = int(dbu)
    layers = {}
    for entry in layer_text.split():
        name, direction, pitch = entry.split(":")
        layers[name] = (direction, float(pitch))
    tile = TILE_UM * dbu
    columns = int(float(width_um) / TILE_UM) + 1
    rows = int(float(height_um) / TILE_UM) + 1
    used = {name: [0.0] * (columns * rows) for name in layers}

    for x0, y0, x1, y1, name in read_guides(guide_path):
        if name not in layers:
            continue
        horizontal = layers[name][0] == "H"
        for column in range(int(x0 // tile), min(int((x1 - 1) // tile), columns - 1) + 1):
            for row in range(int(y0 // tile), min(int((y1 - 1) // tile), rows - 1) + 1):
                left, bottom = column * tile, row * tile
                across_x = min(x1, left + tile) - max(x0, left)
                across_y = min(y1, bottom + tile) - max(y0, bottom)
                if across_x <= 0 or across_y <= 0:
                    continue
                # one track of the layer's direction, over the part of the tile that the guide spans
                used[name][row * columns + column] += (across_x if horizontal else across_y) / tile

    capacity = {name: TILE_UM / pitch for name, (direction, pitch) in layers.items()}
    usage = {name: [value / capacity[name] for value in used[name]] for name in layers}
    worst = [max(usage[name][index] for name in layers) for index in range(columns * rows)]

    with open(prefix + ".csv", "w") as table:
        table.write("x_um,y_um," + ",".join(layers) + ",worst\n")
        for row in range(rows):
            for column in range(columns):
                index = row * columns + column
                values = ",".join("%.3f" % usage[name][index] for name in layers)
                table.write("%.1f,%.1f,%s,%.3f\n" % (column * TILE_UM, row * TILE_UM, values, worst[index]))

    scale = 4
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(worst[row * columns + column]) * scale)
        pixels.extend(line * scale)
    write_png(prefix + ".png", pixels, columns * scale, rows * scale)

    ranked = sorted(range(columns * rows), key=lambda index: -worst[index])[:10]
    print("congestion_map: %d x %d tiles of %.0f um; busiest:" % (columns, rows, TILE_UM))
    for index in ranked:
        name = max(layers, key=lambda layer: usage[layer][index])
        print("  %6.1f %6.1f um  %s %.0f%%" % ((index % columns) * TILE_UM, (index // columns) * TILE_UM,
                                            name, 100 * usage[name][index]))


main()
