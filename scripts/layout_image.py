"""Small picture of a placed database."""

import json
import os
import subprocess
import sys

# Drawing order and colours
LAYERS = [
    ("core", 0xf0f0f0, 0),
    ("grid", 0xf0c8c8, 1),
    ("regions", 0xe08020, 1),
    ("blockages", 0x909090, 2),
    ("macros", 0xa0a0a0, 3),
    ("pads", 0x8040a0, 1),
    ("clock and repair buffers", 0x606060, 0),
    ("input side", 0x1f77b4, 0),
    ("bank update", 0x2ca02c, 0),
    ("readout multiplexer", 0xff7f0e, 0),
    ("corrector", 0xd62728, 0),
    ("reciprocal", 0xbcbd22, 0),
    ("serializer", 0x9467bd, 0),
    ("control", 0x8c564b, 0),
    ("test", 0xe377c2, 0),
]

# Unit groups by the unit's instance name under u_core
GROUPS = {
    "input side": ("u_adc_capture", "u_sample_fifo", "u_front_end", "u_bin_mapper", "u_bank_steering"),
    "bank update": ("g_bank",),
    "readout multiplexer": ("u_readout_mux",),
    "corrector": ("u_dead_time_corrector", "u_ln_table"),
    "reciprocal": ("u_reciprocal",),
    "serializer": ("u_readout_serializer",),
    "control": ("u_spi_slave", "u_register_file", "u_sequencer"),
    "test": ("u_jtag_tap", "u_mbist_controller", "u_test_control"),
}


def group_of(name):
    parts = name.replace("\\", "").split("/")
    if len(parts) > 2 and parts[0] == "u_core":
        unit = parts[1].split(".")[0].split("[")[0]
        for group, units in GROUPS.items():
            if unit in units:
                return group
    return "clock and repair buffers"


# OpenROAD's Python reads the database and writes the shapes, and KLayout's Python draws them.
def dump(database_path, shapes_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    units = database.getTech().getDbUnitsPerMicron()
    shapes = {name: [] for name, _, _ in LAYERS}

    def add(layer, box):
        shapes[layer].append([box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units])

    add("core", block.getCoreArea())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            add("macros", inst.getBBox())
        elif master.isPad() or master.getName().startswith("bondpad"):
            add("pads", inst.getBBox())
        elif master.isCore() and not master.isFiller() and not master.getName().startswith("sg13g2_fill"):
            add(group_of(inst.getName()), inst.getBBox())
    for region in block.getRegions():
        for box in region.getBoundaries():
            add("regions", box)
    for blockage in block.getBlockages():
        add("blockages", blockage.getBBox())
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in ("TopMetal1", "TopMetal2"):
                    add("grid", box)
    die = block.getDieArea()
    with open(shapes_path, "w") as handle:
        json.dump({"die": [0, 0, die.xMax() / units, die.yMax() / units], "shapes": shapes}, handle)


def render(shapes_path, image_path):
    import klayout.db as kdb
    import klayout.lay as lay

    data = json.load(open(shapes_path))
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("darlingtonia")
    view = lay.LayoutView()
    for index, (name, colour, _) in enumerate(LAYERS):
        layer = layout.layer(index + 1, 0)
        for x0, y0, x1, y1 in data["shapes"][name]:
            top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(kdb.DBox(*data["die"]))
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for index, (name, colour, pattern) in enumerate(LAYERS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0@1"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 600, int(600 * data["die"][3] / data["die"][2]))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--render":
        render(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py DATABASE IMAGE.png")
    database_path, image_path = sys.argv[1:]
    shapes_path = os.path.splitext(image_path)[0] + ".json"
    print(f"layout_image: reading {database_path}")
    dump(database_path, shapes_path)
    python = os.environ.get("PYTHON_EXE", "python3")
    subprocess.run([python, os.path.abspath(__file__), "--render", shapes_path, image_path], check=True)
    os.remove(shapes_path)
    print(f"layout_image: wrote {image_path}")


if __name__ == "__main__":
    main()
