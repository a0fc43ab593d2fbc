"""Draws the boxes written by layout_picture.tcl as a PNG, with the standard library only."""
import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_npu_rx": (230, 120, 40),
    "u_tile_buffer": (200, 160, 40),
    "u_sequencer": (150, 110, 60),
    "u_anchor_store": (60, 160, 80),
    "u_weight_store": (40, 130, 130),
    "u_context_mac": (60, 190, 190),
    "u_quant_lane": (180, 70, 170),
    "u_cdf_table": (120, 60, 160),
    "u_coder_tx": (220, 60, 60),
    "u_regfile": (90, 90, 200),
    "u_apb_slave": (60, 60, 140),
}
OTHER = (170, 170, 170)
MACRO = (40, 70, 150)
PIN = (255, 140, 0)
SPARE = (0, 0, 0)


def main(boxes_path, png_path, width):
    rows = [line.split() for line in open(boxes_path)]
    die = next(row for row in rows if row[0] == "die")
    x0, y0, x1, y1 = map(int, die[2:6])
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, max(left, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, max(top, int((y1 - box[1]) * scale)))
        for row in range(top, bottom + 1):
            image[row][3 * left:3 * right + 3] = bytes(colour) * (right - left + 1)

    for kind, unit, *coords in rows:
        box = list(map(int, coords))
        if kind == "cell":
            fill(box, UNIT_COLOURS.get(unit, OTHER))
    for kind, unit, *coords in rows:
        if kind == "macro":
            fill(list(map(int, coords)), MACRO)

    # Each spare cluster in black, framed 2 um out
    clusters = {}
    for kind, unit, *coords in rows:
        if kind == "spare":
            box = list(map(int, coords))
            fill(box, SPARE)
            if unit in clusters:
                old = clusters[unit]
                clusters[unit] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
            else:
                clusters[unit] = box
    grow = int(2.0 / scale)
    edge = int(0.9 / scale)
    for box in clusters.values():
        left, bottom, right, top = box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow
        for side in ([left, bottom, right, bottom + edge], [left, top - edge, right, top],
                     [left, bottom, left + edge, top], [right - edge, bottom, right, top]):
            fill(side, SPARE)
    for kind, unit, *coords in rows:
        if kind == "pin":
            box = list(map(int, coords))
            grow = int(1.5 / scale)
            fill([box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow], PIN)

    raw = b"".join(b"\x00" + bytes(row) for row in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            png.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 900)
