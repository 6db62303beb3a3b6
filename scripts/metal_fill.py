"""Metal fill of the chip GDS."""

import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# Kit layers (layer, datatype)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING = 0
PIN = 2
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
EDGESEAL = (39, 0)
NO_METAL_FILLER = (160, 0)

# Fill rules of the kit's DRC deck in um (MFil.a1, MFil.a2, MFil.b, MFil.c, MFil.d)
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0
FILL_SPACE = 0.42
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
GRID = 0.005

# Fill shapes in the order tried, largest first. The 2.5 um side is the room between the
# Metal1 rails of an empty 3.78 um row once both 0.42 um keep-outs are taken off.
SHAPES = [(5.0, 5.0), (5.0, 2.5), (2.5, 5.0), (5.0, 1.5), (1.5, 5.0), (5.0, 1.0), (1.0, 5.0),
          (2.5, 2.5), (1.5, 1.5), (1.0, 1.0)]

# Every tile below the target gets fill up to it. The target is well above the 25% of
# MFil.h, so that a window keeps its coverage where macros or pads take part of it, and
# well below the 60% global maximum.
TILE = 50.0
TARGET = 0.35

# Fill stays out of macros and pad cells by their outline and this margin, because the
# SRAM views in the GDS leave their bit cells empty.
OUTLINE_MARGIN = 1.0

START = time.time()

# Layout and fill frame, shared with the forked workers
CONTEXT = None


