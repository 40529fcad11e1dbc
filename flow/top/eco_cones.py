#!/usr/bin/env python3
"""Cells of the new registers' input cones, for the ECO of a routed top.

The registers that the patched netlist has and the routed one lacks are taken with the
gates that feed their data pins, back to nets that exist in the routed netlist under the
same name (register outputs and ports). Gate and anonymous net names differ between two
synthesis runs, so only named nets are joined. Clock and reset pins are left to the ECO
script, which takes them from a register beside the new ones.
"""
import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SPECIAL = {"CLK": "@clock", "RESET_B": "@reset"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse(path):
    text = Path(path).read_text()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    nets = {plain(name) for name in DECLARATION.findall(text)}
    return cells, nets


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def named(net):
    return re.fullmatch(r"_\d+_", net) is None


def cones(base_path, patched_path):
    base_cells, base_nets = parse(base_path)
    cells, _ = parse(patched_path)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    registers = sorted(name for name, (master, _) in cells.items()
                       if is_register(master) and name not in base_cells)
    if not registers:
        raise SystemExit("eco cones: the patched netlist has no register that the routed one lacks")

    taken = list(registers)
    pending = [net for name in registers for pin, net in cells[name][1].items() if pin == "D"]
    leaves = set()
    while pending:
        net = pending.pop()
        if (named(net) and net in base_nets) or net not in drivers:
            leaves.add(net)
            continue
        name = drivers[net]
        if name in taken:
            continue
        master, pins = cells[name]
        if is_register(master):
            raise SystemExit(f"eco cones: {net} comes from register {name}, which the routed netlist lacks")
        taken.append(name)
        pending.extend(net for pin, net in pins.items() if pin not in OUTPUTS)

    missing = sorted(net for net in leaves if net not in base_nets)
    if missing:
        raise SystemExit(f"eco cones: nets without a driver in either netlist: {' '.join(missing)}")
    return taken, cells, base_nets, registers, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed top")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="Tcl file of the cells to add")
    arguments = parser.parse_args()

    taken, cells, base_nets, registers, leaves = cones(arguments.base, arguments.patched)
    lines = [f"# Written by flow/top/eco_cones.py from {arguments.patched} against {arguments.base}.",
             "set eco_cells {"]
    for name in taken:
        master, pins = cells[name]
        cell_name = name if name in registers else f"eco{name}"
        connections = []
        for pin, net in sorted(pins.items()):
            if name in registers and pin in SPECIAL:
                net = SPECIAL[pin]
            elif not named(net):
                net = f"eco_net{net}"
            connections.append(f"{pin} {tcl_word(net)}")
        lines.append(f"  {{{tcl_word(cell_name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    gates = len(taken) - len(registers)
    print(f"eco cones: {len(registers)} registers ({' '.join(registers)}), {gates} gates, "
          f"{len(leaves)} nets of the routed top read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
