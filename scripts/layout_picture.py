#!/usr/bin/env python3
"""Layout picture"""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

# colors of the units, by instance name
UNITS = [
    (r"u_tx_in\b", (255, 200, 60)),
    (r"u_tx_sequencer\b", (255, 140, 30)),
    (r"u_tx_forward\b", (240, 90, 40)),
    (r"u_tx_merge\b", (220, 40, 60)),
    (r"u_(replay_scheduler|replay_buffer|frame_table)\b", (250, 240, 90)),
    (r"u_rx_in\b", (60, 210, 230)),
    (r"u_rx_lane_decode\b", (40, 170, 240)),
    (r"u_rx_boundary\b", (60, 120, 250)),
    (r"u_rx_check\b", (80, 220, 140)),
    (r"u_rx_out\b", (40, 180, 90)),
    (r"u_(csr_axil|event_counters|core_reset|cfg_reset)\b", (200, 100, 230)),
    (r"(input|output)\d+$", (150, 150, 255)),
    (r"hold\d+$", (140, 140, 140)),
]
OTHER = (110, 110, 110)
SRAM_FILL = (30, 40, 70)
SRAM_EDGE = (170, 180, 220)
CLOCK_WIRE = (255, 255, 255)

# The leaf nets run mostly on M2 and M3 and would cover the cells, so only the upper wires are drawn.
CLOCK_LAYERS = ("M4", "M5", "M6", "M7")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = []
    clock_wires = []
    die = None
    dbu = None
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        words = text.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        record, statement = statement, ""
        if section == "COMPONENTS":
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, float(x), float(y), orient))
        elif section == "NETS" and "+ USE CLOCK" in record:
            for segment in re.split(r"\+ ROUTED|NEW", record)[1:]:
                if segment.split()[0] not in CLOCK_LAYERS:
                    continue
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    clock_wires.append((float(x0), float(y0), float(x1), float(y1)))
    if die is None or dbu is None:
        sys.exit(f"layout picture: FAIL, {path} has no DIEAREA or UNITS")
    return dbu, die, components, clock_wires


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    arguments = parser.parse_args()

    # read the layout
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_sizes(glob.glob(os.path.join(platform, "*.lef")))
    print(f"layout picture: reading {arguments.def_file}")
    dbu, die, components, clock_wires = read_def(arguments.def_file)
    scale = arguments.scale
    width = int(round((die[2] - die[0]) / dbu * scale))
    height = int(round((die[3] - die[1]) / dbu * scale))
    patterns = [(re.compile(pattern), color) for pattern, color in UNITS]

    # add up the cell area of each unit in each pixel
    colors = numpy.array([color for _, color in UNITS] + [OTHER], dtype=float)
    area = numpy.zeros((len(colors), height, width))
    srams = []
    missing = set()
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        left = (x - die[0]) / dbu
        bottom = (y - die[1]) / dbu
        if master.startswith("fakeram"):
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            srams.append((left, bottom, cell_width, cell_height))
            continue
        unit = next((index for index, (pattern, _) in enumerate(patterns) if pattern.match(name)), len(UNITS))
        column = min(width - 1, int((left + cell_width / 2) * scale))
        row = min(height - 1, int((bottom + cell_height / 2) * scale))
        area[unit, row, column] += cell_width * cell_height
    if missing:
        sys.exit(f"layout picture: FAIL, no size for {sorted(missing)[:5]}")

    # spread each pixel's area over its neighbours, so that the density reads smoothly
    padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
    area = sum(padded[:, 1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9

    # color each pixel by its units, brighter where denser
    total = area.sum(axis=0)
    mix = numpy.einsum("uhw,uc->hwc", area, colors) / numpy.maximum(total, 1e-9)[..., None]
    density = numpy.clip(total * scale * scale / 0.7, 0.0, 1.0)
    image = mix * density[..., None]

    # draw the SRAMs
    for left, bottom, cell_width, cell_height in srams:
        x0, x1 = int(left * scale), int((left + cell_width) * scale)
        y0, y1 = int(bottom * scale), int((bottom + cell_height) * scale)
        image[y0:y1, x0:x1] = SRAM_FILL
        image[y0:y1, [x0, x1 - 1]] = SRAM_EDGE
        image[[y0, y1 - 1], x0:x1] = SRAM_EDGE

    # draw the clock wires
    for x0, y0, x1, y1 in clock_wires:
        points = max(2, int(max(abs(x1 - x0), abs(y1 - y0)) / dbu * scale) + 1)
        columns = numpy.clip(((numpy.linspace(x0, x1, points) - die[0]) / dbu * scale).astype(int), 0, width - 1)
        rows = numpy.clip(((numpy.linspace(y0, y1, points) - die[1]) / dbu * scale).astype(int), 0, height - 1)
        image[rows, columns] = 0.45 * image[rows, columns] + 0.55 * numpy.array(CLOCK_WIRE)

    # write the picture, north up
    write_png(arguments.picture, numpy.ascontiguousarray(image[::-1].clip(0, 255).astype(numpy.uint8)))
    print(f"layout picture: {len(components)} instances, {len(srams)} SRAMs, {len(clock_wires)} clock wire "
          f"segments, {width} x {height} pixels, wrote {arguments.picture}")


if __name__ == "__main__":
    main()
