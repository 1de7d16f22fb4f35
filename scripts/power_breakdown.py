#!/usr/bin/env python3
"""Power of a sign-off run by group, unit and clock.

Reads the per-instance power that the sign-off's power check wrote (power/instances.tsv) and the
cell map of make gating-report. The clock network is every buffer, inverter, clock mux and
clock gate on a clock path, with its switching power, which covers the clock wires and the clock
pins they charge. A register's internal power includes what its own clock pin draws.
"""

import argparse
import csv
import sys
from collections import defaultdict

GROUPS = {
    "clock": "clock network",
    "gate": "clock network",
    "register": "registers",
    "latch": "registers",
    "logic": "combinational logic",
    "sram": "SRAM macros",
}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_map(path):
    cells = {}
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows) != ["instance", "kind", "domain", "unit", "clock_sinks"]:
            fail(f"{path}: unexpected header")
        for row in rows:
            if len(row) != 5 or row[1] not in GROUPS:
                fail(f"{path}: unread line {row}")
            sinks = row[4].split()
            loads = {sinks[i]: int(sinks[i + 1]) for i in range(0, len(sinks), 2)}
            cells[row[0]] = (row[1], row[2], row[3], loads)
    return cells


def share_out(table, key_weights, value):
    total = sum(key_weights.values())
    for key, weight in key_weights.items():
        table[key] += value * weight / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("cell_map", help="cell_map.tsv of make gating-report")
    args = parser.parse_args()

    cells = read_map(args.cell_map)
    by_group = defaultdict(float)
    by_unit = defaultdict(float)
    by_clock = defaultdict(float)
    unit_clock = defaultdict(float)
    total = 0.0
    count = 0
    with open(args.instances) as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.instances}: unexpected header")
        for row in rows:
            if len(row) != 6:
                fail(f"{args.instances}: unread line {row}")
            internal, switching, leakage, power = (float(value) * 1e3 for value in row[2:])
            if power == 0.0:
                continue
            if row[0] not in cells:
                fail(f"{row[0]} ({row[1]}) draws {power:.6f} mW and is not in the cell map")
            kind, domain, unit, loads = cells[row[0]]
            count += 1
            total += power
            by_group[GROUPS[kind]] += internal + switching
            by_group["leakage"] += leakage
            if kind == "clock":
                share_out(by_unit, loads, power)
            else:
                by_unit[unit] += power
            domains = [part for part in domain.split("+") if part in ("core", "link")] or ["other"]
            for part in domains:
                by_clock[part] += power / len(domains)

    if count == 0:
        fail("no instance draws power")
    print(f"total {total:.3f} mW over {count} instances")
    print()
    print("group                    mW      share")
    for group in ("clock network", "registers", "combinational logic", "SRAM macros", "leakage"):
        print(f"{group:<22} {by_group[group]:7.3f}  {100 * by_group[group] / total:5.1f}%")
    print()
    print("clock                    mW      share")
    for clock in sorted(by_clock):
        name = f"clk_{clock}" if clock != "other" else "no register reached"
        print(f"{name:<22} {by_clock[clock]:7.3f}  {100 * by_clock[clock] / total:5.1f}%")
    print()
    print("unit (with its share of the clock tree)    mW      share")
    for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:<40} {power:7.3f}  {100 * power / total:5.1f}%")


if __name__ == "__main__":
    main()
