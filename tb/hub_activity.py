#!/usr/bin/env python3
"""Switching activity of the hub in windows, from a value change dump of the top without its lanes."""
import argparse
import re
import sys

DUT = "ixr_tb.dut"
DETECTOR = DUT + ".detector_busy"
LOADING = DUT + ".dispatch_loading"
HISTORY_ENABLE = re.compile(re.escape(DUT) + r"\.u_detect\.u_history\d\.u_macro\.A_(MEN|BIST_MEN)$")


def read_header(stream):
    """Identifiers of the hub's signals with all their names, and the time unit in ns.

    A net seen under several names (a port and the wire it connects) has one
    identifier, so it counts once."""
    scope = []
    signals = {}
    unit_ns = 1.0
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if match is None:
                raise SystemExit("hub activity: unread timescale " + text)
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            unit_ns = int(match.group(1)) * scale
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            identifier = words[3]
            name = ".".join(scope + [words[4]])
            if name.startswith(DUT + ".") and ".u_lane" not in name:
                signals.setdefault(identifier, []).append(name)
        elif words[0] == "$enddefinitions":
            return signals, unit_ns
    raise SystemExit("hub activity: no end of definitions")


def count(stream, signals, unit_ns, bin_ns):
    """Bit toggles of the hub and of the history SRAM enables per bin, and the spans of load with detection."""
    values = {}
    toggles = []
    enables = []
    spans = []
    detector_id = next((i for i, names in signals.items() if DETECTOR in names), None)
    loading_id = next((i for i, names in signals.items() if LOADING in names), None)
    if detector_id is None or loading_id is None:
        raise SystemExit("hub activity: detector_busy or dispatch_loading not in the dump")
    enable_ids = {i for i, names in signals.items() if any(HISTORY_ENABLE.search(n) for n in names)}
    if len(enable_ids) < 4:
        raise SystemExit("hub activity: history SRAM enables not in the dump")
    state = {detector_id: 0, loading_id: 0}
    overlap_from = None
    index = 0
    time_ns = 0.0

    def grow(position):
        while len(toggles) <= position:
            toggles.append(0)
            enables.append(0)

    for line in stream:
        head = line[0]
        if head == "#":
            time_ns = int(line[1:]) * unit_ns
            index = int(time_ns / bin_ns)
            grow(index)
            continue
        if head == "b":
            text, identifier = line[1:].split()
        elif head in "01xz":
            text, identifier = head, line[1:].strip()
        else:
            continue
        if identifier not in signals:
            continue
        value = int(text.replace("x", "0").replace("z", "0"), 2)
        previous = values.get(identifier)
        values[identifier] = value
        if previous is None:
            continue
        changed = bin(previous ^ value).count("1")
        toggles[index] += changed
        if identifier in enable_ids:
            enables[index] += changed
        if identifier in state:
            state[identifier] = value
            both = state[detector_id] and state[loading_id]
            if both and overlap_from is None:
                overlap_from = time_ns
            elif not both and overlap_from is not None:
                spans.append((overlap_from, time_ns))
                overlap_from = None
    return toggles, enables, spans


def window_sum(series, first, length):
    return sum(series[first:first + length])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="value change dump, or a named pipe that the simulation writes")
    parser.add_argument("--window-us", type=float, default=8.8)
    parser.add_argument("--bin-ns", type=float, default=100.0)
    parser.add_argument("--given", nargs=2, type=float, metavar=("START_NS", "END_NS"),
                        help="the window that the workload prints, for comparison")
    arguments = parser.parse_args()

    with open(arguments.dump) as stream:
        signals, unit_ns = read_header(stream)
        toggles, enables, spans = count(stream, signals, unit_ns, arguments.bin_ns)
    if not toggles or sum(toggles) == 0:
        raise SystemExit("hub activity: no toggles counted")

    bins = int(round(arguments.window_us * 1000.0 / arguments.bin_ns))
    total_us = len(toggles) * arguments.bin_ns / 1000.0
    print("hub activity: {} signals, {:.1f} us, windows of {:.1f} us ({} bins of {:.0f} ns)".format(
        len(signals), total_us, arguments.window_us, bins, arguments.bin_ns))

    print()
    print("{:>10} {:>10} {:>12} {:>12} {:>10}".format("from_us", "to_us", "toggles", "sram_en", "load_det"))
    for first in range(0, len(toggles) - bins + 1, bins):
        start_ns = first * arguments.bin_ns
        end_ns = start_ns + bins * arguments.bin_ns
        covered = sum(max(0.0, min(b, end_ns) - max(a, start_ns)) for a, b in spans)
        print("{:10.1f} {:10.1f} {:12d} {:12d} {:9.0f}%".format(
            start_ns / 1000.0, end_ns / 1000.0, window_sum(toggles, first, bins),
            window_sum(enables, first, bins), 100.0 * covered / (end_ns - start_ns)))

    # Windows that lie within one span of a load with the detector running, at
    # every bin position inside the span.
    print()
    print("spans of a sweep load with the detector running:")
    best = None
    for a, b in spans:
        first = int(-(-a // arguments.bin_ns))
        last = int(b // arguments.bin_ns) - bins
        inside = None
        for position in range(first, last + 1):
            value = window_sum(toggles, position, bins)
            if inside is None or value > inside[0]:
                inside = (value, position)
        print("  {:9.1f} to {:9.1f} us, {:6.1f} us long{}".format(
            a / 1000.0, b / 1000.0, (b - a) / 1000.0,
            "" if inside is None else ", best window from {:.1f} us: {} toggles".format(
                inside[1] * arguments.bin_ns / 1000.0, inside[0])))
        if inside is not None and (best is None or inside[0] > best[0]):
            best = inside
    overall = max((window_sum(toggles, p, bins), p) for p in range(0, len(toggles) - bins + 1))
    print()
    print("highest window of the run: {:.1f} to {:.1f} us, {} toggles".format(
        overall[1] * arguments.bin_ns / 1000.0, (overall[1] + bins) * arguments.bin_ns / 1000.0, overall[0]))
    if best is None:
        print("no span of a load with the detector running holds a whole window")
        return 1
    print("highest window inside a load with the detector running: {:.1f} to {:.1f} us, {} toggles".format(
        best[1] * arguments.bin_ns / 1000.0, (best[1] + bins) * arguments.bin_ns / 1000.0, best[0]))
    if arguments.given:
        first = int(round(arguments.given[0] / arguments.bin_ns))
        length = int(round((arguments.given[1] - arguments.given[0]) / arguments.bin_ns))
        given = window_sum(toggles, first, length)
        print("given window: {:.1f} to {:.1f} us, {} toggles, {:.0f}% of the highest inside a load".format(
            arguments.given[0] / 1000.0, arguments.given[1] / 1000.0, given, 100.0 * given / best[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
