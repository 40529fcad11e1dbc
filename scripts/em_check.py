#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 20.0
TOLERANCE_UM = 0.002
VIA_MARGIN_UM = 3.0


class CheckError(Exception):
    pass


# LEF

def lef_statements(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return text


def read_technology(path):
    """Layers in stack order, with type and DC current density, and the LEF's fixed vias."""
    text = lef_statements(path)
    layers, order = {}, []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, flags=re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        if re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s*\n?\s*(WIDTH|CUTAREA)", body):
            raise CheckError(f"{name}: DCCURRENTDENSITY tables are not read")
        layers[name] = {"type": kind.group(1) if kind else "", "limit": float(density.group(1)) if density else None}
        order.append(name)
    if not layers:
        raise CheckError(f"{path}: no layers")
    vias = read_lef_vias(text, layers)
    return layers, order, vias


def read_lef_vias(text, layers):
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1(?=\s)", text, flags=re.S | re.M):
        name, body = match.groups()
        vias[name] = via_from_rects(name, body, layers)
    return vias


def via_from_rects(name, body, layers, scale=1.0):
    current, cuts, metals, boxes, pads = None, 0, [], [], {}
    for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+(?:MASK\s+\d+\s+)?([-0-9.\s()]+?);|"
                             r"\+\s*RECT\s+(\S+)\s*\(\s*([-0-9]+)\s+([-0-9]+)\s*\)\s*\(\s*([-0-9]+)\s+([-0-9]+)\s*\)",
                             body):
        if token.group(1):
            current = token.group(1)
            continue
        if token.group(3):
            current = token.group(3)
            values = [float(value) / scale for value in token.group(4, 5, 6, 7)]
        else:
            values = [float(value) for value in re.findall(r"[-0-9.]+", token.group(2))]
        if current not in layers:
            raise CheckError(f"via {name}: layer {current} is not in the technology LEF")
        if layers[current]["type"] == "CUT":
            cuts += 1
            boxes.append(values)
        else:
            if current not in metals:
                metals.append(current)
            pads.setdefault(current, []).append(tuple(values))
    if cuts == 0:
        raise CheckError(f"via {name}: no cut")
    cut_layer = [layer for layer in layers if layers[layer]["type"] == "CUT" and layer in body.split()]
    return {"cuts": cuts, "cut_layer": cut_layer[0] if cut_layer else None, "box": bounding(boxes),
            "pads": {layer: [bounding(rects)] for layer, rects in pads.items()}}


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_macros(paths):
    macros = {}
    for path in paths:
        text = lef_statements(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, flags=re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, flags=re.S | re.M):
                shapes, layer = [], None
                for port in re.finditer(r"\bPORT\b(.*?)\bEND\b", pin.group(2), flags=re.S):
                    for token in re.finditer(r"\bLAYER\s+(\S+)\s*;|\bRECT\s+([-0-9.\s]+);", port.group(1)):
                        if token.group(1):
                            layer = token.group(1)
                        else:
                            shapes.append((layer, tuple(float(value) for value in token.group(2).split())))
                pins[pin.group(1)] = shapes
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins,
                            "class": kind.group(1) if kind else ""}
    return macros


def orient(box, orientation, width, height):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in transforms:
        raise CheckError(f"orientation {orientation} is not handled")
    points = [transforms[orientation](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


# DEF

def def_sections(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, flags=re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, flags=re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return int(units.group(1)), sections


def read_def_vias(body, layers, scale):
    vias = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?"
                         r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement, flags=re.S)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            if rule.group(4) not in layers or layers[rule.group(4)]["type"] != "CUT":
                raise CheckError(f"via {name}: {rule.group(4)} is no cut layer of the technology LEF")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 / scale
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 / scale
            enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            if not enclosure:
                raise CheckError(f"DEF via {name} has no ENCLOSURE")
            bottom_x, bottom_y, top_x, top_y = (int(value) / scale for value in enclosure.groups())
            pads = {rule.group(3): [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)],
                    rule.group(5): [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]}
            vias[name] = {"cuts": rows * columns, "cut_layer": rule.group(4), "box": (-half_x, -half_y, half_x, half_y),
                          "pads": pads}
        elif "RECT" in statement:
            vias[name] = via_from_rects(name, statement, layers, scale)
        else:
            raise CheckError(f"DEF via {name} is not understood")
    return vias


def read_components(body):
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body):
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x), int(y), orientation)
    return components


