"""Activ and GatPoly fill of the chip GDS."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Kit layers (layer, datatype)
ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY = (5, 0)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGESEAL = (39, 0)
DFPAD = (41, 0)
PWELL_BLOCK = (46, 21)

# Keep-outs in um, named after the rules of the kit's DRC deck
AFIL_C1 = 0.42
AFIL_C = 1.1
AFIL_D = 1.0
AFIL_E = 1.0
AFIL_I = 1.5
AFIL_B = 1.0
GFIL_D = 1.1
GFIL_E = 1.1
GFIL_F = 1.1

# The deck holds only drawn Activ to Seal.b and Pad.d1R. Fill keeps them too, and stays
# out of macro outlines by the widest keep-out above, because the SRAM views in the GDS
# leave their bit cells empty.
SEAL_B = 4.9
PAD_D1R = 11.2
MACRO_MARGIN = 1.5

# Fill tile on a 5 um lattice. The GatPoly bar crosses the Activ box like a gate and
# overhangs it by 0.25 um at both ends, above the 0.18 um of GFil.j, and neighbouring
# bars are 0.9 um apart (GFil.c 0.8 um). The Activ spacing of 1.0 um is the tech file's
# AFil.b, wider than the 0.42 um the deck checks.
PITCH = 5.0
ACTIV_BOX = (0.5, 0.7, 4.5, 4.3)
GATPOLY_BOX = (1.5, 0.45, 3.5, 4.55)

START = time.time()


def report(message):
    print(f"activ_fill: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"activ_fill: FAIL {message}", flush=True)
    sys.exit(1)


class Chip:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            names = ", ".join(cell.name for cell in self.layout.top_cells())
            fail(f"{path} has no cell {top_name} (top cells: {names})")

    def units(self, microns):
        return int(round(microns / self.layout.dbu))

    def region(self, cell, layer, depth=None):
        index = self.layout.find_layer(*layer)
        if index is None:
            return db.Region()
        return self.flat(cell, index, depth)

    def flat(self, cell, index, depth=None):
        shapes = cell.begin_shapes_rec(index)
        if depth is not None:
            shapes.max_depth = depth
        # Copy the shapes, because a region built on an iterator reads the layout lazily
        region = db.Region()
        region.insert(shapes)
        return region

    def sized(self, region, microns):
        return region.sized(self.units(microns))

    def band(self, region, microns):
        region = region.merged()
        return self.sized(region, microns) - self.sized(region, -microns)

    def box(self, corners):
        return db.Box(*(self.units(value) for value in corners))


def activ_keepout(chip, cell, depth=None):
    def layer(number):
        return chip.region(cell, number, depth)

    keepout = chip.sized(layer(ACTIV), AFIL_C1)
    keepout += chip.sized(layer(CONT) + layer(GATPOLY), AFIL_C)
    keepout += chip.band(layer(NWELL) + layer(NBULAY), AFIL_D)
    keepout += chip.sized(layer(TRANS), AFIL_E)
    # Keep out of PWell:block entirely, so AFil.j never applies
    keepout += chip.sized(layer(PWELL_BLOCK), AFIL_I)
    keepout += layer(ACTIV_NOFILL)
    return keepout.merged()


def gatpoly_keepout(chip, cell, depth=None):
    def layer(number):
        return chip.region(cell, number, depth)

    devices = layer(ACTIV) + layer(GATPOLY) + layer(CONT) + layer(PSD) + layer(NSD_BLOCK) + layer(SALBLOCK)
    keepout = chip.sized(devices, GFIL_D)
    keepout += chip.band(layer(NWELL) + layer(NBULAY), GFIL_E)
    keepout += chip.sized(layer(TRANS), GFIL_F)
    keepout += layer(GATPOLY_NOFILL)
    return keepout.merged()


def drawn_area(chip, layer, threads):
    class Sum(db.TileOutputReceiver):
        total = 0

        def put(self, ix, iy, tile, value, dbu, clip):
            self.total += value

    total = Sum()
    processor = db.TilingProcessor()
    processor.dbu = chip.layout.dbu
    processor.threads = threads
    processor.tile_size(400, 400)
    index = chip.layout.find_layer(*layer)
    if index is None:
        return 0.0
    processor.input("shapes", chip.layout, chip.top.cell_index(), index)
    processor.output("total", total)
    processor.queue("_output(total, (shapes & _tile).area)")
    processor.execute("drawn area")
    return total.total * chip.layout.dbu ** 2


def main():
    parser = argparse.ArgumentParser(description="add Activ and GatPoly fill to a sealed GDS")
    parser.add_argument("input", help="sealed and metal-filled GDS")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--macros", default="RM_IHPSG13_.*",
                        help="cells kept free of fill by their outline (regular expression)")
    parser.add_argument("--threads", type=int, default=4, help="threads for the density figures")
    arguments = parser.parse_args()

    # Read the layout
    if not os.path.isfile(arguments.input):
        fail(f"no input {arguments.input}")
    chip = Chip(arguments.input, arguments.top)
    layout = chip.layout
    top = chip.top
    report(f"read {arguments.input}, top cell {top.name}")
    for layer in (ACTIV_FILLER, GATPOLY_FILLER):
        if not chip.region(top, layer).is_empty():
            fail(f"{arguments.input} already holds fill on {layer[0]}/{layer[1]}")

    # Find the fill frame inside the seal ring
    seal = chip.region(top, EDGESEAL).merged()
    inside = seal.holes()
    if inside.is_empty():
        fail(f"{arguments.input} has no closed seal ring on {EDGESEAL[0]}/{EDGESEAL[1]}")
    frame = chip.sized(inside, -SEAL_B)

    # Compute the keep-outs once for every cell placed in the top cell
    macro_pattern = re.compile(arguments.macros)
    activ_layer = layout.layer()
    gatpoly_layer = layout.layer()
    children = sorted({instance.cell_index for instance in top.each_inst()})
    macros = 0
    for index in children:
        cell = layout.cell(index)
        if macro_pattern.fullmatch(cell.name):
            macros += 1
            outline = cell.bbox()
            cell.shapes(activ_layer).insert(outline.enlarged(chip.units(MACRO_MARGIN), chip.units(MACRO_MARGIN)))
            cell.shapes(gatpoly_layer).insert(outline.enlarged(chip.units(MACRO_MARGIN), chip.units(MACRO_MARGIN)))
            continue
        cell.shapes(activ_layer).insert(activ_keepout(chip, cell))
        cell.shapes(gatpoly_layer).insert(gatpoly_keepout(chip, cell))
    report(f"keep-outs of {len(children)} cells, {macros} of them macros kept free by outline")

    # Flatten the keep-outs one level down and add the top cell's own shapes
    pads = chip.sized(chip.region(top, DFPAD), PAD_D1R)
    activ_keepouts = chip.flat(top, activ_layer, 1)
    gatpoly_keepouts = chip.flat(top, gatpoly_layer, 1)
    activ_keepouts += activ_keepout(chip, top, 0) + pads
    gatpoly_keepouts += gatpoly_keepout(chip, top, 0) + pads
    layout.delete_layer(activ_layer)
    layout.delete_layer(gatpoly_layer)
    activ_space = frame - activ_keepouts
    gatpoly_space = frame - gatpoly_keepouts
    report(f"room for Activ fill {activ_space.area() * layout.dbu ** 2:.0f} um2, "
           f"for GatPoly fill {gatpoly_space.area() * layout.dbu ** 2:.0f} um2")

    # Build the fill cells
    tile = layout.create_cell("ACTIV_GATPOLY_FILL")
    tile.shapes(layout.layer(*ACTIV_FILLER)).insert(chip.box(ACTIV_BOX))
    tile.shapes(layout.layer(*GATPOLY_FILLER)).insert(chip.box(GATPOLY_BOX))
    activ_tile = layout.create_cell("ACTIV_FILL")
    activ_tile.shapes(layout.layer(*ACTIV_FILLER)).insert(chip.box(ACTIV_BOX))
    footprint = tile.bbox()
    row_step = db.Vector(chip.units(PITCH), 0)
    column_step = db.Vector(0, chip.units(PITCH))
    origin = db.Point(0, 0)

    # Place Activ with GatPoly where both fit, then Activ alone on the same lattice.
    # Both passes use the tile's footprint as the fill box, because its lower left
    # corner sets the lattice.
    outline_layer = layout.layer()
    tile.shapes(outline_layer).insert(footprint)
    top.fill_region(activ_space & gatpoly_space, tile.cell_index(), footprint, row_step, column_step, origin)
    placed = chip.flat(top, outline_layer, 1)
    layout.delete_layer(outline_layer)
    tiles = placed.count()
    if tiles == 0:
        fail("no room for fill inside the seal ring")
    report(f"placed {tiles} Activ and GatPoly tiles")
    top.fill_region(activ_space - placed, activ_tile.cell_index(), footprint, row_step, column_step, origin)

    # Fill the strips left over with Activ alone on a lattice shifted by half a pitch
    filler = chip.region(top, ACTIV_FILLER) + chip.region(top, GATPOLY_FILLER)
    shifted = db.Point(chip.units(PITCH / 2), chip.units(PITCH / 2))
    top.fill_region(activ_space - chip.sized(filler, AFIL_B), activ_tile.cell_index(), chip.box(ACTIV_BOX),
                    row_step, column_step, shifted)
    activ_only = sum(instance.cell_inst.size() for instance in top.each_inst()
                     if instance.cell_index == activ_tile.cell_index())
    report(f"placed {activ_only} Activ tiles")

    # Report the densities before and after
    die = top.dbbox().area()
    activ_box = db.DBox(*ACTIV_BOX).area()
    gatpoly_box = db.DBox(*GATPOLY_BOX).area()
    activ_drawn = drawn_area(chip, ACTIV, arguments.threads)
    gatpoly_drawn = drawn_area(chip, GATPOLY, arguments.threads)
    activ_fill = (tiles + activ_only) * activ_box
    gatpoly_fill = tiles * gatpoly_box
    report(f"Activ density {100 * activ_drawn / die:.2f}% -> {100 * (activ_drawn + activ_fill) / die:.2f}% "
           f"({activ_fill:.0f} um2 added)")
    report(f"GatPoly density {100 * gatpoly_drawn / die:.2f}% -> {100 * (gatpoly_drawn + gatpoly_fill) / die:.2f}% "
           f"({gatpoly_fill:.0f} um2 added)")

    # Write the result
    layout.write(arguments.output)
    report(f"wrote {arguments.output}")
    return 0


sys.exit(main())
