#!/usr/bin/env python3
"""Pin table of the integration notes, one row per port or bus, from the block's abstract LEF."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

# where each port belongs
EDGES = [(r"usb_", "west", "Metal3"), (r"uhs\d_|clk_link$", "south", "Metal4"),
         (r"reg_|clk_core$|rst_|scan_|test_mode$", "north", "Metal4")]
SOUTH_ORDER = ["uhs0", "uhs1", "clk_link", "uhs2", "uhs3"]


def read_pins(path):
    """Signal pins of the macro as {name: (direction, layer, box)}, and the macro size."""
    pins = {}
    size = None
    name = direction = layer = use = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            name, direction, layer, use = words[1], None, None, None
        elif name and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif name and words[:1] == ["USE"]:
            use = words[1]
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"] and use not in ("POWER", "GROUND"):
            if name in pins:
                sys.exit(f"pin_table: {path}:{number}: {name} has more than one shape")
            pins[name] = (direction, layer, tuple(float(value) for value in words[1:5]))
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    if not size or not pins:
        sys.exit(f"pin_table: no macro size or pins in {path}")
    return pins, size


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    args = parser.parse_args()
    pins, size = read_pins(args.lef)

    buses = defaultdict(list)
    for name, (direction, layer, box) in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, bit = (match[1], int(match[2])) if match else (name, 0)
        edge, position = edge_of(box, size)
        buses[port].append((bit, direction, layer, edge, position))

    failures = []
    rows = []
    for port, bits in buses.items():
        bits.sort()
        directions = {bit[1] for bit in bits}
        places = {(bit[2], bit[3]) for bit in bits}
        expected = next(((edge, layer) for pattern, edge, layer in EDGES if re.match(pattern, port)), None)
        if len(places) != 1 or len(directions) != 1 or [bit[0] for bit in bits] != list(range(len(bits))):
            failures.append(f"{port}: bits on {sorted(places)}, directions {sorted(directions)}")
            continue
        layer, edge = places.pop()
        if expected != (edge, layer):
            failures.append(f"{port} on the {edge} edge on {layer}, expected {expected}")
        # Pins snap to the routing grid, so the step between bits may vary by one track.
        positions = [bit[4] for bit in bits]
        steps = sorted({round(later - earlier, 3) for earlier, later in zip(positions, positions[1:])})
        if steps and steps[0] <= 0:
            failures.append(f"{port}: bits out of order along the {edge} edge")
        pitch = " to ".join(f"{step:.2f}" for step in (steps[:1] + steps[1:][-1:]))
        rows.append((edge, positions[0], port, len(bits), directions.pop().lower(), layer,
                     f"{positions[0]:.2f}", f"{positions[-1]:.2f}" if len(bits) > 1 else "", pitch))

    south = sorted((row[1], row[2]) for row in rows if row[0] == "south")
    groups = [next(group for group in SOUTH_ORDER if port.startswith(group)) for _, port in south]
    if [group for index, group in enumerate(groups) if index == 0 or group != groups[index - 1]] != SOUTH_ORDER:
        failures.append(f"south edge not in slot order: {groups}")
    if failures:
        for failure in failures:
            print(f"pin_table: FAIL, {failure}")
        return 1

    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    header = ("Port", "Width", "Dir", "Edge", "Layer", "First bit (um)", "Last bit (um)", "Pitch (um)")
    table = [header] + [row[2:3] + (str(row[3]),) + row[4:5] + (row[0],) + row[5:]
                        for row in sorted(rows, key=lambda row: (order[row[0]], row[1]))]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, line in enumerate(table):
        print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
