#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 3.0
CHAIN_LIMIT = 500
LANE_PORT_REACH_UM = 500.0
EDGE_TOLERANCE_UM = 1.0
BAND_TOLERANCE_UM = 0.0005

LANE_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
HISTORY_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TOP_SIGNAL_LAYER = {"ixr_lane": "Metal5", "ixr": "TopMetal1"}
SUPPLY_ONLY_LAYER = "TopMetal2"
STRAP_LAYER = "TopMetal1"
LANE_BANDS = ("band_west", "band_east")

AHB_PORTS = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock",
             "hready", "hwdata", "hrdata", "hreadyout", "hresp", "irq"]
SOUTH_PORTS = AHB_PORTS + ["clk", "rst_n", "hclk", "tck", "trst_n", "tms", "tdi", "tdo",
                           "scan_en", "test_mode", "scan_in", "scan_out"]

# Pins on the bottom edge face south in these orientations.
FACING = {"N": "south", "FN": "south", "S": "north", "FS": "north",
          "R0": "south", "MY": "south", "R180": "north", "MX": "north"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PIN_TURN = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
            "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
            "MX90": lambda x, y: (-y, -x), "MY90": lambda x, y: (y, x)}


def default_lefs(design):
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    lefs = [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
            f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
            f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{LANE_SRAM}.lef",
            f"{kit}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{HISTORY_SRAM}.lef"]
    if design == "ixr":
        lefs.append("build/ixr_lane/ixr_lane.lef")
    return lefs


# LEF

class Library:
    def __init__(self):
        self.layers = []  # routing layers, bottom first
        self.sites = {}
        self.masters = {}  # name: {"size", "class", "pins": {pin: direction}}

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "", text, flags=re.M | re.S)
        technology = re.sub(r"^\s*MACRO\b.*", "", text, flags=re.M | re.S)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", technology, re.M | re.S):
            if re.search(r"\bTYPE\s+ROUTING\b", body) and name not in self.layers:
                self.layers.append(name)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", technology, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN\s+(\S+).*?\bDIRECTION\s+(\w+)", body, re.M | re.S)}
            self.masters[name] = {
                "size": (float(size[1]), float(size[2])) if size else None,
                "class": " ".join(part for part in (kind.groups() if kind else ()) if part),
                "pins": pins,
            }

    def level(self, layer):
        return self.layers.index(layer) if layer in self.layers else None


# DEF

class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)[1]
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        self.die = self.box(re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)[1])
        self.rows = []
        for x, y, count_x, count_y, step_x, step_y, site in self.row_records(text):
            self.rows.append((x, y, count_x, count_y, step_x, step_y, site))
        self.components = {}
        for record in self.section(text, "COMPONENTS"):
            head = re.match(r"-\s+(\S+)\s+(\S+)", record)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
            self.components[head[1]] = {
                "master": head[2],
                "at": (int(place[1]) / self.units, int(place[2]) / self.units) if place else None,
                "orient": place[3] if place else None,
            }
        self.pins = {}
        for record in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", record)[1]
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            self.pins[name] = {
                "net": re.search(r"\+\s+NET\s+(\S+)", record)[1] if "+ NET" in record else name,
                "direction": (re.search(r"\+\s+DIRECTION\s+(\w+)", record) or [None, None])[1],
                "use": (re.search(r"\+\s+USE\s+(\w+)", record) or [None, "SIGNAL"])[1],
                "layers": re.findall(r"\+\s+LAYER\s+(\S+)", record),
                "at": (int(place[1]) / self.units, int(place[2]) / self.units) if place else None,
                "shapes": self.pin_shapes(record),
            }
        self.nets = {}
        for record in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", record)[1]
            self.nets[name] = {
                "connections": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0]),
                "use": (re.search(r"\+\s+USE\s+(\w+)", record) or [None, "SIGNAL"])[1],
                "layers": set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", record)),
                "segments": self.segments(record),
            }
        self.special = {}
        for record in self.section(text, "SPECIALNETS"):
            name = re.match(r"-\s+(\S+)", record)[1]
            shapes = []
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\S+\s+)?)+)",
                    record):
                shapes.append((layer, int(width) / self.units, self.path_box(points, int(width))))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                box = tuple(int(value) / self.units for value in (x1, y1, x2, y2))
                shapes.append((layer, 0.0, box))
            self.special[name] = {
                "use": (re.search(r"\+\s+USE\s+(\w+)", record) or [None, "SIGNAL"])[1],
                "shapes": shapes,
            }

    @staticmethod
    def section(text, name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not found:
            return []
        return [record.strip() for record in re.split(r";\s*(?=-\s)", found[1].strip() + " ") if record.strip().startswith("-")]

    def pin_shapes(self, record):
        """Each port's layer boxes, moved to the port's place and turned by its orientation."""
        shapes = []
        for port in re.split(r"\+\s+PORT\b", record):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            turn = PIN_TURN[DEF_ORIENT.get(place[3], place[3])]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [int(place[1]) + x for x, _ in corners]
                ys = [int(place[2]) + y for _, y in corners]
                shapes.append((layer, (min(xs) / self.units, min(ys) / self.units,
                                       max(xs) / self.units, max(ys) / self.units)))
        return shapes

    def box(self, text):
        points = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (min(xs), min(ys), max(xs), max(ys))

    def segments(self, record):
        """Boxes spanned by each step of a net's routed paths, without the wire's width."""
        boxes = []
        for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+\S+", record)[1:]:
            path = re.sub(r"\b(?:RECT|VIRTUAL)\s+\([^)]*\)(?:\s*\([^)]*\))?", " ", path)
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", path):
                point = (last[0] if x == "*" else int(x) / self.units, last[1] if y == "*" else int(y) / self.units)
                if last is not None:
                    boxes.append((min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]), max(last[1], point[1])))
                else:
                    boxes.append(point + point)
                last = point
        return boxes

    def path_box(self, text, width):
        xs, ys = [], []
        last = [None, None]
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", text):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            xs.append(last[0])
            ys.append(last[1])
        half = width / 2
        return ((min(xs) - half) / self.units, (min(ys) - half) / self.units,
                (max(xs) + half) / self.units, (max(ys) + half) / self.units)

    def row_records(self, text):
        for x, y, count_x, count_y, step_x, step_y, site in [
                (m[2], m[3], m[5] or 1, m[6] or 1, m[7] or 0, m[8] or 0, m[1]) for m in re.findall(
                    r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?",
                    text, re.M)]:
            yield (int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                   int(step_x) / self.units, int(step_y) / self.units, site)


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {text}")
        self.failed += not passed


