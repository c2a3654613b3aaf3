#!/usr/bin/env python3
"""Draw the floorplan of a placed DEF of bae: macros, and standard cells coloured by unit."""

import argparse
import gzip
import os
import re
import sys

import numpy

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_64x64.lef",
]

# Units by instance name, first match wins; the rest are clock, repair and port cells
UNITS = [
    ("row engine", r"^u_row_engine\.", (235, 140, 40)),
    ("banks", r"^u_bank\[", (70, 130, 230)),
    ("host port", r"^u_host\.", (60, 190, 90)),
    ("address unit", r"^u_address\.", (170, 90, 210)),
    ("design port", r"^u_emu\.", (225, 60, 60)),
    ("ring node", r"^u_ring\.", (230, 210, 60)),
    ("other", r"", (150, 150, 150)),
]
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BACKGROUND = (16, 16, 24)
MACRO_FILL = (95, 95, 110)
MACRO_EDGE = (200, 200, 215)


def read_sizes(paths):
    """Master sizes in microns from the LEFs"""
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, blocks


def read_components(path):
    """Die box and placed components of a DEF, in database units"""
    opener = gzip.open if path.endswith(".gz") else open
    units = None
    die = None
    components = []
    inside = False
    pending = ""
    with opener(path, "rt") as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                pending = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or die is None or not components:
        raise ValueError(f"{path}: no units, die area or placed components")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("ppm_file")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--tile", type=int, default=4, help="pixels a side over which cell area is averaged")
    args = parser.parse_args()

    sizes, blocks = read_sizes([os.path.join(PLATFORM, lef) for lef in LEFS])
    units, die, components = read_components(args.def_file)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = args.width / die_width
    width = args.width
    height = int(round(die_height * scale))
    pixel_area = (1.0 / scale) ** 2

    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    area = numpy.zeros((len(UNITS), height, width))
    macros = []
    unknown = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = (x - die[0]) / units
        bottom = (y - die[1]) / units
        if master in blocks:
            macros.append((left, bottom, cell_width, cell_height))
            continue
        if SKIPPED.match(master):
            continue
        column = min(width - 1, int((left + cell_width / 2) * scale))
        row = min(height - 1, int((die_height - bottom - cell_height / 2) * scale))
        unit = next(index for index, pattern in enumerate(patterns) if pattern.search(name))
        area[unit, row, column] += cell_width * cell_height
    if unknown:
        sys.stderr.write(f"floorplan_picture: no size for {sorted(unknown)[:5]}\n")
        return 1

    # Cell area is averaged over tiles of a few pixels, since a cell is smaller than a pixel.
    # Each pixel takes the colours of its units by area, brighter where cells are dense.
    tile = args.tile
    rows = -(-height // tile) * tile
    columns = -(-width // tile) * tile
    padded = numpy.zeros((len(UNITS), rows, columns))
    padded[:, :height, :width] = area
    tiled = padded.reshape(len(UNITS), rows // tile, tile, columns // tile, tile).sum(axis=(2, 4)) / (tile * tile)
    area = numpy.repeat(numpy.repeat(tiled, tile, axis=1), tile, axis=2)[:, :height, :width]
    colours = numpy.array([colour for _, _, colour in UNITS], dtype=float)
    total = area.sum(axis=0)
    mixed = numpy.einsum("uhw,uc->hwc", area, colours) / numpy.maximum(total, 1e-12)[:, :, None]
    density = numpy.clip(total / pixel_area / 0.7, 0.0, 1.0)[:, :, None]
    image = numpy.array(BACKGROUND, dtype=float) * (1 - density) + mixed * density

    for left, bottom, cell_width, cell_height in macros:
        x0 = int(left * scale)
        x1 = max(x0 + 1, int((left + cell_width) * scale))
        y0 = int((die_height - bottom - cell_height) * scale)
        y1 = max(y0 + 1, int((die_height - bottom) * scale))
        image[y0:y1, x0:x1] = MACRO_FILL
        image[y0:y1, [x0, x1 - 1]] = MACRO_EDGE
        image[[y0, y1 - 1], x0:x1] = MACRO_EDGE
    image[[0, -1], :] = MACRO_EDGE
    image[:, [0, -1]] = MACRO_EDGE

    with open(args.ppm_file, "wb") as picture:
        picture.write(f"P6 {width} {height} 255\n".encode())
        picture.write(numpy.clip(image, 0, 255).astype(numpy.uint8).tobytes())
    legend = ", ".join(f"{unit} rgb{colour}" for unit, _, colour in UNITS)
    print(f"floorplan_picture: {width} x {height} pixels, {len(macros)} macros; {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