def report(message):
    print(f"metal_fill: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"metal_fill: FAIL {message}", flush=True)
    sys.exit(1)


class Chip:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            names = ", ".join(cell.name for cell in self.layout.top_cells())
            fail(f"{path} has no cell {top_name} (top cells: {names})")
        self.scratch = self.layout.create_cell("METAL_FILL_SCRATCH")

    def units(self, microns):
        return int(round(microns / self.layout.dbu))

    def region(self, layer, box=None):
        index = self.layout.find_layer(*layer)
        if index is None:
            return db.Region()
        if box is None:
            shapes = self.top.begin_shapes_rec(index)
        else:
            shapes = self.top.begin_shapes_rec_touching(index, box)
        # Copy the shapes, because a region built on an iterator reads the layout lazily
        region = db.Region()
        region.insert(shapes)
        return region

    def box(self, left, bottom, right, top):
        return db.Box(self.units(left), self.units(bottom), self.units(right), self.units(top))


def fill_cells(chip, number):
    half = FILL_SPACE / 2
    cells = []
    for width, height in SHAPES:
        cell = chip.layout.create_cell(f"METAL{number}_FILL_{width:g}x{height:g}")
        cell.shapes(chip.layout.layer(number, FILLER)).insert(chip.box(0, 0, width, height))
        cells.append((cell, chip.box(-half, -half, width + half, height + half), width * height))
    return cells


def tile_fill(chip, cells, tile, room, current):
    """Return the fill boxes that take one tile up to the target coverage."""
    area = tile.area() * chip.layout.dbu ** 2
    needed = TARGET * area - current
    candidates = []
    total = 0.0
    free = room
    for cell, footprint, shape_area in cells:
        if free.is_empty() or total >= needed:
            break
        row_step = db.Vector(footprint.width(), 0)
        column_step = db.Vector(0, footprint.height())
        # Polygons without room for this shape come back whole, the others as their rest
        remaining = db.Region()
        untouched = db.Region()
        chip.scratch.fill_region(free, cell.cell_index(), footprint, row_step, column_step, None,
                                 remaining, db.Vector(0, 0), untouched)
        for instance in chip.scratch.each_inst():
            for member in instance.cell_inst.each_trans():
                candidates.append(cell.bbox().transformed(member))
                total += shape_area
        chip.scratch.clear_insts()
        free = remaining + untouched

    # Take an even share of the candidates when they give more than needed
    candidates.sort(key=lambda shape: (shape.bottom, shape.left))
    share = min(1.0, needed / total) if total > 0 else 0.0
    chosen = []
    seen = 0.0
    taken = 0.0
    for shape in candidates:
        shape_area = shape.area() * chip.layout.dbu ** 2
        seen += shape_area
        if taken < share * seen:
            chosen.append(shape)
            taken += shape_area
    return chosen, taken


def fill_layer(job):
    """Fill one metal tile by tile and return its new boxes with a summary."""
    chip, frame, name, number = CONTEXT + job
    layout = chip.layout
    top = chip.top
    half = FILL_SPACE / 2
    step = chip.units(TILE)
    frame_box = frame.bbox()
    columns = range(frame_box.left // step, frame_box.right // step + 1)
    rows = range(frame_box.bottom // step, frame_box.top // step + 1)
    keepout = chip.region(TRANS).sized(chip.units(TRANS_SPACE - half)) + chip.region(NO_METAL_FILLER)
    keepout += chip.region((number, NOFILL))
    cells = fill_cells(chip, number)
    output = top.shapes(layout.layer(number, FILLER))
    boxes = []
    low_before = 0
    low_after = 0
    added_area = 0.0
    for column in columns:
        for row in rows:
            tile = db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step)
            clip = tile.enlarged(step // 10, step // 10)
            tile_region = db.Region(tile)
            drawn = chip.region((number, DRAWING), clip) + chip.region((number, PIN), clip)
            filler = chip.region((number, FILLER), clip)
            slit = chip.region((number, SLIT), clip)
            current = (((drawn + filler) - slit) & tile_region).area() * layout.dbu ** 2
            if current >= TARGET * TILE * TILE:
                continue
            low_before += 1

            # Keep the fill boxes plus half the fill space clear of metal and earlier fill
            room = (frame & tile_region) - drawn.sized(chip.units(METAL_SPACE - half))
            room -= filler.sized(chip.units(FILL_SPACE - half))
            room -= slit + (keepout & db.Region(clip))
            chosen, taken = tile_fill(chip, cells, tile, room, current)

            # Insert the tile's fill at once, so that the next tiles keep clear of it
            for shape in chosen:
                output.insert(shape)
                boxes.append((shape.left, shape.bottom, shape.right, shape.top))
            added_area += taken
            if current + taken < TARGET * TILE * TILE:
                low_after += 1
    return name, number, boxes, added_area, low_before, low_after


def main():
    parser = argparse.ArgumentParser(description="add Metal1 to Metal5 fill to a sealed GDS")
    parser.add_argument("input", help="sealed GDS after the kit's filler")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--keep-out", default=r"RM_IHPSG13_.*|sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler\d+|bondpad_.*",
                        help="cells kept free of fill by their outline (regular expression)")
    parser.add_argument("--threads", type=int, default=4, help="metals filled at once")
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.isfile(arguments.input):
        fail(f"no input {arguments.input}")
    chip = Chip(arguments.input, arguments.top)
    layout = chip.layout
    top = chip.top
    report(f"read {arguments.input}, top cell {top.name}")
    for name, number in METALS.items():
        if layout.find_layer(number, DRAWING) is None:
            fail(f"{arguments.input} has no {name} ({number}/{DRAWING})")
        if layout.find_layer(number, FILLER) is None:
            fail(f"{arguments.input} has no {name} fill ({number}/{FILLER}): run the kit's filler first")

    # Find the fill frame inside the seal ring
    seal = chip.region(EDGESEAL).merged()
    frame = seal.holes()
    if frame.is_empty():
        fail(f"{arguments.input} has no closed seal ring on {EDGESEAL[0]}/{EDGESEAL[1]}")

    # Take macros and pad cells out of the frame
    pattern = re.compile(arguments.keep_out)
    outlines = db.Region()
    margin = chip.units(OUTLINE_MARGIN)
    for instance in top.each_inst():
        if pattern.fullmatch(instance.cell.name):
            outlines.insert(instance.bbox().enlarged(margin, margin))
    if outlines.is_empty():
        fail(f"no cell matches {arguments.keep_out}")
    frame -= outlines
    report(f"frame of {frame.area() * layout.dbu ** 2:.0f} um2 without macros and pad cells")

    # Refuse fill shapes outside the width rules
    for width, height in SHAPES:
        if min(width, height) < MIN_WIDTH or max(width, height) > MAX_WIDTH:
            fail(f"fill shape {width} x {height} um breaks MFil.a1 or MFil.a2")

    # Fill the metals in parallel
    # Each worker is forked with its own copy of the layout and fills one metal.
    global CONTEXT
    CONTEXT = (chip, frame)
    jobs = list(METALS.items())
    grid = chip.units(GRID)
    context = multiprocessing.get_context("fork")
    with context.Pool(min(arguments.threads, len(jobs))) as pool:
        for name, number, boxes, added_area, low_before, low_after in pool.imap_unordered(fill_layer, jobs):
            # Refuse shapes off the manufacturing grid
            off_grid = [box for box in boxes if any(coordinate % grid for coordinate in box)]
            if off_grid:
                fail(f"{name}: {len(off_grid)} fill shapes off the {GRID} um grid, first {off_grid[0]}")
            output = top.shapes(layout.layer(number, FILLER))
            for box in boxes:
                output.insert(db.Box(*box))
            report(f"{name}: {len(boxes)} shapes, {added_area:.0f} um2 added, "
                   f"tiles under {100 * TARGET:.0f}%: {low_before} before, {low_after} after")

    # Write the result
    chip.scratch.delete()
    layout.write(arguments.output)
    report(f"wrote {arguments.output}")
    return 0


sys.exit(main())
