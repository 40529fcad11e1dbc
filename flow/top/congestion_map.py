import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BINS = [  # lowest overflow in tracks, colour
    (1, 0xffe066),
    (3, 0xff9f1c),
    (6, 0xe63946),
    (11, 0xb5179e),
]
GAP_UM = 400.0
MARK_UM = 24.0  # a gcell over capacity is drawn at least this wide, so that one gcell shows


def read_blocks(path):
    blocks = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            blocks[row["name"]] = (row["master"], *(int(row[key]) for key in ("x0", "y0", "x1", "y1")))
    for name in ("die", "notch"):
        if name not in blocks:
            sys.exit(f"congestion map: {path} has no {name} row")
    return blocks


def read_gcells(path):
    gcells = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            gcells.append((row["layer"], int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"]),
                           int(row["capacity"]), int(row["usage"])))
    if not gcells:
        sys.exit(f"congestion map: {path} has no gcell")
    return gcells


# REGIONS
# Named boxes from the lanes and history SRAMs; a gcell belongs to the first box that
# holds its centre.
def regions(blocks):
    def box(name):
        return blocks[name][1:]

    lanes = {name[-1]: box(name) for name in blocks if name.startswith("u_lane")}
    srams = sorted(box(name) for name in blocks if blocks[name][0].startswith("RM_IHPSG13"))
    if len(lanes) != 4 or len(srams) != 4:
        sys.exit("congestion map: expected four lanes and four history SRAMs")
    die, notch = box("die"), box("notch")
    lane0, lane1, lane2, lane3 = (lanes[index] for index in "0123")
    sram_west = min(sram[0] for sram in srams)
    sram_east = max(sram[2] for sram in srams)
    sram_top = max(sram[3] for sram in srams)
    return [
        ("corridor beside lane 3", (lane0[2], lane3[1], notch[0], die[3])),
        ("corridor beside lane 2", (lane0[2], lane2[1], lane1[0], lane3[1])),
        ("corridor beside lane 0", (lane0[2], lane0[1], lane1[0], lane2[1])),
        ("strip under lane 1", (lane1[0], sram_top, die[2], lane1[1])),
        ("hub east margin", (sram_east, die[1], die[2], sram_top)),
        ("hub over and between the SRAMs", (sram_west, die[1], sram_east, sram_top)),
        ("hub west of the SRAMs", (lane1[0], die[1], sram_west, lane1[1])),
        ("south strip", (die[0], die[1], lane1[0], lane0[1])),
        ("east margin beside lane 1", (lane1[2], lane1[1], die[2], notch[1])),
        ("margin under the notch", (lane1[0], lane1[3], lane1[2], notch[1])),
        ("over the lanes", None),
    ], [lane0, lane1, lane2, lane3]


def region_of(x, y, named, lanes):
    for name, area in named:
        if area is not None and area[0] <= x < area[2] and area[1] <= y < area[3]:
            return name
    if any(lane[0] <= x < lane[2] and lane[1] <= y < lane[3] for lane in lanes):
        return "over the lanes"
    return "west margin and channels"


# TABLE
def write_table(path, gcells, named, lanes, title):
    rows = {}
    totals = {layer: [0, 0, 0, 0] for layer in LAYERS}
    for layer, x0, y0, x1, y1, capacity, usage in gcells:
        if layer not in totals:
            continue
        region = region_of((x0 + x1) / 2, (y0 + y1) / 2, named, lanes)
        entry = rows.setdefault((region, layer), [0, 0, 0, 0])
        over = max(0, usage - capacity)
        for values in (entry, totals[layer]):
            values[0] += capacity
            values[1] += usage
            values[2] += over
            values[3] += 1 if over else 0
    lines = [title, "",
             "Capacity and usage are the router's tracks summed over the region's gcells; usage",
             "includes the tracks that obstructions, supply wires and adjustments take.", "",
             f"{'Region':<34} {'Layer':<10} {'Capacity':>9} {'Usage':>9} {'Use':>5} {'Gcells over':>11} "
             f"{'Tracks over':>11}"]
    order = [name for name, _ in named] + ["west margin and channels"]
    listed = sorted((key for key, value in rows.items() if value[2] > 0),
                    key=lambda key: (order.index(key[0]), LAYERS.index(key[1])))
    for region, layer in listed:
        capacity, usage, over, count = rows[(region, layer)]
        lines.append(f"{region:<34} {layer:<10} {capacity:>9} {usage:>9} {100.0 * usage / capacity:>4.0f}% "
                     f"{count:>11} {over:>11}")
    lines.append("")
    for layer in LAYERS:
        capacity, usage, over, count = totals[layer]
        lines.append(f"{'whole die':<34} {layer:<10} {capacity:>9} {usage:>9} "
                     f"{100.0 * usage / max(capacity, 1):>4.0f}% {count:>11} {over:>11}")
    lines.append(f"overflow: {sum(total[2] for total in totals.values())} tracks")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[-1])