def special_net(body, net):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-") and statement.split()[1] == net:
            return statement
    raise CheckError(f"net {net} is not among the DEF's special nets")


def read_net_geometry(statement, layers, vias, scale):
    """Wire rectangles by layer, via placements by cut layer, and the pins that the net joins."""
    wires, placed_vias = {}, {}
    pins = re.findall(r"\(\s*\*\s+(\S+)\s*\)", statement.split("+")[0])
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if token == "SHIELD":
                index += 1
            layer, width = tokens[index + 1], int(tokens[index + 2])
            if layer not in layers:
                raise CheckError(f"wire layer {layer} is not in the technology LEF")
            index += 3
            while index + 2 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            previous = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD"):
                if tokens[index] == "(":
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None and width > 0:
                        half = width / 2
                        box = (min(previous[0], x) - half, min(previous[1], y) - half,
                               max(previous[0], x) + half, max(previous[1], y) + half)
                        wires.setdefault(layer, []).append(tuple(value / scale for value in box) + (width / scale,))
                    previous = (x, y)
                elif tokens[index] in vias and previous is not None:
                    via = vias[tokens[index]]
                    x1, y1, x2, y2 = via["box"]
                    px, py = previous[0] / scale, previous[1] / scale
                    pad_boxes = [pad for pads in via["pads"].values() for pad in pads] + [via["box"]]
                    x1, y1, x2, y2 = bounding(pad_boxes)
                    placed_vias.setdefault(via["cut_layer"], []).append((px + x1, py + y1, px + x2, py + y2, via["cuts"]))
                    # A via's metal pads carry current too: the solver splits the long pads
                    # of a stacked via into segments of their own.
                    for pad_layer, pads in via["pads"].items():
                        for a, b, c, d in pads:
                            wires.setdefault(pad_layer, []).append(
                                (px + a, py + b, px + c, py + d, min(c - a, d - b)))
                elif tokens[index] == ")":
                    pass
                else:
                    raise CheckError(f"special wiring token {tokens[index]} is not understood")
                index += 1
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("RECT", "POLYGON"):
            if tokens[index + 1] == "POLYGON":
                raise CheckError("special net polygons are not read")
            layer = tokens[index + 2]
            numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
            box = (numbers[0], numbers[1], numbers[2], numbers[3])
            wires.setdefault(layer, []).append(
                tuple(value / scale for value in box) + (min(box[2] - box[0], box[3] - box[1]) / scale,))
            index += 11
            continue
        index += 1
    return wires, placed_vias, pins


# INDEX

class ShapeIndex:
    def __init__(self):
        self.tiles = {}

    def add(self, layer, box, payload):
        for tile_x in range(math.floor(box[0] / TILE_UM), math.floor(box[2] / TILE_UM) + 1):
            for tile_y in range(math.floor(box[1] / TILE_UM), math.floor(box[3] / TILE_UM) + 1):
                self.tiles.setdefault((layer, tile_x, tile_y), []).append((box, payload))

    def containing(self, layer, points, margin=TOLERANCE_UM):
        x, y = points[0]
        found, seen = [], set()
        for tile_x in range(math.floor((x - margin) / TILE_UM), math.floor((x + margin) / TILE_UM) + 1):
            for tile_y in range(math.floor((y - margin) / TILE_UM), math.floor((y + margin) / TILE_UM) + 1):
                for box, payload in self.tiles.get((layer, tile_x, tile_y), []):
                    if (box, payload) in seen:
                        continue
                    seen.add((box, payload))
                    if all(box[0] - margin <= px <= box[2] + margin and
                           box[1] - margin <= py <= box[3] + margin for px, py in points):
                        found.append((box, payload))
        return found


# CHECK

