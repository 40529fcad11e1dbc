import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL = 0
SUPPLY = 1
SIGNAL_COLOURS = {  # routing layer: colour of signal wires
    "Metal1": 0x7fbf7f,
    "Metal2": 0x2ca02c,
    "Metal3": 0x17becf,
    "Metal4": 0x1f77b4,
    "Metal5": 0x3f2fa5,
    "TopMetal1": 0x54278f,
}
SUPPLY_COLOURS = {  # supply straps above the rails
    "Metal4": 0xf6c6c6,
    "Metal5": 0xf6c6c6,
    "TopMetal1": 0xf0a08c,
    "TopMetal2": 0xf8c08a,
}
CELL_COLOUR = 0xe3c58f
MACRO_COLOUR = 0xb0b0b0
HIGHLIGHT_COLOUR = 0xd00000
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("routed picture: no macro size in the LEF files")
    return sizes


def read(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = SIGNAL
    config.produce_special_routing = True
    config.special_routing_suffix = ""
    config.special_routing_datatype = SUPPLY
    for name in ("via_geometry", "pins", "lef_pins", "obstructions", "blockages", "labels", "lef_labels",
                 "fills", "placement_blockages", "regions"):
        setattr(config, f"produce_{name}", False)
    config.create_other_layers = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    def_file = os.environ["DEF_FILE"]
    lef_files = os.environ["LEF_FILES"].split()
    image_file = os.environ["IMAGE_FILE"]
    width = int(os.environ.get("IMAGE_WIDTH", "900"))
    macro_prefixes = os.environ.get("MACROS", "").split()

    layout = read(def_file, lef_files)
    top = layout.top_cell()
    if top is None or not any(info.datatype == SIGNAL for info in layout.layer_infos()):
        sys.exit(f"routed picture: {def_file} gives no top cell or no routing")

    # The reader leaves the cells empty, so their outlines come from the LEF sizes: macros in
    # grey, logic cells in a light tint, fill cells left out.
    sizes = macro_sizes(lef_files)
    cell_layer = layout.layer(db.LayerInfo(1002, 0, "CELLS"))
    macro_layer = layout.layer(db.LayerInfo(1001, 0, "MACRO"))
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes or name.startswith(FILL_PREFIXES):
            continue
        cell_width, cell_height = sizes[name]
        box = db.DBox(0, 0, cell_width, cell_height).transformed(instance.dcplx_trans)
        layer = macro_layer if any(name.startswith(prefix) for prefix in macro_prefixes) else cell_layer
        top.shapes(layer).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("bitmap-oversampling", "2")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add(info, fill, frame=None, dither=0):
        index = info if isinstance(info, int) else layout.find_layer(info)
        if index is None:
            return
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    # Drawing order: die outline, the lower signal layers, cells and macros over them, the
    # supply straps in light colours, then the upper signal layers. Metal2 and Metal3 so show
    # where no cell stands, in the channels and margins, and the cells stay visible.
    add(db.LayerInfo(1000, 0), 0xffffff, frame=0x404040, dither=1)

    def add_layers(colours, datatype):
        for name, colour in colours.items():
            for info in layout.layer_infos():
                if info.name == name and info.datatype == datatype:
                    add(info, colour)

    add_layers({name: SIGNAL_COLOURS[name] for name in ("Metal1", "Metal2", "Metal3")}, SIGNAL)
    add(cell_layer, CELL_COLOUR)
    add(macro_layer, MACRO_COLOUR, frame=0x8a8a8a)
    add_layers(SUPPLY_COLOURS, SUPPLY)
    add_layers({name: SIGNAL_COLOURS[name] for name in ("Metal4", "Metal5", "TopMetal1")}, SIGNAL)

    # Cells to point out (an ECO's new cells), from lines of NAME MASTER X0 Y0 X1 Y1 in um,
    # drawn last in a strong colour.
    highlight_file = os.environ.get("HIGHLIGHT_FILE")
    if highlight_file:
        highlight_layer = layout.layer(db.LayerInfo(1003, 0, "HIGHLIGHT"))
        for line in open(highlight_file):
            fields = line.split()
            if len(fields) == 6:
                top.shapes(highlight_layer).insert(db.DBox(*map(float, fields[2:])).enlarged(1.0, 1.0))
        add(highlight_layer, HIGHLIGHT_COLOUR)

    box = top.dbbox()
    window = os.environ.get("WINDOW")
    if window:
        box = db.DBox(*map(float, window.split()))
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = int(width * box.height() / box.width())
    view.save_image(image_file, width, height)
    print(f"routed picture: {image_file}, {width} x {height}")


if __name__ == "__main__":
    main()