def component_box(library, component):
    master = library.masters.get(component["master"])
    if not master or not master["size"] or not component["at"]:
        return None
    width, height = master["size"]
    if DEF_ORIENT.get(component["orient"], component["orient"]) in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def row_boxes(library, design):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y, site in design.rows:
        width = step_x if step_x else None
        height = step_y if step_y else None
        site_size = library.sites.get(site)
        if width is None:
            width = site_size[0] if site_size else 0.0
        if height is None or count_y == 1:
            height = site_size[1] if site_size else height or 0.0
        boxes.append((x, y, x + width * count_x, y + height * count_y))
    return boxes


def notch(design):
    xmin, ymin, xmax, ymax = design.die
    return ((xmin + xmax) / 2, (ymin + ymax) / 2, xmax, ymax)


def check_utilization(report, library, design):
    rows = row_boxes(library, design)
    if not rows:
        report.item("utilization", False, "the DEF has no rows, so the core is unknown")
        return

    # The core is the rows' bounding box, macros included. At the top the
    # notch and the lanes are no part of it.
    core_box = (min(b[0] for b in rows), min(b[1] for b in rows), max(b[2] for b in rows), max(b[3] for b in rows))
    core = area(core_box)
    removed = []
    if design.name == "ixr":
        removed.append(notch(design))
        for component in design.components.values():
            if component["master"] == "ixr_lane":
                box = component_box(library, component)
                if box is None:
                    report.item("utilization", False, "a lane has no place or no LEF size")
                    return
                removed.append(box)
    for box in removed:
        clipped = (max(box[0], core_box[0]), max(box[1], core_box[1]), min(box[2], core_box[2]), min(box[3], core_box[3]))
        core -= area(clipped)

    used = 0.0
    unknown = []
    for name, component in design.components.items():
        master = library.masters.get(component["master"])
        if master is None or master["size"] is None:
            unknown.append(component["master"])
            continue
        if master["class"].startswith("CORE SPACER") or re.search(r"fill|decap", component["master"]):
            continue
        if component["master"] == "ixr_lane":
            continue
        used += master["size"][0] * master["size"][1]
    if unknown:
        report.item("utilization", False, f"no LEF size for {', '.join(sorted(set(unknown))[:5])}")
        return
    percent = 100.0 * used / core
    if design.name == "ixr":
        # The specification sets 53% for the partitions only; the top's figure is reported.
        report.item("utilization", True, f"{percent:.1f}% of the top's own core, {core / 1e6:.3f} mm2 (no target)")
        return
    report.item("utilization", abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                f"{percent:.1f}% of {core / 1e6:.3f} mm2 (target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f})")