def check_table(path, layers, order, wires, placed_vias, cells, scale_factor, bar):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        rows = csv.reader(stream)
        header = [column.strip() for column in next(rows, [])]
        if header != HEADER:
            raise CheckError(f"{path}: unexpected columns {header}")
        metals = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
        results, unmapped, count, inside_cells = {}, [], 0, 0
        for line, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{line}: {len(row)} fields")
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], \
                    float(row[4]), float(row[5]), abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path}:{line}: a number cannot be read")
            count += 1
            milliamperes = amperes * 1000.0 * scale_factor
            for layer in (layer0, layer1):
                if layer not in layers or layers[layer]["type"] != "ROUTING":
                    unmapped.append(f"{path.name}:{line}: layer {layer} is no metal layer of the technology LEF")
                    break
            else:
                if layer0 == layer1:
                    item = wire_density(layer0, (x0, y0), (x1, y1), wires, milliamperes, cells)
                    if item is None:
                        inside_cells += 1
                        continue
                else:
                    item = via_density(layer0, layer1, (x0, y0), (x1, y1), metals, order, placed_vias, milliamperes)
                if isinstance(item, str):
                    unmapped.append(f"{path.name}:{line}: {item}")
                    continue
                limit_layer, density, where = item
                limit = layers[limit_layer]["limit"]
                if limit is None:
                    unmapped.append(f"{path.name}:{line}: {limit_layer} has no DCCURRENTDENSITY")
                    continue
                results.setdefault(limit_layer, []).append((density / (bar * limit), density, where, line))
        if count == 0:
            raise CheckError(f"{path}: no segment")
    return results, unmapped, count, inside_cells


def distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def wire_density(layer, point0, point1, wires, milliamperes, cells):
    where = f"({point0[0]:.3f}, {point0[1]:.3f})"
    in_cell = [bool(cells.containing("cell", [point])) for point in (point0, point1)]
    found = wires.containing(layer, [point0, point1])
    if not found:
        ends = [wires.containing(layer, [point]) for point in (point0, point1)]
        # Segments from a rail into a cell's own supply pin are the cell's metal.
        if any(in_cell) and all(in_cell[index] or ends[index] for index in (0, 1)):
            return None
        if not all(ends):
            return f"{layer} segment {where} to ({point1[0]:.3f}, {point1[1]:.3f}) lies on no grid wire or pin"
        # A link between two touching shapes, such as a strap and a via pad, is held to the
        # narrower of them.
        width = min(min(box[2] - box[0], box[3] - box[1]) for end in ends for box, _ in end)
        return layer, milliamperes / width, f"{layer} link {width:.3f} um wide at {where}"
    horizontal = abs(point0[1] - point1[1]) <= TOLERANCE_UM
    vertical = abs(point0[0] - point1[0]) <= TOLERANCE_UM
    if not horizontal and not vertical:
        # A slanted link from a rail node to a cell's supply pin inside the rail is the cell's metal.
        if all(in_cell):
            return None
        width = max(min(box[2] - box[0], box[3] - box[1]) for box, _ in found)
        return layer, milliamperes / width, f"{layer} slanted link {width:.3f} um wide at {where}"
    widths = []
    for box, _ in found:
        across_y, across_x = box[3] - box[1], box[2] - box[0]
        if horizontal and vertical:
            widths.append(min(across_x, across_y))
        else:
            widths.append(across_y if horizontal else across_x)
    width = max(widths)
    return layer, milliamperes / width, f"{layer} wire {width:.3f} um wide at {where}"


