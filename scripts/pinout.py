"""Pinout for the board."""

import argparse
import csv
import difflib
import os
import re
import sys

import odb

PAD_COUNT = 78
SIDE_ORDER = ["south", "east", "north", "west"]
DOMAINS = {"vdd": "core", "vss": "core", "iovdd": "I/O", "iovss": "I/O"}
DOMAIN_POWER = {"core": "vdd", "I/O": "iovdd"}
PORT_DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "tri-state out": "OUTPUT", "in and out": "INOUT"}
COLUMNS = ["No.", "Side", "Net", "Direction", "Pad cell", "Supply", "X (um)", "Y (um)"]
CSV_COLUMNS = ["number", "side", "net", "direction", "pad_cell", "supply", "x_um", "y_um"]

# The kit's pad cells have no passivation opening of their own. It is drawn in the separate
# bond-pad cell, and these are its corners on the Passiv layer in that cell's coordinates, in um.
OPENINGS = {"bondpad_70x70": (2.135, 2.135, 67.86, 67.86)}


def fail(message):
    print(f"pinout: FAIL {message}", flush=True)
    sys.exit(1)


def default_liberty():
    if "PDK_ROOT" not in os.environ:
        return None
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib",
                        "sg13g2_io_typ_1p2V_3p3V_25C.lib")


def read_pad_cells(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    voltages = {name: float(value) for name, value in
                re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.]+)\s*\)", text)}

    # Collect the attributes of each cell's pins and supply pins
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    cells = {}
    stack = []
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pin": {}, "pg_pin": {}}
            elif kind in ("pin", "pg_pin") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]][kind][name] = {}
        elif match.group(3):
            if stack:
                stack.pop()
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "pg_pin"):
            cell, (kind, name) = stack[1][1], stack[2]
            cells[cell][kind][name][match.group(4)] = match.group(5).strip().strip('"')
    return cells, voltages


def pad_terminal(name, cells, voltages):
    """Bond-pad pin, direction and supply domain of a pad cell, from the kit's Liberty."""
    if name not in cells:
        fail(f"pad cell {name} is not in the Liberty file")
    cell = cells[name]
    signals = [(pin, attributes) for pin, attributes in cell["pin"].items()
               if attributes.get("is_pad") == "true"]
    supplies = [(pin, attributes) for pin, attributes in cell["pg_pin"].items()
                if attributes.get("is_pad") == "true"]
    if len(signals) + len(supplies) != 1:
        fail(f"{name}: {len(signals) + len(supplies)} bond-pad terminals in the Liberty file, expected 1")

    if signals:
        pin, attributes = signals[0]
        kind = attributes.get("direction")
        if kind == "input":
            direction = "in"
        elif kind == "output":
            direction = "tri-state out" if "three_state" in attributes else "out"
        elif kind == "inout":
            direction = "in and out"
        else:
            fail(f"{name}/{pin}: direction {kind}")
        supply = attributes.get("related_power_pin")
    else:
        pin, attributes = supplies[0]
        direction = "supply"
        supply = pin
    if supply not in DOMAINS:
        fail(f"{name}/{pin}: supply {supply} is neither core nor I/O")
    domain = DOMAINS[supply]
    voltage = voltages.get(DOMAIN_POWER[domain])
    if voltage is None:
        fail(f"no voltage_map for {DOMAIN_POWER[domain]}")
    return pin, direction, f"{domain} {voltage:g} V"


def side_of(box, core):
    if box.xMax() <= core.xMin():
        return "west"
    if box.xMin() >= core.xMax():
        return "east"
    if box.yMin() >= core.yMax():
        return "north"
    if box.yMax() <= core.yMin():
        return "south"
    return None


def touches(first, second):
    return (first.xMin() <= second.xMax() and second.xMin() <= first.xMax()
            and first.yMin() <= second.yMax() and second.yMin() <= first.yMax())