def connected_cells(design, instance):
    cells = set()
    for net in design.nets.values():
        if net["use"] in ("POWER", "GROUND"):
            continue
        members = [owner for owner, _ in net["connections"]]
        if instance in members:
            cells.update(owner for owner in members if owner not in (instance, "PIN"))
    return cells


def check_macros(report, library, design):
    center_y = (design.die[1] + design.die[3]) / 2
    srams = {name: component for name, component in design.components.items()
             if component["master"] in (LANE_SRAM, HISTORY_SRAM)}
    expected = 3 if design.name == "ixr_lane" else 4
    found = [name for name, component in srams.items() if component["master"] == (LANE_SRAM if expected == 3 else HISTORY_SRAM)]
    report.item("macros/count", len(found) == expected, f"{len(found)} of {expected} SRAMs found by master")
    for name, component in sorted(srams.items()):
        box = component_box(library, component)
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        if box is None:
            report.item(f"macros/{name}", False, "not placed or no LEF size")
            continue
        if component["master"] == LANE_SRAM:
            north = (box[1] + box[3]) / 2 > center_y
            wanted = "R0" if north else "MX"
            report.item(f"macros/{name}", orient == wanted,
                        f"{orient} on the {'north' if north else 'south'} side, wanted {wanted}")
            continue
        cells = [design.components[cell] for cell in connected_cells(design, name) if cell in design.components]
        places = [component_box(library, cell) for cell in cells]
        places = [place for place in places if place]
        if not places:
            report.item(f"macros/{name}", False, "no placed logic connects to it, so its facing cannot be judged")
            continue
        logic_y = sum((place[1] + place[3]) / 2 for place in places) / len(places)
        side = "north" if logic_y > (box[1] + box[3]) / 2 else "south"
        report.item(f"macros/{name}", FACING.get(orient) == side, f"{orient} faces {FACING.get(orient)}, its logic lies {side}")


def check_keepouts(report, library, design, bands):
    if design.name == "ixr":
        blocked = notch(design)
        cells = [name for name, component in design.components.items()
                 if (box := component_box(library, component)) and overlap(box, blocked)]
        wires = [name for name, net in design.special.items() if any(overlap(box, blocked) for _, _, box in net["shapes"])]
        pins = [name for name, pin in design.pins.items() if pin["at"] and overlap(
            (pin["at"][0], pin["at"][1], pin["at"][0], pin["at"][1]), (blocked[0] + EDGE_TOLERANCE_UM, blocked[1] + EDGE_TOLERANCE_UM, blocked[2], blocked[3]))]
        inner = (blocked[0] + EDGE_TOLERANCE_UM, blocked[1] + EDGE_TOLERANCE_UM, blocked[2], blocked[3])
        routed = [name for name, net in design.nets.items() if net["layers"]]
        crossing = [name for name in routed if any(overlap(box, inner) for box in design.nets[name]["segments"])]
        report.item("keepout/cells", not cells, f"{len(cells)} cells in the northeast quarter" + (f": {', '.join(cells[:5])}" if cells else ""))
        report.item("keepout/grid", not wires, f"{len(wires)} supply nets with shapes in the northeast quarter")
        report.item("keepout/pins", not pins, f"{len(pins)} pins inside the northeast quarter" + (f": {', '.join(pins[:5])}" if pins else ""))
        if routed:
            report.item("keepout/wires", not crossing, f"{len(crossing)} of {len(routed)} routed signal nets run into the northeast quarter"
                        + (f": {', '.join(crossing[:5])}" if crossing else ""))
        return
    for name, (low, high) in bands.items():
        inside = [f"{net_name} at x {box[0]:.2f}" for net_name, net in design.special.items()
                  for layer, _, box in net["shapes"] if layer == STRAP_LAYER and in_band(box, low, high)]
        inside += [f"pin {pin_name} at x {box[0]:.2f}" for pin_name, pin in design.pins.items()
                   for layer, box in pin["shapes"] if layer == STRAP_LAYER and in_band(box, low, high)]
        report.item(f"keepout/{name}", not inside, f"{len(inside)} {STRAP_LAYER} shapes in {low:.2f} to {high:.2f} um"
                    + (f": {', '.join(inside[:3])}" if inside else ""))


def in_band(box, low, high):
    return box[0] < high - BAND_TOLERANCE_UM and box[2] > low + BAND_TOLERANCE_UM


