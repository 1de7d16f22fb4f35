#!/usr/bin/env python3
"""Static IR drop, power and supply taps of each sign-off workload, for chip integration."""

import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

import ir_points
from ir_points import CannotRun

ROOT = pathlib.Path(__file__).resolve().parent.parent
RAILS = {"VDD": "power", "VSS": "ground"}

# analyze_power_grid's report, line by line
REPORT_LINE = re.compile(
    r"(?P<key>Net|Corner|Total power|Supply voltage|Worstcase voltage|Average voltage|Average IR drop|"
    r"Worstcase IR drop|Percentage drop|Maximum current|Average current|Number of resistors)\s*: (?P<value>\S+)(?: (?P<unit>W|V|A|%))?$")
OTHER_LINE = re.compile(r"\[INFO PSM-\d+\] .*|#+( IR report| EM analysis)? *#*|SCRIPT FINISHED")
SOURCES_LINE = re.compile(r'set ::so::sources \[list (.*)\]$')
SOURCE = re.compile(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]')
DBU = 1000


def read_report(path):
    """Figures of one rail's IR log, as {key: value}."""
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = REPORT_LINE.match(line)
        if match:
            value = match["value"]
            figures[match["key"]] = value if match["key"] in ("Net", "Corner") else float(value)
        elif not OTHER_LINE.fullmatch(line):
            raise CannotRun(f"{path}:{number}: unread line {line!r}")
    for key in ("Net", "Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if key not in figures:
            raise CannotRun(f"{path}: no '{key}' line")
    return figures


def read_taps(path):
    """Tap boxes that the sign-off fed the rail from, as (layer, x, y, width, height) in um."""
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    for line in path.read_text().splitlines():
        match = SOURCES_LINE.match(line)
        if match:
            taps = []
            for layer, *box in SOURCE.findall(match[1]):
                x0, y0, x1, y1 = (int(value) / DBU for value in box)
                taps.append((layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))
            if not taps or len(SOURCE.findall(match[1])) != match[1].count("[list \"") // 2:
                raise CannotRun(f"{path}: unread source list")
            return sorted(taps, key=lambda tap: (tap[2], tap[1]))
    raise CannotRun(f"{path}: no source list")


def read_power(path):
    """Total power of the workload in mW, and the die size, from the sign-off report."""
    try:
        figures = json.loads(path.read_text())["figures"]
        # A figure is a number, or a record with its number under "value".
        return tuple(float(figure["value"] if isinstance(figure, dict) else figure)
                     for figure in (figures["power_mw"], figures["die_width_um"], figures["die_height_um"]))
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"no power or die figures in {path}: {error}")


def summarize(name, folder, report, supply, limit, out):
    power, width, height = read_power(report)
    out.append(f"Workload {name}: {power:.1f} mW at {supply:.2f} V ({report}, {folder})")
    out.append("")
    out.append("rail  worst mV  worst %  share of limit  at 1.25 x power")
    rails = {}
    for rail in RAILS:
        figures = read_report(folder / f"{rail}.log")
        if figures["Net"] != rail:
            raise CannotRun(f"{folder / f'{rail}.log'} reports net {figures['Net']}")
        logged = 1000 * figures["Total power"]
        if abs(logged - power) > 0.01 * power:
            raise CannotRun(f"{rail}.log gives {logged:.1f} mW, the report {power:.1f} mW")
        drop = 1000 * figures["Worstcase IR drop"]
        percent = 100 * figures["Worstcase IR drop"] / supply
        rails[rail] = figures
        out.append(f"{rail:4}  {drop:8.2f}  {percent:7.3f}  {100 * percent / limit:13.0f}%  {1.25 * percent:14.3f}%")
    out.append("")

    # The taps sit at x = W/6, W/2 and 5W/6 on both edges, so these points are farthest from them.
    points = [(width * k / 3, height / 2) for k in range(4)]
    out.append("rail  point x um  point y um  node x um  node y um  drop mV  drop %")
    for rail, kind in RAILS.items():
        nodes = ir_points.read_nodes(folder / f"{rail}.voltage.csv")
        for x, y in points:
            node = min(nodes, key=lambda node: math.dist((x, y), node[:2]))
            if math.dist((x, y), node[:2]) > ir_points.NEAREST_UM:
                raise CannotRun(f"{rail}: no grid node within {ir_points.NEAREST_UM:g} um of ({x:.1f}, {y:.1f})")
            volts = supply - node[2] if kind == "power" else node[2]
            out.append(f"{rail:4}  {x:10.1f}  {y:10.1f}  {node[0]:9.1f}  {node[1]:9.1f}  "
                       f"{1000 * volts:7.2f}  {100 * volts / supply:6.3f}")
    out.append("")

    taps = {rail: read_taps(folder / f"{rail}.tcl") for rail in RAILS}
    out.append("rail  layer      x um     y um     size um")
    for rail, boxes in taps.items():
        for layer, x, y, box_width, box_height in boxes:
            out.append(f"{rail:4}  {layer:9}  {x:7.2f}  {y:7.2f}  {box_width:g} x {box_height:g}")
    out.append("")
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", nargs=3, action="append", required=True,
                        metavar=("NAME", "IR_FOLDER", "REPORT"), help="sign-off ir folder and report.json")
    parser.add_argument("--supply", type=float, default=1.2, help="VDD at the power corner, volts")
    parser.add_argument("--limits", type=pathlib.Path, default=ROOT / "signoff/sukhothai.limits.toml")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        limit = tomllib.loads(args.limits.read_text())["limits"]["ir_drop_pct"]
        out = [f"# Generated by scripts/ir_summary.py from the sign-off's IR files. "
               f"Static drop per rail, limit {limit}% at the workload power.", ""]
        taps = []
        for name, folder, report in args.workload:
            taps.append(summarize(name, pathlib.Path(folder), pathlib.Path(report), args.supply, limit, out))
        if any(other != taps[0] for other in taps):
            raise CannotRun("the workloads were fed from different taps")
    except (OSError, KeyError, tomllib.TOMLDecodeError, CannotRun) as error:
        print(f"ir_summary: FAIL, {error}")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out).rstrip() + "\n")
    print(f"ir_summary: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
