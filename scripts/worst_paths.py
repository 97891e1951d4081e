#!/usr/bin/env python3
"""Print the worst setup and hold path of each mode and corner from the
timing reports that sign-off writes (timing/MODE/CORNER/setup.rpt and
hold.rpt), with the path's data cells, for the run records.

usage: worst_paths.py SIGNOFF_OUT [MODE/CORNER/KIND ...]
KIND is setup or hold; with no list the table covers func/SS/setup,
func/FF/hold, shift/SS/setup and shift/FF/hold, and the path lines of the
first three are printed below it.
"""
import re
import sys
from pathlib import Path

DEFAULT = ["func/SS/setup", "func/FF/hold", "shift/SS/setup", "shift/FF/hold"]
CELL = re.compile(r"^\s*(?:\d+\s+\S+\s+)?\S+\s+\S+\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def read_paths(report):
    text = report.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        end_line = next(line for line in lines if line.startswith("Endpoint: "))
        end = end_line.split("Endpoint: ")[1].split(" (")[0].strip()
        group = next(line for line in lines if line.startswith("Path Group: ")).split(": ")[1].strip()
        slack_lines = [line for line in lines if "slack (" in line]
        if not slack_lines:
            sys.exit(f"worst_paths: no slack line for {start} -> {end} in {report}")
        slack = float(slack_lines[0].split()[0])
        arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        launch = [i for i, line in enumerate(lines[:arrival])
                  if "input external delay" in line or re.search(r"(/G?CLK|\bclk) \(", line)]
        if not launch:
            sys.exit(f"worst_paths: no launch point for {start} -> {end} in {report}")
        data = []
        for line in lines[launch[-1] + 1:arrival]:
            match = CELL.match(line)
            if match:
                data.append((match.group(3), match.group(4), float(match.group(1))))
        paths.append({"start": start, "end": end, "group": group, "slack": slack,
                      "data": data, "text": "Startpoint: " + block})
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    return paths


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1]) / "timing"
    wanted = sys.argv[2:] or DEFAULT
    worst = {}
    for item in wanted:
        mode, corner, kind = item.split("/")
        report = out / mode / corner / f"{kind}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: missing {report}")
        worst[item] = min(read_paths(report), key=lambda path: path["slack"])
    print(f"{'check':16} {'slack ns':>9}  {'group':10} startpoint -> endpoint")
    for item, path in worst.items():
        print(f"{item:16} {path['slack']:9.4f}  {path['group']:10} {path['start']} -> {path['end']}")
    for item in wanted[:3]:
        path = worst[item]
        print(f"\n{item}: {len(path['data'])} data pins, slack {path['slack']:.4f} ns")
        for pin, cell, delay in path["data"]:
            print(f"  {delay:8.4f}  {pin} ({cell})")


if __name__ == "__main__":
    main()
