#!/usr/bin/env python3
"""Layout picture coloured by unit, from the instance list that scripts/dump_instances.tcl writes.

usage: $PYTHON_EXE scripts/layout_units.py INSTANCES.csv PICTURE.png [width_pixels]
"""
import sys

import klayout.db as db
import klayout.lay as lay

# register banks are named after their unit; unnamed logic stays grey
PALETTE = [0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd, 0xff7f0e, 0x17becf, 0x8c564b, 0xe377c2, 0xbcbd22, 0x7f7f7f]
LOGIC = 0xd0d0d0
MACRO = 0x303050


def unit_of(name):
    # clock and repair buffers carry a unit's net name after their own prefix
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    return None


def main():
    source, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

    outline = []
    instances = []
    dbu = 1000
    with open(source) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if fields[0] == "point":
                outline.append(db.Point(int(fields[1]), int(fields[2])))
            elif fields[0] == "inst":
                box = db.Box(*(int(value) for value in fields[3:7]))
                instances.append((fields[1], fields[2], box))
            elif fields[0] == "dbu":
                dbu = int(fields[1])
    if not outline or not instances:
        sys.exit(f"{source}: no outline or no instances")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return layers[key]

    top.shapes(layer("outline")).insert(db.Polygon(outline))
    for name, master, box in instances:
        if master.startswith("sky130_sram") or not master.startswith("sky130_fd_sc_hd"):
            top.shapes(layer("macro")).insert(box)
            continue
        unit = unit_of(name)
        top.shapes(layer(unit if unit else "logic")).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    units = sorted(key for key in layers if key not in ("outline", "macro", "logic"))
    colours = {"outline": 0x000000, "macro": MACRO, "logic": LOGIC}
    for position, unit in enumerate(units):
        colours[unit] = PALETTE[position % len(PALETTE)]
    for key in ["outline", "logic", "macro"] + units:
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[key] + 0}@1"
        properties.source_layer = list(layers).index(key) + 1
        properties.source_datatype = 0
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 1 if key == "outline" else 0
        properties.width = 2 if key == "outline" else 0
        properties.name = key
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / max(box.width(), 1e-9))
    view.save_image(picture, width, height)
    legend = ", ".join(f"{unit} #{colours[unit]:06x}" for unit in units)
    print(f"{picture}: {len(instances)} instances; registers by unit: {legend}; other logic grey, macros dark")


if __name__ == "__main__":
    main()
