#!/usr/bin/env python3
"""Global-route overflow of dedup_engine by floorplan region, from the router's congestion report."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


def regions(layout, core):
    staging = [c for c in floorplan.macros_of(layout, floorplan.STAGING_MASTER).values() if c["box"]]
    table = [c for c in floorplan.macros_of(layout, floorplan.TABLE_MASTER).values() if c["box"]]
    named = []
    # Each channel runs the height of the field, its mouths in the gaps between the rows included
    columns = {}
    for box in floorplan.facing_channels(staging):
        side = "west" if box.x0 < sum(c["box"].x0 for c in staging) / len(staging) else "east"
        if side in columns:
            column = columns[side]
            box = floorplan.Box(min(column.x0, box.x0), min(column.y0, box.y0),
                                max(column.x1, box.x1), max(column.y1, box.y1))
        columns[side] = box
    for side in sorted(columns, key=lambda name: columns[name].x0):
        named.append((f"staging channel {side}", columns[side]))
    for box in floorplan.facing_channels(table):
        named.append(("table channels", box))
    for component in staging:
        named.append(("over staging macros", component["box"]))
    for component in table:
        named.append(("over table macros", component["box"]))
    bands, _ = floorplan.bands(layout, core)
    named += list(bands.items())
    return named


def read_congestion(path):
    items = []
    text = Path(path).read_text()
    for match in re.finditer(
            r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
            r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        direction, capacity, usage, x0, y0, x1, y1 = match.groups()
        items.append((direction, int(usage) - int(capacity),
                      (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("congestion", type=Path, help="congestion report of global_route")
    options = parser.parse_args()
    for path in (options.def_file, options.congestion):
        if not path.exists():
            print(f"FAIL: no {path}")
            return 2

    masters = floorplan.read_lefs(floorplan.default_lefs())
    layout = floorplan.read_def(options.def_file, masters)
    core = floorplan.core_box(layout)
    named = regions(layout, core)

    tracks = defaultdict(int)
    edges = defaultdict(int)
    for direction, overflow, x, y in read_congestion(options.congestion):
        label = next((name for name, box in named if box.contains_point(x, y)), "elsewhere")
        key = (label, direction.lower())
        tracks[key] += max(overflow, 0)
        edges[key] += 1

    print(f"{'region':24s} {'direction':10s} {'gcell edges':>11s} {'tracks over':>11s}")
    labels = list(dict.fromkeys([name for name, _ in named] + ["elsewhere"]))
    for label in labels:
        for direction in ("horizontal", "vertical"):
            if edges[(label, direction)]:
                print(f"{label:24s} {direction:10s} {edges[(label, direction)]:11d} {tracks[(label, direction)]:11d}")
    channel_overflow = sum(v for (label, _), v in tracks.items() if label.startswith("staging channel"))
    print(f"staging channels: {channel_overflow} tracks over")
    return 1 if channel_overflow else 0


if __name__ == "__main__":
    sys.exit(main())
