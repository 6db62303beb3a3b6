"""Metal exits between the bond pads and their pad cells."""

import argparse
import sys

import klayout.db as db

# Kit layers (layer, datatype) from Metal2 to TopMetal2
EXIT_LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
               "TopMetal1": (126, 0), "TopMetal2": (134, 0)}

# The kit's deck recommends 7 um of full-width metal where metal leaves a pad (Pad.fR)
EXIT_LENGTH = 7.0


def main():
    parser = argparse.ArgumentParser(description="stand the bond pads off their pad cells and bridge the gap")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--bond", default="bondpad_70x70", help="bond pad cell")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"pad_exits: FAIL no top cell {args.top} in {args.input}")

    # Find the bond pads and the pad cells
    pads = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
    bonds = [inst for inst in top.each_inst() if inst.cell.name == args.bond]
    print(f"pad_exits: {len(bonds)} bond pads, {len(pads)} pad cells")
    if not bonds or len(bonds) != len(pads):
        sys.exit("pad_exits: FAIL every pad cell needs one bond pad")

    # Move each bond pad outwards and fill the gap on every exit layer
    # The kit's pad cells end their pad strip 3 um inside the cell, below cross bars on Metal3
    # to TopMetal2, so the exit cannot be drawn inside the cell. The bond pad moves out by the
    # exit length instead, and a bridge of its full width joins it to the cell.
    step = int(round(EXIT_LENGTH / layout.dbu))
    layers = [layout.layer(*number) for number in EXIT_LAYERS.values()]
    for bond in bonds:
        outer = bond.bbox()
        cell = min(pads, key=lambda pad: pad.bbox().center().distance(outer.center()))
        inner = cell.bbox()
        if outer.top <= inner.bottom:
            shift = db.Vector(0, -step)
            gap = db.Box(outer.left, outer.top - step, outer.right, inner.bottom)
        elif outer.bottom >= inner.top:
            shift = db.Vector(0, step)
            gap = db.Box(outer.left, inner.top, outer.right, outer.bottom + step)
        elif outer.right <= inner.left:
            shift = db.Vector(-step, 0)
            gap = db.Box(outer.right - step, outer.bottom, inner.left, outer.top)
        elif outer.left >= inner.right:
            shift = db.Vector(step, 0)
            gap = db.Box(inner.right, outer.bottom, outer.left + step, outer.top)
        else:
            sys.exit(f"pad_exits: FAIL bond pad at {outer} overlaps its pad cell at {inner}")
        thickness = gap.height() if shift.x == 0 else gap.width()
        if thickness != step:
            sys.exit(f"pad_exits: FAIL bond pad at {outer} does not abut its pad cell at {inner}")
        bond.transform(db.Trans(shift))
        for layer in layers:
            top.shapes(layer).insert(gap)

    layout.write(args.output)
    print(f"pad_exits: moved {len(bonds)} bond pads out by {EXIT_LENGTH} um and bridged them on "
          f"{', '.join(EXIT_LAYERS)}")


if __name__ == "__main__":
    main()
