#!/usr/bin/env python3
import argparse
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
SUM_BAR_PCT = 1.6
EM_SCALE = "scaled by 1.25 and held to 0.257"
TILES = 180  # across the die's width in the drop maps
COLOURS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]


class ReportError(Exception):
    pass


# RUN FOLDERS

def read_run(folder):
    folder = pathlib.Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
        power, ir = report["checks"]["power"], report["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"{folder}/report.json: {error!r}")
    if power["status"] == "n/a" or ir["status"] == "n/a":
        raise ReportError(f"{folder}: the power or ir check did not run")
    notes = " ".join(power["notes"])
    window = re.search(r"activity is counted from (\S+) to (\S+) ns", notes)
    if not window:
        raise ReportError(f"{folder}: the power check gives no window")
    run = {"folder": folder, "name": report["name"], "power_mw": power["figures"]["power_mw"]["value"],
           "window_ns": (float(window.group(1)), float(window.group(2))), "notes": power["notes"], "rails": {}}
    figures = ir["figures"]
    run["supply"] = figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"] / 10.0
    for rail in RAILS:
        item = next((item for item in ir["items"] if item["name"] == f"drop/{rail}"), None)
        match = item and re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                                  item["text"])
        if not match:
            raise ReportError(f"{folder}: no readable ir item drop/{rail}")
        run["rails"][rail] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                              "mv": float(match.group(3)), "place": f"{match.group(4)} ({match.group(5)}, {match.group(6)})",
                              "nodes": read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail, run["supply"])}
    run["die"], run["lanes"], run["notch"] = read_layout(folder / "layout" / "final.def")
    return run


def read_voltages(path, rail, supply):
    nodes = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if [column.strip() for column in next(rows, [])] != \
                    ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise ReportError(f"{path}: unexpected columns")
            for line, row in enumerate(rows, start=2):
                try:
                    volts = float(row[5])
                    nodes.append((row[0], float(row[3]), float(row[4]),
                                  1000.0 * (supply - volts if rail == "VDD" else volts)))
                except (ValueError, IndexError):
                    raise ReportError(f"{path}:{line}: cannot read {row}")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not nodes:
        raise ReportError(f"{path}: no node")
    return nodes