def read_bands(path):
    """The strap-free bands that the lane's grid script reads, by name, as (low, high) in um."""
    bands = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found = re.fullmatch(r"set\s+(band_\w+)\s+\{\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\}", line)
        if not found:
            raise ValueError(f"cannot read the line '{line}'")
        low, high = float(found[2]), float(found[3])
        if low >= high:
            raise ValueError(f"{found[1]} runs from {low} to {high}")
        bands[found[1]] = (low, high)
    missing = [name for name in LANE_BANDS if name not in bands]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    return bands


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(report, design):
    xmin, ymin, xmax, ymax = design.die
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if not pin["at"]]
    report.item("pins/placed", not unplaced and bool(signal), f"{len(signal) - len(unplaced)} of {len(signal)} signal pins placed")
    wrong = []
    if design.name == "ixr":
        inner_x, inner_y = notch(design)[:2]
        for name, pin in signal.items():
            if not pin["at"]:
                continue
            x, y = pin["at"]
            group = bus(name)
            if group.startswith("rx_"):
                good = (abs(x - inner_x) <= EDGE_TOLERANCE_UM and y >= inner_y) or (abs(y - inner_y) <= EDGE_TOLERANCE_UM and x >= inner_x)
                edge = "the notch's inner edges"
            elif group.startswith("vid_"):
                good = abs(x - xmin) <= EDGE_TOLERANCE_UM
                edge = "the west edge"
            elif group in SOUTH_PORTS:
                good = abs(y - ymin) <= EDGE_TOLERANCE_UM
                edge = "the south edge"
            else:
                good, edge = False, "no side the floorplan gives"
            if not good:
                wrong.append(f"{name} at ({x:.1f}, {y:.1f}) is not on {edge}")
    else:
        for name, pin in signal.items():
            if not pin["at"]:
                continue
            x, y = pin["at"]
            on_edge = abs(x - xmax) <= EDGE_TOLERANCE_UM or abs(y - ymin) <= EDGE_TOLERANCE_UM
            near = (xmax - x) + (y - ymin) <= LANE_PORT_REACH_UM
            if not (on_edge and near):
                wrong.append(f"{name} at ({x:.1f}, {y:.1f}) is not on the east or south edge within {LANE_PORT_REACH_UM:.0f} um of the southeast corner")
    report.item("pins/sides", not wrong, f"{len(wrong)} pins off their side" + (": " + "; ".join(wrong[:4]) if wrong else ""))


def settings_top_layer(paths):
    layer = None
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for found in re.findall(r"set_routing_layers\b[^\n]*?-signal\s+\S+?-(\S+)", text):
            layer = found
        for found in re.findall(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)", text, re.M):
            layer = found
    return layer


def check_layers(report, library, design, settings):
    top = TOP_SIGNAL_LAYER[design.name]
    limit = library.level(top)
    if limit is None:
        report.item("layers/settings", False, f"the LEF has no routing layer {top}")
        return
    chosen = settings_top_layer(settings) if settings else None
    if chosen is None:
        report.item("layers/settings", False, "no set_routing_layers -signal or MAX_ROUTING_LAYER in the flow's settings")
    else:
        level = library.level(chosen)
        report.item("layers/settings", level is not None and level <= limit, f"the flow routes signals up to {chosen}, limit {top}")
    high = [f"net {name} on {layer}" for name, net in design.nets.items() if net["use"] not in ("POWER", "GROUND")
            for layer in net["layers"] if (library.level(layer) or 0) > limit]
    high += [f"pin {name} on {layer}" for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
             for layer in pin["layers"] if (library.level(layer) or 0) > limit]
    high += [f"special net {name} on {layer}" for name, net in design.special.items() if net["use"] not in ("POWER", "GROUND")
             for layer, _, _ in net["shapes"] if (library.level(layer) or 0) > limit]
    report.item("layers/signals", not high, f"{len(high)} signal shapes above {top}" + (": " + ", ".join(high[:4]) if high else ""))
    supply = [name for name, net in design.special.items() if net["use"] not in ("POWER", "GROUND")
              and any(layer == SUPPLY_ONLY_LAYER for layer, _, _ in net["shapes"])]
    report.item("layers/supply_only", not supply, f"{len(supply)} non-supply nets on {SUPPLY_ONLY_LAYER}")