# PICTURE
# The summed map and the two layers that carry most of the overflow, side by side, each
# over the whole die. Gcells whose layers are all full but not over are shaded too.
# Gcells over capacity are drawn at least MARK_UM wide.
PANELS = [("all layers", None), ("Metal2", "Metal2"), ("Metal4", "Metal4")]


def draw(path, gcells, blocks, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macro = layout.layer(2, 0)
    notch_layer = layout.layer(3, 0)
    label = layout.layer(4, 0)
    full = layout.layer(5, 0)
    bin_layers = [layout.layer(10 + index, 0) for index in range(len(BINS))]

    die = blocks["die"][1:]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    step_x = die_width + int(GAP_UM * 1000)
    covered = [area for master, *area in blocks.values() if master] + [blocks["notch"][1:]]
    for index, (name, only) in enumerate(PANELS):
        shift = db.Trans(index * step_x, 0)
        top.shapes(outline).insert(db.Box(*die).transformed(shift))
        top.shapes(notch_layer).insert(db.Box(*blocks["notch"][1:]).transformed(shift))
        for master, *area in blocks.values():
            if master:
                top.shapes(macro).insert(db.Box(*area).transformed(shift))
        top.shapes(label).insert(db.Text(name, db.Trans(index * step_x + die_width // 2,
                                                        die_height + 220000)))

        over, capacity, usage = {}, {}, {}
        for layer, x0, y0, x1, y1, layer_capacity, layer_usage in gcells:
            if only is not None and layer != only:
                continue
            key = (x0, y0, x1, y1)
            capacity[key] = capacity.get(key, 0) + layer_capacity
            usage[key] = usage.get(key, 0) + layer_usage
            if layer_usage > layer_capacity:
                over[key] = over.get(key, 0) + layer_usage - layer_capacity
        filled = db.Region()
        for key, total in capacity.items():
            if key not in over and total > 0 and usage[key] >= total and not inside(key, covered):
                filled.insert(db.Box(*key))
        top.shapes(full).insert(filled.merged().transformed(shift))
        for bin_index, (lowest, _) in enumerate(BINS):
            highest = BINS[bin_index + 1][0] if bin_index + 1 < len(BINS) else None
            region = db.Region()
            for key, tracks in over.items():
                if tracks >= lowest and (highest is None or tracks < highest):
                    region.insert(marker(key))
            top.shapes(bin_layers[bin_index]).insert(region.merged().transformed(shift))

    # Legend under the panels
    legend_y = -400000
    entries = [(bin_layers[index], f"{lowest}" + (f" to {BINS[index + 1][0] - 1}" if index + 1 < len(BINS)
                                                  else " and more") + " tracks over")
               for index, (lowest, _) in enumerate(BINS)]
    entries += [(full, "full, not over"), (macro, "lanes and SRAMs"), (notch_layer, "notch")]
    for index, (layer, text) in enumerate(entries):
        x = index * (len(PANELS) * step_x // len(entries))
        top.shapes(layer).insert(db.Box(x, legend_y, x + 150000, legend_y + 150000))
        top.shapes(label).insert(db.Text(text, db.Trans(db.Trans.R0, x + 200000, legend_y + 20000)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "110")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(outline, 0x202020, None, 2), (macro, 0x9a9a9a, 0xd9d9d9, 1), (notch_layer, 0x606060, 0x8c8c8c, 1),
              (full, 0x8fb3d9, 0x8fb3d9, 0), (label, 0x202020, None, 1)]
    styles += [(bin_layers[index], colour, colour, 0) for index, (_, colour) in enumerate(BINS)]
    for layer_index, frame, fill, line_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.source_cellview = 0
        properties.frame_color = frame
        properties.width = line_width
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    total = top.bbox().enlarged(150000, 150000)
    view.zoom_box(db.DBox(total.left * 0.001, total.bottom * 0.001, total.right * 0.001, total.top * 0.001))
    height = int(width * total.height() / total.width())
    view.save_image(path, width, height)


def marker(key):
    half = int(MARK_UM * 500)
    x = (key[0] + key[2]) // 2
    y = (key[1] + key[3]) // 2
    return db.Box(min(key[0], x - half), min(key[1], y - half), max(key[2], x + half), max(key[3], y + half))


def inside(key, boxes):
    x = (key[0] + key[2]) / 2
    y = (key[1] + key[3]) / 2
    return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)


def main():
    gcell_file = os.environ["GCELL_FILE"]
    blocks = read_blocks(os.path.splitext(gcell_file)[0] + "_blocks.csv")
    gcells = read_gcells(gcell_file)
    named, lanes = regions(blocks)
    write_table(os.environ["TABLE_FILE"], gcells, named, lanes, os.environ.get("TABLE_TITLE", gcell_file))
    if os.environ.get("IMAGE_FILE"):
        draw(os.environ["IMAGE_FILE"], gcells, blocks, int(os.environ.get("IMAGE_WIDTH", "1800")))


if __name__ == "__main__":
    main()