def read_pads(database_path, cells, voltages):
    database = odb.dbDatabase.create()
    if not os.path.isfile(database_path) or odb.read_db(database, database_path) is None:
        fail(f"cannot read {database_path}")
    block = database.getChip().getBlock()
    units = database.getTech().getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    pads = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")
            and inst.getMaster().getType() != "PAD_SPACER"]
    bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getType() == "COVER"
                 and inst.findITerm("pad") is not None]
    print(f"pinout: {len(pads)} pad cells and {len(bond_pads)} bond pads", flush=True)
    if len(pads) != PAD_COUNT:
        fail(f"{len(pads)} pad cells, expected {PAD_COUNT}")

    rows = []
    for inst in pads:
        master = inst.getMaster().getName()
        pin, direction, supply = pad_terminal(master, cells, voltages)
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            fail(f"{inst.getName()}: its {pin} pin has no net")
        ports = list(net.getBTerms())
        if len(ports) != 1:
            fail(f"{inst.getName()}: net {net.getName()} has {len(ports)} ports")
        port = ports[0]
        if direction == "supply":
            if port.getSigType() not in ("POWER", "GROUND"):
                fail(f"{inst.getName()}: supply pad on signal net {net.getName()}")
        elif PORT_DIRECTIONS[direction] != port.getIoType():
            fail(f"{inst.getName()}: pad cell gives {direction}, port {port.getName()} is {port.getIoType()}")

        side = side_of(inst.getBBox(), core)
        if side is None:
            fail(f"{inst.getName()}: not outside the core area")

        # Find the bond pad on the pad cell's outer edge
        found = [bond for bond in bond_pads if touches(bond.getBBox(), inst.getBBox())
                 and bond.findITerm("pad").getNet() is not None
                 and bond.findITerm("pad").getNet().getName() == net.getName()]
        if len(found) != 1:
            fail(f"{inst.getName()}: {len(found)} bond pads on net {net.getName()} at its edge, expected 1")
        bond = found[0]
        bond_master = bond.getMaster().getName()
        if bond_master not in OPENINGS:
            fail(f"{bond.getName()}: no opening known for bond-pad cell {bond_master}")
        opening = OPENINGS[bond_master]
        corners = [odb.Point(round(opening[0] * units), round(opening[1] * units)),
                   odb.Point(round(opening[2] * units), round(opening[3] * units))]
        for corner in corners:
            bond.getTransform().apply(corner)
        rows.append({
            "side": side,
            "net": port.getName(),
            "direction": direction,
            "pad_cell": master,
            "supply": supply,
            "x": ((corners[0].getX() + corners[1].getX()) / 2.0 - die.xMin()) / units,
            "y": ((corners[0].getY() + corners[1].getY()) / 2.0 - die.yMin()) / units,
            "opening": (abs(corners[1].getX() - corners[0].getX()) / units,
                        abs(corners[1].getY() - corners[0].getY()) / units),
        })

    # Number counter-clockwise from the south-west corner
    along = {
        "south": lambda row: row["x"],
        "east": lambda row: row["y"],
        "north": lambda row: -row["x"],
        "west": lambda row: -row["y"],
    }
    rows.sort(key=lambda row: (SIDE_ORDER.index(row["side"]), along[row["side"]](row)))
    for number, row in enumerate(rows, 1):
        row["number"] = number
    die_size = ((die.xMax() - die.xMin()) / units, (die.yMax() - die.yMin()) / units)
    return rows, die_size


def cells_of(row):
    return [str(row["number"]), row["side"], row["net"], row["direction"], row["pad_cell"],
            row["supply"], f"{row['x']:.2f}", f"{row['y']:.2f}"]