def read_layout(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text).group(1)
           .replace("(", " ").replace(")", " ").split()]
    lanes = {name: (float(x) / scale, float(y) / scale) for name, x, y in
             re.findall(r"^\s*- (u_lane\d) ixr_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text, flags=re.M)}
    notch = [tuple(float(value) / scale for value in box) for box in
             re.findall(r"- LAYER TopMetal2 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    return die, lanes, notch


# EM REPORTS

def read_em(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not lines or EM_SCALE not in lines[0]:
        raise ReportError(f"{path}: not an EM report at 1.25 times peak against 0.257 of the limit")
    verdict = [line for line in lines if line.startswith("EM check: ")]
    start = next((index for index, line in enumerate(lines) if line.startswith("Layer ")), None)
    if not verdict or start is None:
        raise ReportError(f"{path}: no layer table or no verdict")
    layers = []
    for line in lines[start + 1:]:
        match = re.match(r"(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+) (mA/um|mA/cut)\s+([0-9.]+)%\s+(\d+)(?:\s+(.*))?$", line)
        if not match:
            break
        layers.append((match.group(1), float(match.group(6)), int(match.group(7)), match.group(8) or "place not given"))
    if not layers:
        raise ReportError(f"{path}: the layer table has no row")
    return layers, verdict[-1]


# SUMMED DROP

def lane_outlines(top, lane):
    width, height = lane["die"][2] - lane["die"][0], lane["die"][3] - lane["die"][1]
    if len(top["lanes"]) != 4:
        raise ReportError(f"{top['folder']}: {len(top['lanes'])} lane instances in the layout, not 4")
    return {name: (x, y, x + width, y + height) for name, (x, y) in sorted(top["lanes"].items())}


def summed_drops(top, lane):
    rows = []
    for name, box in lane_outlines(top, lane).items():
        for rail in RAILS:
            at_pins = [node for node in top["rails"][rail]["nodes"]
                       if node[0] == name or (box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3])]
            if not at_pins:
                raise ReportError(f"the top's {rail} table has no node on {name}")
            worst = max(at_pins, key=lambda node: node[3])
            own = max(node[3] for node in lane["rails"][rail]["nodes"])
            rows.append((name, rail, worst[3], own, worst[3] + own))
    return rows


# DROP MAPS

def draw(path, run, boxes, width=1800):
    import klayout.db as db
    import klayout.lay as lay

    die = run["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    tile = die_width / TILES
    peak = max(max(node[3] for node in run["rails"][rail]["nodes"]) for rail in RAILS)
    step = nice_step(peak / len(COLOURS))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    outline, block, label = layout.layer(1, 0), layout.layer(2, 0), layout.layer(3, 0)
    bins = [layout.layer(10 + index, 0) for index in range(len(COLOURS))]
    gap = 0.15 * die_width

    def um(box, shift):
        return db.DBox(box[0] + shift, box[1], box[2] + shift, box[3])

    for panel, rail in enumerate(RAILS):
        shift = panel * (die_width + gap)
        worst = {}
        for _, x, y, drop in run["rails"][rail]["nodes"]:
            key = (math.floor(x / tile), math.floor(y / tile))
            worst[key] = max(worst.get(key, 0.0), drop)
        regions = [db.Region() for _ in COLOURS]
        for (column, row), drop in worst.items():
            index = min(int(drop / step), len(COLOURS) - 1)
            regions[index].insert(db.Box(um((column * tile, row * tile, (column + 1) * tile, (row + 1) * tile),
                                            shift).to_itype(layout.dbu)))
        for index, region in enumerate(regions):
            top.shapes(bins[index]).insert(region.merged())
        top.shapes(outline).insert(um(die, shift))
        for box in boxes:
            top.shapes(block).insert(um(box, shift))
        node = max(run["rails"][rail]["nodes"], key=lambda item: item[3])
        title = f"{run['name']} {rail}: worst {node[3]:.2f} mV at {node[0]} ({node[1]:.0f}, {node[2]:.0f}) um"
        top.shapes(label).insert(db.DText(title, db.DTrans(shift, die_height + 0.04 * die_height)))

    # Colour scale under the panels
    for index in range(len(COLOURS)):
        x = index * (2 * die_width + gap) / len(COLOURS)
        y = -0.12 * die_height
        top.shapes(bins[index]).insert(db.DBox(x, y, x + 0.04 * die_width, y + 0.04 * die_width))
        text = f"{index * step:.2f} to {(index + 1) * step:.2f} mV" if index + 1 < len(COLOURS) \
            else f"{index * step:.2f} mV and more"
        top.shapes(label).insert(db.DText(text, db.DTrans(x + 0.05 * die_width, y)))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("default-text-size", str(round(0.035 * die_height))), ("text-font", "0")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(outline, 0x202020, None, 2), (block, 0x606060, None, 1), (label, 0x202020, None, 1)]
    styles += [(layer, colour, colour, 0) for layer, colour in zip(bins, COLOURS)]
    for layer_index, frame, fill, line_width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.source_cellview = 0
        properties.frame_color = frame
        properties.width = line_width
        properties.dither_pattern = 1 if fill is None else 0
        if fill is not None:
            properties.fill_color = fill
        view.insert_layer(view.end_layers(), properties)
    total = top.dbbox().enlarged(0.05 * die_width, 0.05 * die_width)
    view.zoom_box(total)
    view.save_image(str(path), width, int(width * total.height() / total.width()))


def nice_step(raw):
    power = 10 ** math.floor(math.log10(raw))
    return next(factor * power for factor in (1, 2, 2.5, 5, 10) if factor * power >= raw)


# MAIN

def tap_currents(folder, config):
    """Current into the grid at each supply tap, from the top's current tables."""
    sources = tomllib.loads(pathlib.Path(config).read_text())["power"]["sources"]
    taps = []
    for rail in RAILS:
        path = pathlib.Path(folder) / "ir" / f"{rail}.current.csv"
        if not path.is_file():
            raise ReportError(f"{path} is missing")
        segments = []
        with open(path) as table:
            for row in list(csv.reader(table))[1:]:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 abs(float(row[6]))))
        for layer, x, y in sources[rail]:
            # The tap is a point on the strap; the grid's nearest node on that layer takes its current.
            nodes = [(math.hypot(nx - x, ny - y), nx, ny) for segment in segments
                     for nl, nx, ny in (segment[0:3], segment[3:6]) if nl == layer]
            if not nodes:
                raise ReportError(f"{path} has no {layer} node for the tap at ({x}, {y})")
            distance, nx, ny = min(nodes)
            if distance > 10.0:
                raise ReportError(f"the tap at ({x}, {y}) is {distance:.1f} um from the grid's nearest node")
            current = sum(segment[6] for segment in segments
                          if any(nl == layer and abs(px - nx) < 1e-3 and abs(py - ny) < 1e-3
                                 for nl, px, py in (segment[0:3], segment[3:6])))
            taps.append((rail, x, y, current * 1e3))
    return taps


def main():
    parser = argparse.ArgumentParser(description="IR drop and EM at peak load from the sign-off runs of both levels.")
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--lane-em", required=True, help="EM report of the lane")
    parser.add_argument("--top-em", required=True, help="EM report of the top")
    parser.add_argument("--images", help="folder for ixr_drop.png and ixr_lane_drop.png")
    parser.add_argument("--top-config", default="signoff/ixr_top.toml", help="the top's shared sign-off settings, for its taps")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines, failures, summary = [], [], "no figure"
    try:
        lane, top = read_run(arguments.lane_run), read_run(arguments.top_run)
        lines += [f"Peak load: lane run {lane['folder']}, top run {top['folder']}", "",
                  "POWER AT PEAK",
                  f"{'Level':<9} {'Power':>10}  Window"]
        for run in (lane, top):
            start, end = run["window_ns"]
            lines.append(f"{run['name']:<9} {run['power_mw']:>7.2f} mW  activity from {start:.0f} to {end:.0f} ns "
                         f"({(end - start) / 1000:.1f} us)")
        counted = re.search(r"each ixr_lane counts with the ([0-9.]+) mW", " ".join(top["notes"]))
        if not counted:
            raise ReportError("the top's power check does not say what the lanes count with")
        lines.append(f"The top counts each lane with {counted.group(1)} mW, from the lane's own run.")
        if abs(float(counted.group(1)) - lane["power_mw"]) > 0.01:
            failures.append(f"the top counts the lanes with {counted.group(1)} mW, the lane run gives "
                            f"{lane['power_mw']:.2f} mW")

        lines += ["", f"STATIC DROP (supply {top['supply']:.2f} V)",
                  f"{'Level':<9} {'Rail':<4} {'Drop':>9} {'Share':>7} {'Limit':>6}  "
                  f"{'Worst place (ir check)':<36} Worst node of the table"]
        for run in (lane, top):
            for rail in RAILS:
                figures = run["rails"][rail]
                node = max(figures["nodes"], key=lambda item: item[3])
                share = node[3] / run["supply"] / 10.0
                lines.append(f"{run['name']:<9} {rail:<4} {node[3]:>6.2f} mV {share:>6.3f}% {figures['limit_pct']:>5g}%  "
                             f"{figures['place']:<36} {node[0]} ({node[1]:.2f}, {node[2]:.2f})")
                if share > figures["limit_pct"] or figures["pct"] > figures["limit_pct"]:
                    failures.append(f"{run['name']} {rail} drop {share:.3f}% is over {figures['limit_pct']:g}%")

        bar = SUM_BAR_PCT * top["supply"] * 10.0
        lines += ["", f"SUMMED DROP, top at the lane's pins plus the lane's worst (bar {SUM_BAR_PCT}%, {bar:.2f} mV)",
                  f"{'Lane':<8} {'Rail':<4} {'Top':>8} {'Lane':>8} {'Sum':>8} {'Share of bar':>13}"]
        rows = summed_drops(top, lane)
        for name, rail, at_pins, own, total in rows:
            lines.append(f"{name:<8} {rail:<4} {at_pins:>5.2f} mV {own:>5.2f} mV {total:>5.2f} mV {total / bar:>12.1%}")
            if total > bar:
                failures.append(f"{name} {rail} summed drop {total:.2f} mV is over {bar:.2f} mV")
        worst_sum = max(rows, key=lambda row: row[4])

        lines += ["", "EM AT 1.25 TIMES PEAK (share of 0.257 of the LEF's DC limit)",
                  f"{'Level':<9} {'Layer':<10} {'Share':>7} {'Over':>5}  Worst item"]
        worst_em = None
        for level, path in (("ixr_lane", arguments.lane_em), ("ixr", arguments.top_em)):
            layers, verdict = read_em(path)
            for layer, share, over, where in layers:
                lines.append(f"{level:<9} {layer:<10} {share:>6.1f}% {over:>5}  {where}")
                if worst_em is None or share > worst_em[2]:
                    worst_em = (level, layer, share)
                if share > 100.0 or over:
                    failures.append(f"{level} {layer} at {share:.1f}% of the EM bar")
            if verdict != "EM check: PASS":
                failures.append(f"{path}: {verdict}")
        lines += ["", "TAP CURRENTS OF THE TOP (mA)", f"{'Rail':<4} {'Tap (x, y in um)':<22} {'At peak':>8} {'x 1.25':>8}"]
        for rail, x, y, current in tap_currents(arguments.top_run, arguments.top_config):
            lines.append(f"{rail:<4} ({x:g}, {y:g}){'':<{max(0, 19 - len(f'{x:g}, {y:g}'))}} {current:>8.1f} {1.25 * current:>8.1f}")

        summary = (f"worst summed drop {worst_sum[4]:.2f} mV ({worst_sum[4] / bar:.0%} of {SUM_BAR_PCT}%) "
                   f"{worst_sum[0]} {worst_sum[1]}, worst EM {worst_em[2]:.1f}% {worst_em[0]} {worst_em[1]}")

        if arguments.images:
            folder = pathlib.Path(arguments.images)
            folder.mkdir(parents=True, exist_ok=True)
            draw(folder / "ixr_lane_drop.png", lane, [])
            draw(folder / "ixr_drop.png", top, list(lane_outlines(top, lane).values()) + top["notch"])
            lines += ["", f"Drop maps: {folder}/ixr_lane_drop.png, {folder}/ixr_drop.png"]
    except ReportError as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"  over or missing: {failure}" for failure in failures]
    lines.append(f"peak report: {'FAIL' if failures else 'PASS'}, {summary}")
    print("\n".join(lines))
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