def check_scan(report, library, design):
    flops = {name: component for name, component in design.components.items()
             if re.match(r"sg13g2_s?df", component["master"])}
    plain = [name for name, component in flops.items() if not component["master"].startswith("sg13g2_sdf")]
    report.item("scan/flops", bool(flops) and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f": {', '.join(sorted(plain)[:5])}" if plain else ""))
    driver = {}
    for net_name, net in design.nets.items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net_name] = ("PIN", pin)
                continue
            master = library.masters.get(design.components.get(owner, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                driver[net_name] = (owner, pin)
    pin_net = {}
    for net_name, net in design.nets.items():
        for owner, pin in net["connections"]:
            pin_net[owner, pin] = net_name

    def source(owner, pin):
        """The port or flop behind a pin, through buffers and clock cells, and whether it inverts."""
        inverted = 0
        for _ in range(64):
            net = pin_net.get((owner, pin))
            if net is None or net not in driver:
                return None, inverted
            owner, pin = driver[net]
            if owner == "PIN" or owner in flops:
                return (owner, pin), inverted
            master = design.components[owner]["master"]
            if re.match(r"sg13g2_inv", master):
                inverted ^= 1
            pin = "CLK" if (owner, "CLK") in pin_net else "A"
        return None, inverted

    stitched = [name for name in flops if (name, "SCD") in pin_net]
    if not stitched:
        report.item("scan/chains", False, "no scan data input is connected: the DEF is not stitched")
        return
    following = {}
    heads = []
    for name in stitched:
        start, _ = source(name, "SCD")
        if start is None:
            continue
        if start[0] == "PIN":
            heads.append((start[1], name))
        else:
            following[start[0]] = name
    chains = []
    for port, first in sorted(heads):
        chain = [first]
        while chain[-1] in following and len(chain) <= len(flops):
            chain.append(following[chain[-1]])
        chains.append((port, chain))
    on_chain = {name for _, chain in chains for name in chain}
    missing = sorted(set(flops) - on_chain)
    report.item("scan/coverage", not missing, f"{len(on_chain)} of {len(flops)} flops on chains from scan_in ports"
                + (f", off chain: {', '.join(missing[:5])}" if missing else ""))
    long = [f"{port} ({len(chain)})" for port, chain in chains if len(chain) > CHAIN_LIMIT]
    report.item("scan/length", bool(chains) and not long,
                f"{len(chains)} chains, longest {max((len(chain) for _, chain in chains), default=0)} flops, limit {CHAIN_LIMIT}"
                + (f": {', '.join(long)}" if long else ""))
    mixed = []
    for port, chain in chains:
        domains = {source(name, "CLK") for name in chain}
        domains = {(root[1] if root and root[0] == "PIN" else None, inverted) for root, inverted in domains}
        if len(domains) != 1 or None in {root for root, _ in domains}:
            mixed.append(f"{port}: {sorted(str(domain) for domain in domains)}")
    report.item("scan/domains", not mixed, f"{len(mixed)} chains mix clocks or edges" + (": " + "; ".join(mixed[:3]) if mixed else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of ixr_lane or ixr")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's and the lane's view)")
    parser.add_argument("--settings", action="append", default=[], help="flow settings (Tcl or make) that set the routing layers")
    parser.add_argument("--scan", action="store_true", help="the DEF is stitched: judge the chains too")
    parser.add_argument("--bands", help="the lane's strap-free bands (Tcl, set band_NAME {low high} in um)")
    arguments = parser.parse_args()

    report = Report()
    try:
        design = Design(arguments.def_file)
    except (OSError, TypeError, ValueError, IndexError) as error:
        print(f"FAIL  def: cannot read {arguments.def_file}: {error}")
        return 1
    if design.name not in TOP_SIGNAL_LAYER:
        print(f"FAIL  def: design {design.name} is neither ixr_lane nor ixr")
        return 1
    library = Library()
    for path in arguments.lef or default_lefs(design.name):
        try:
            library.read(path)
        except OSError as error:
            print(f"FAIL  lef: cannot read {path}: {error}")
            return 1
    bands = None
    if design.name == "ixr_lane":
        if not arguments.bands:
            print("FAIL  bands: the lane's strap-free bands are not given (--bands)")
            return 1
        try:
            bands = read_bands(arguments.bands)
        except (OSError, ValueError) as error:
            print(f"FAIL  bands: cannot read {arguments.bands}: {error}")
            return 1
    print(f"{design.name}: {arguments.def_file}")

    check_utilization(report, library, design)
    check_macros(report, library, design)
    check_keepouts(report, library, design, bands)
    check_pins(report, design)
    check_layers(report, library, design, arguments.settings)
    if arguments.scan:
        check_scan(report, library, design)
    else:
        print("note: scan chains not judged (no --scan)")

    if report.failed:
        print(f"{report.failed} floorplan items failed")
        return 1
    print("floorplan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
