#!/usr/bin/env python3
import argparse
import bisect
import collections
import pathlib
import re
import sys

IDLE_SHARE = 0.01  # Q changes in under 1% of its clock's cycles
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
HOLD = re.compile(r"hold\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = ("flops", "clock buffers", "clock gates", "SRAMs", "hold cells", "other logic", "hardened blocks",
           "physical only")


class CensusError(Exception):
    pass


# POWER TABLE

def read_power(path):
    power = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CensusError(f"{path}: cannot read: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CensusError(f"{path}:1: not the power check's instance table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = float(fields[5])
        except ValueError:
            raise CensusError(f"{path}:{number}: cannot read {line!r}")
        if fields[0] in power:
            raise CensusError(f"{path}:{number}: {fields[0]} is listed twice")
        power[fields[0]] = (fields[1], watts, number)
    return power


# ACTIVITY

def read_activity(path):
    activity = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CensusError(f"{path}: cannot read: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        # The loop that applies the table follows the last entry.
        if line.startswith("foreach "):
            break
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            rate = float(match.group(2))
        except (AttributeError, ValueError):
            raise CensusError(f"{path}:{number}: cannot read {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not activity:
        raise CensusError(f"{path}: no activity")
    return activity


# NETLIST
# Escaped names lose their backslash, as in the power and activity tables.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CensusError(f"{path}: cannot read: {error.strerror}")
    breaks = [index for index, character in enumerate(text) if character == "\n"]
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise CensusError(f"{path}:{bisect.bisect(breaks, offset) + 1}: {message}")

    def peek():
        if position >= len(tokens):
            fail("unexpected end of file")
        return tokens[position][0]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net():
        # Only a single named bit can carry a clock, so constants and concatenations give None.
        parts = []
        depth = 0
        while depth or peek() != ")":
            token = take()
            depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(token, 0)
            parts.append(token)
        if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
            return f"{name(parts[0])}[{parts[2]}]"
        if len(parts) == 1 and not parts[0][0].isdigit():
            return name(parts[0])
        return None

    take("module")
    module = name(take())
    while take() != ";":
        pass
    inputs, instances, lines = set(), {}, {}
    while True:
        start = position
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            declared = []
            while (token := take()) != ";":
                if token == "[":
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (min(high, low), max(high, low))
                elif token != ",":
                    declared.append(name(token))
            if keyword == "input":
                for port in declared:
                    inputs.update([port] if width is None else
                                  [f"{port}[{bit}]" for bit in range(width[0], width[1] + 1)])
            continue
        if keyword == "assign":
            target = net()
            take("=")
            instances[f"assign {target}"] = ("assign", {"Y": target, "A": net()})
            take(";")
            continue
        instance = name(take())
        pins = {}
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = net()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if instance in instances:
            fail(f"instance {instance} is defined twice")
        instances[instance] = (keyword, pins)
        lines[instance] = bisect.bisect(breaks, tokens[start][1]) + 1
    return module, inputs, instances, lines


# CLOCK TRACE
# Each clock pin is followed back through buffers and inverters to a clock gate (gated)
# or to an input port of the level (free-running, at that port's rate).

def trace_clocks(path, inputs, instances, lines, activity):
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and (pin in OUTPUTS or cell == "assign" and pin == "Y"):
                drivers[net] = instance
    tree, sources, memo = set(), {}, {}

    def source(net, sink):
        seen = []
        while net not in memo:
            if net in seen:
                raise CensusError(f"{path}:{lines[sink]}: the clock of {sink} runs in a loop through {net}")
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                if net not in inputs:
                    raise CensusError(f"{path}:{lines[sink]}: the clock of {sink} ends on {net}, "
                                      "which has no driver and is not an input")
                if activity.get(net, 0.0) <= 0.0:
                    raise CensusError(f"{path}:{lines[sink]}: the clock of {sink} comes from the input {net}, "
                                      "which has no toggle rate in the activity")
                memo[net] = ("root", net)
                break
            cell, pins = instances[driver]
            if GATE.match(cell) and pins.get("GCLK") == net:
                memo[net] = ("gated", driver)
            elif BUFFER.match(cell) or cell == "assign":
                if driver in lines:
                    tree.add(driver)
                net = pins.get("A")
                if net is None:
                    raise CensusError(f"{path}:{lines[driver]}: the clock buffer {driver} has no input")
            else:
                raise CensusError(f"{path}:{lines[sink]}: the clock of {sink} is driven by {driver} ({cell}), "
                                  "neither a buffer, an inverter nor a clock gate")
        for step in seen:
            memo[step] = memo[net]
        return memo[net]

    # Clock pins are those named CLK, A_CLK, A_BIST_CLK, clk and the like, and a latch's GATE.
    for instance, (cell, pins) in instances.items():
        if cell == "assign" or cell.startswith("sg13g2_") and not FLOP.match(cell) and not GATE.match(cell):
            continue
        if FLOP.match(cell):
            pin = next((pin for pin in ("CLK", "GATE", "GATE_N") if pins.get(pin) is not None), None)
            if pin is None:
                raise CensusError(f"{path}:{lines[instance]}: the flop {instance} has no clock net")
            sources[instance] = source(pins[pin], instance)
            continue
        for pin, net in pins.items():
            if pin.upper().endswith("CLK") and pin != "GCLK" and net is not None:
                source(net, instance)

    # Buffers fed from a clock net are part of the tree too (dummy loads and the blocks' own clock buffers).
    readers = collections.defaultdict(list)
    for instance, (cell, pins) in instances.items():
        if BUFFER.match(cell) and pins.get("A") is not None:
            readers[pins["A"]].append(instance)
    waiting = list(memo)
    while waiting:
        for instance in readers.get(waiting.pop(), []):
            if instance not in tree:
                tree.add(instance)
                pins = instances[instance][1]
                waiting += [net for net in (pins.get("X"), pins.get("Y")) if net is not None]
    return tree, sources


# CENSUS

def group(instance):
    hierarchy, _, register = instance.rpartition(".")
    register = re.sub(r"\[\d+\]", "", register.split("$")[0]) or instance
    return f"{hierarchy}.{register}" if hierarchy else register


def census(folder):
    folder = pathlib.Path(folder)
    power = read_power(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    netlist_path = folder / "layout" / "final.v"
    module, inputs, instances, lines = read_netlist(netlist_path)
    tree, sources = trace_clocks(netlist_path, inputs, instances, lines, activity)
    power_path = folder / "power" / "instances.tsv"

    # Classes
    totals = {name: [0, 0.0] for name in CLASSES}
    flops = []
    for instance, (cell, pins) in instances.items():
        if cell == "assign":
            continue
        if instance not in power:
            raise CensusError(f"{power_path}: no power for {instance} ({netlist_path}:{lines[instance]})")
        if power[instance][0] != cell:
            raise CensusError(f"{power_path}:{power[instance][2]}: {instance} is {power[instance][0]} here "
                              f"and {cell} in {netlist_path}:{lines[instance]}")
        if FLOP.match(cell):
            kind = "flops"
            flops.append(instance)
        elif GATE.match(cell):
            kind = "clock gates"
        elif SRAM.match(cell):
            kind = "SRAMs"
        elif not cell.startswith("sg13g2_"):
            kind = "hardened blocks"
        elif instance in tree:
            kind = "clock buffers"
        elif HOLD.match(instance):
            kind = "hold cells"
        elif PHYSICAL.match(cell):
            kind = "physical only"
        else:
            kind = "other logic"
        totals[kind][0] += 1
        totals[kind][1] += power[instance][1]
    for instance, (cell, watts, number) in power.items():
        if instance in instances:
            continue
        if not PHYSICAL.match(cell):
            raise CensusError(f"{power_path}:{number}: {instance} ({cell}) is not in {netlist_path}")
        totals["physical only"][0] += 1
        totals["physical only"][1] += watts

    # Idle free-running flops
    idle = collections.defaultdict(lambda: [0, 0.0])
    running, roots = 0, collections.Counter()
    by_clock = collections.defaultdict(lambda: [0, 0.0])
    for instance in flops:
        kind, origin = sources[instance]
        if kind != "root":
            continue
        running += 1
        roots[origin] += 1
        toggles = activity.get(f"{instance}.Q")
        if toggles is None:
            raise CensusError(f"{folder / 'activity' / 'activity.tcl'}: no activity for {instance}.Q")
        if toggles / (activity[origin] / 2) < IDLE_SHARE:
            for table, key in ((idle, group(instance)), (by_clock, origin)):
                table[key][0] += 1
                table[key][1] += power[instance][1]
    return {"folder": folder, "module": module, "totals": totals, "running": running, "roots": roots,
            "rates": {root: activity[root] / 2 for root in roots}, "idle": idle, "by_clock": by_clock,
            "gated": len(flops) - running}


# REPORT

def report(result, shown):
    totals, idle = result["totals"], result["idle"]
    clocks = ", ".join(f"{root} {rate / 1e6:.2f} MHz ({result['roots'][root]} flops)"
                       for root, rate in sorted(result["rates"].items()))
    idle_clocks = ", ".join(f"{root} {count} flops {watts * 1e3:.2f} mW"
                            for root, (count, watts) in sorted(result["by_clock"].items()))
    lines = [f"Power census of {result['module']}: {result['folder']}", "",
             "POWER BY CLASS",
             f"{'Class':<16} {'Cells':>7} {'mW':>8}"]
    for name in CLASSES:
        count, watts = totals[name]
        lines.append(f"{name:<16} {count:>7} {watts * 1e3:>8.2f}")
    lines.append(f"{'total':<16} {sum(count for count, _ in totals.values()):>7} "
                 f"{sum(watts for _, watts in totals.values()) * 1e3:>8.2f}")
    if totals["hardened blocks"][0]:
        lines.append("The hardened blocks are counted from their own runs, so they show no power here.")

    idle_count = sum(count for count, _ in idle.values())
    idle_watts = sum(watts for _, watts in idle.values())
    lines += ["", f"IDLE FREE-RUNNING FLOPS (Q changes in under {IDLE_SHARE:.0%} of its clock's cycles)",
              f"Free-running flops {result['running']}, on {clocks or 'no clock'}; gated flops {result['gated']}.",
              f"{'Register group':<48} {'Flops':>6} {'mW':>8}"]
    ranked = sorted(idle.items(), key=lambda item: (-item[1][1], item[0]))
    for name, (count, watts) in ranked[:shown]:
        lines.append(f"{name:<48} {count:>6} {watts * 1e3:>8.3f}")
    if len(ranked) > shown:
        rest = ranked[shown:]
        lines.append(f"{f'{len(rest)} more groups':<48} {sum(item[1][0] for item in rest):>6} "
                     f"{sum(item[1][1] for item in rest) * 1e3:>8.3f}")
    lines.append(f"{'total':<48} {idle_count:>6} {idle_watts * 1e3:>8.3f}")
    lines.append(f"Idle by clock: {idle_clocks or 'none'}.")

    flops, tree = totals["flops"], totals["clock buffers"]
    largest = f" (largest {ranked[0][0]} {ranked[0][1][0]} flops {ranked[0][1][1] * 1e3:.2f} mW)" if ranked else ""
    lines += ["", f"power census: {result['module']}, flops {flops[0]} {flops[1] * 1e3:.2f} mW, clock buffers "
              f"{tree[0]} {tree[1] * 1e3:.2f} mW, idle free-running {idle_count} flops {idle_watts * 1e3:.2f} mW{largest}"]
    return lines


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power by class and idle free-running flops of one sign-off run.")
    parser.add_argument("run", help="the sign-off run folder of one level")
    parser.add_argument("--groups", type=int, default=20, help="idle register groups listed")
    parser.add_argument("--report", help="file for the report")
    arguments = parser.parse_args()
    try:
        lines = report(census(arguments.run), arguments.groups)
    except CensusError as error:
        print(f"power census: FAIL, {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