def rst_text(rows, die_size):
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDE_ORDER}
    sizes = sorted({row["opening"] for row in rows})
    opening = " and ".join(f"{width:.3f} x {height:.3f} um" for width, height in sizes)
    core_voltage = next(row["supply"] for row in rows if row["supply"].startswith("core")).split()[1]
    io_voltage = next(row["supply"] for row in rows if row["supply"].startswith("I/O")).split()[1]
    lines = [
        ".. Generated by scripts/pinout.py from the final database. Do not edit this file by hand.",
        "",
        "Darlingtonia-HIST pinout",
        "========================",
        "",
        f"Darlingtonia-HIST has {len(rows)} pads on a die of {die_size[0]:,.0f} x {die_size[1]:,.0f} um, "
        f"{counts['south']} on the south side, {counts['east']} on the east, {counts['north']} on the north "
        f"and {counts['west']} on the west. The pads are numbered counter-clockwise from the south-west "
        "corner, as in a bonding diagram. Number 1 is the westernmost pad of the south side, and the "
        "numbers continue along the east side from south to north, the north side from east to west and "
        "the west side from north to south.",
        "",
        "The coordinates give the centre of each bond-pad opening in um, with the origin at the lower left "
        f"corner of the die. The openings are {opening}, in bond-pad cells on the outer edge of the pad "
        "cells, so they are not at the pad cells' centres.",
        "",
        f"Every pad belongs to the core supply (``VDD`` and ``VSS``, {core_voltage} V) or to the I/O supply "
        f"(``IOVDD`` and ``IOVSS``, {io_voltage} V), as the kit's pad cells define. Signal pads are in the "
        "I/O domain, and the level shift to the core is inside the pad cell.",
        "",
        "This page is generated by ``scripts/pinout.py`` from the final database. Regenerate it with the "
        "script's ``--rst`` option rather than editing it, because ``make pinout`` fails when the page no "
        "longer matches the database.",
        "",
    ]
    table = [COLUMNS] + [cells_of(row) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    numeric = [column in ("X (um)", "Y (um)") for column in COLUMNS]
    layout = lambda line: "  ".join(text.rjust(width) if right else text.ljust(width)
                                    for text, width, right in zip(line, widths, numeric)).rstrip()
    lines += [rule, layout(COLUMNS), rule]
    lines += [layout(line) for line in table[1:]]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="pinout.py")
    parser.add_argument("database")
    parser.add_argument("--liberty", default=default_liberty())
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--check")
    options = parser.parse_args()
    if not options.liberty or not os.path.isfile(options.liberty):
        fail(f"no Liberty file of the pad cells ({options.liberty}); set PDK_ROOT or give --liberty")

    # Read the pad cells and the database
    print(f"pinout: pad cells from {options.liberty}", flush=True)
    cells, voltages = read_pad_cells(options.liberty)
    print(f"pinout: reading {options.database}", flush=True)
    rows, die_size = read_pads(options.database, cells, voltages)
    summary = ", ".join(f"{side} {sum(1 for row in rows if row['side'] == side)}" for side in SIDE_ORDER)
    print(f"pinout: {len(rows)} pads ({summary}), numbered counter-clockwise from the south-west corner",
          flush=True)
    text = rst_text(rows, die_size)

    # Write the hand-off views
    if options.csv:
        os.makedirs(os.path.dirname(os.path.abspath(options.csv)), exist_ok=True)
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(CSV_COLUMNS)
            for row in rows:
                writer.writerow(cells_of(row))
        print(f"pinout: wrote {options.csv}", flush=True)
    if options.rst:
        with open(options.rst, "w") as handle:
            handle.write(text)
        print(f"pinout: wrote {options.rst}", flush=True)

    # Compare the committed table
    if options.check:
        if not os.path.isfile(options.check):
            fail(f"cannot read {options.check}")
        committed = open(options.check).read()
        if committed != text:
            difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                                   options.check, "final database", lineterm="", n=0))
            for line in difference[:60]:
                print(f"  {line}")
            fail(f"{options.check} differs from the final database; regenerate it with --rst")
        print(f"pinout: {options.check} matches the final database", flush=True)


if __name__ == "__main__":
    main()
