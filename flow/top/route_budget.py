"""Count the nets whose global-route guides cross the plan's cut lines, per route and layer."""
import argparse
import re
from collections import defaultdict

PITCH_UM = {"Metal2": 0.48, "Metal4": 0.48, "TopMetal1": 3.28}


def read_lanes(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    lanes = {}
    for name, x, y in re.findall(r"-\s+(u_lane\d)\s+ixr_lane\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        lanes[name] = (int(x) / units, int(y) / units)
    if len(lanes) != 4:
        raise SystemExit(f"route budget: found {len(lanes)} lanes in {def_path}")
    return lanes


def read_bands(path):
    text = open(path).read()
    bands = {}
    for name in ("band_west", "band_east"):
        found = re.search(rf"set {name} \{{([\d.]+) ([\d.]+)\}}", text)
        if not found:
            raise SystemExit(f"route budget: no {name} in {path}")
        bands[name] = (float(found[1]), float(found[2]))
    return bands


def read_guides(path):
    boxes = defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(value) / 1000 for value in words[:4])
            boxes[words[4]].append((net, x0, y0, x1, y1))
    if not boxes:
        raise SystemExit(f"route budget: no guides in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bands", required=True)
    parser.add_argument("--width", type=float, default=1650.24, help="lane width, um")
    parser.add_argument("--height", type=float, default=1058.40, help="lane height, um")
    arguments = parser.parse_args()

    lanes = read_lanes(arguments.def_path)
    bands = read_bands(arguments.bands)
    boxes = read_guides(arguments.guides)
    x0, y0 = lanes["u_lane0"]
    x1, y1 = lanes["u_lane1"]
    x2, y2 = lanes["u_lane2"]
    west, east = bands["band_west"], bands["band_east"]
    lane0_mid = y0 + arguments.height / 2
    lane2_mid = y2 + arguments.height / 2
    routes = [
        ("Band over lane 0", lane0_mid, x0 + east[0], x0 + east[1], ["TopMetal1"]),
        ("Corridor beside lane 0", lane0_mid, x0 + arguments.width, x1, ["Metal2", "Metal4", "TopMetal1"]),
        ("Band over lane 1's west part", lane0_mid, x1 + west[0], x1 + west[1], ["TopMetal1"]),
        ("Lane 1 between its straps", lane0_mid, x1 + west[1], x1 + east[0], ["TopMetal1"]),
        ("Band over lane 1's east part", lane0_mid, x1 + east[0], x1 + east[1], ["TopMetal1"]),
        ("Band over lane 2", lane2_mid, x2 + east[0], x2 + east[1], ["TopMetal1"]),
        ("Corridor beside lane 2", lane2_mid, x2 + arguments.width, x1, ["Metal2", "Metal4", "TopMetal1"]),
    ]
    print(f"{'Route':<30} {'Cut y (um)':>10} {'Layer':<10} {'Tracks':>6} {'Nets':>5} {'Use':>5}")
    for name, y, low, high, layers in routes:
        for layer in layers:
            nets = {net for net, a, b, c, d in boxes.get(layer, []) if b < y < d and c > low and a < high}
            tracks = int((high - low) / PITCH_UM[layer])
            print(f"{name:<30} {y:>10.1f} {layer:<10} {tracks:>6} {len(nets):>5} {100.0 * len(nets) / tracks:>4.0f}%")


if __name__ == "__main__":
    main()