def via_density(layer0, layer1, point0, point1, metals, order, placed_vias, milliamperes):
    low, high = sorted((metals.index(layer0), metals.index(layer1)))
    if high - low != 1:
        return f"segment joins {layer0} and {layer1}, which are not adjacent"
    between = order[order.index(metals[low]) + 1:order.index(metals[high])]
    if len(between) != 1:
        return f"no single cut layer between {layer0} and {layer1}"
    cut_layer = between[0]
    # The solver puts a via's two nodes on its own grid of each metal, up to a few um
    # off the via's pads, so the nearest via of the cut layer within 3 um is taken.
    found = placed_vias.containing(cut_layer, [point0], VIA_MARGIN_UM) + \
        placed_vias.containing(cut_layer, [point1], VIA_MARGIN_UM)
    if not found:
        return f"{cut_layer} at ({point0[0]:.3f}, {point0[1]:.3f}) matches no via of the net"
    middle = ((point0[0] + point1[0]) / 2, (point0[1] + point1[1]) / 2)
    cuts = min(found, key=lambda item: distance(item[0], middle))[1]
    return cut_layer, milliamperes / cuts, f"{cut_layer} via of {cuts} cuts at ({point0[0]:.3f}, {point0[1]:.3f})"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Hold the supply grid's wires and vias to the derated DC current limit.")
    parser.add_argument("tables", nargs="+", type=pathlib.Path, help="NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the tables were made from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro whose supply pins the grid joins")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the table's currents")
    parser.add_argument("--bar", type=float, default=0.257, help="share of DCCURRENTDENSITY allowed")
    parser.add_argument("--net", help="net of every table; default the first part of each table's name")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = ["Currents are scaled by %.2f and held to %.3f of the technology LEF's DCCURRENTDENSITY."
             % (arguments.scale, arguments.bar),
             "Wire limits are read in mA per um of width. The cut layers' single value is read as mA a cut,",
             "which is an assumption, because the LEF gives no table by cut area."]
    failed = False
    try:
        layers, order, lef_vias = read_technology(arguments.tech_lef)
        macros = read_macros(arguments.lef)
        scale, sections = def_sections(arguments.def_file)
        vias = dict(lef_vias)
        vias.update(read_def_vias(sections["VIAS"], layers, scale))
        components = read_components(sections["COMPONENTS"])
        totals = {}
        for table in arguments.tables:
            net = arguments.net or table.name.split(".")[0]
            wires_by_layer, vias_by_layer, pins = read_net_geometry(
                special_net(sections["SPECIALNETS"], net), layers, vias, scale)
            wires, placed = ShapeIndex(), ShapeIndex()
            for layer, boxes in wires_by_layer.items():
                for box in boxes:
                    wires.add(layer, box[:4], box[4])
            for layer, boxes in vias_by_layer.items():
                for box in boxes:
                    placed.add(layer, box[:4], box[4])
            pin_shapes = 0
            cells = ShapeIndex()
            for component, (master, x, y, orientation) in components.items():
                if master not in macros:
                    continue
                width, height = macros[master]["size"]
                if macros[master]["class"] == "CORE":
                    box = orient((0.0, 0.0, width, height), orientation, width, height)
                    cells.add("cell", (box[0] + x / scale, box[1] + y / scale, box[2] + x / scale, box[3] + y / scale), None)
                    continue
                for pin in pins:
                    for layer, box in macros[master]["pins"].get(pin, []):
                        moved = orient(box, orientation, width, height)
                        wires.add(layer, (moved[0] + x / scale, moved[1] + y / scale,
                                          moved[2] + x / scale, moved[3] + y / scale), None)
                        pin_shapes += 1
            results, unmapped, count, inside_cells = check_table(table, layers, order, wires, placed, cells,
                                                                  arguments.scale, arguments.bar)
            lines.append("")
            lines.append(f"{net}: {count} segments from {table}, {pin_shapes} macro pin shapes")
            lines.append(f"  {inside_cells} segments inside standard cells (their own pins, not grid) are not judged")
            for item in unmapped[:20]:
                lines.append(f"  cannot map: {item}")
            if unmapped:
                lines.append(f"  {len(unmapped)} segments cannot be mapped")
                failed = True
            for layer, items in results.items():
                total = totals.setdefault(layer, {"items": 0, "over": [], "worst": None})
                total["items"] += len(items)
                worst = max(items)
                if total["worst"] is None or worst[0] > total["worst"][0]:
                    total["worst"] = worst + (net,)
                total["over"].extend((ratio, density, where, line, net) for ratio, density, where, line in items
                                     if ratio > 1.0)
    except CheckError as error:
        lines.append(f"EM check: FAIL: {error}")
        print("\n".join(lines))
        return 1

    lines.append("")
    lines.append(f"{'Layer':<10} {'Items':>7} {'Bar':>8} {'Worst':>9} {'Unit':<6} {'Share of bar':>12} {'Over':>5}  "
                 f"Worst item")
    for layer in order:
        if layer not in totals:
            continue
        total = totals[layer]
        unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
        bar = arguments.bar * layers[layer]["limit"]
        ratio, density, where, line, net = total["worst"]
        lines.append(f"{layer:<10} {total['items']:>7} {bar:>8.3f} {density:>9.4f} {unit:<6} {ratio:>11.1%} "
                     f"{len(total['over']):>5}  {net} {where}, table line {line}")
    over = sorted((item for total in totals.values() for item in total["over"]), reverse=True)
    for ratio, density, where, line, net in over[:20]:
        lines.append(f"  over the bar: {net} {where}, {density:.4f} ({ratio:.0%} of the bar), table line {line}")
    if over:
        lines.append(f"{len(over)} items over the bar")
        failed = True
    if not totals:
        lines.append("no segment was judged")
        failed = True
    lines.append("EM check: FAIL" if failed else "EM check: PASS")
    print("\n".join(lines))
    if arguments.report:
        pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
