#!/usr/bin/env python3
"""Hold a placed layout of dedup_engine and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets from the specification's floorplan and test sections
UTILISATION_PCT = 62.0
BAND_DENSITY_PCT = 65.0
STAGING_CHANNEL_DENSITY_PCT = 35.0
ASPECT_RATIO = 1.5
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
# Pins on the west edge in R0 face east in MY and R180, west in R0 and MX
FACING_EAST = ("FN", "S")
FACING_WEST = ("N", "FS")
STAGING_MASTER = "fakeram7_64x256"
TABLE_MASTER = "fakeram_256x128"
MIDDLE_STRETCH_UM = 20.0

# Pins by edge; the first matching pattern decides
PIN_EDGES = [
    ("dm_*", "west"), ("sn_*", "west"),
    ("vr_*", "east"), ("tu_*", "east"), ("axil_*", "east"),
    ("pt_in*", "north"), ("mclk", "north"),
    ("pt_out*", "south"),
    ("clk", "south"), ("cfg_clk", "south"), ("rst_n", "south"), ("cfg_rst_n", "south"),
    ("scan_*", "south"), ("test_mode", "south"),
]
MIDDLE_PINS = ["mclk", "clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_*", "test_mode"]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @property
    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    def overlap(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0),
                   min(self.x1, other.x1), min(self.y1, other.y1)).area

    def grown(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def contains_point(self, x, y):
        return self.x0 <= x < self.x1 and self.y0 <= y < self.y1

    def __repr__(self):
        return f"({self.x0:.2f} {self.y0:.2f}) ({self.x1:.2f} {self.y1:.2f})"


# Reading the abstracts and the layout

def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).strip() if kind else "CORE",
                "pins": pins,
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path, masters):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append(Box(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units, int(y) / units))
    heights = sorted({row.y0 for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
    for row in rows:
        row.y1 = row.y0 + row_height
    parts = sections(text)

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", parts["COMPONENTS"], re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if master not in masters:
            raise SystemExit(f"{path}: component {name} has master {master}, which no LEF read holds")
        size = masters[master]
        if place is None:
            box = None
            orient = None
        else:
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            orient = place.group(4)
            width, height = size["width"], size["height"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = Box(x, y, x + width, y + height)
        components[unescape(name)] = {"master": master, "box": box, "orient": orient,
                                      "status": place.group(1) if place else "UNPLACED"}

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", parts["PINS"], re.S | re.M):
        name, _, rest = match.groups()
        if "+ USE POWER" in rest or "+ USE GROUND" in rest:
            continue
        layer = re.search(r"\+ LAYER (\w+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[unescape(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", parts["NETS"], re.S | re.M):
        name, body = match.groups()
        body = body.split("+", 1)[0]
        connections = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", body)]
        nets[unescape(name)] = connections

    blockages = []
    for match in re.finditer(r"^\s*- PLACEMENT(.*?);", parts["BLOCKAGES"], re.S | re.M):
        body = match.group(1)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        kind = "soft" if "+ SOFT" in body else "partial" if "+ PARTIAL" in body else "hard"
        blockages.append((kind, Box(*[int(v) / units for v in rect.groups()])))

    return {"die": Box(*die), "rows": rows, "components": components, "pins": pins,
            "nets": nets, "blockages": blockages}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# The checks

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1

    def note(self, text):
        print(f"     {text}")


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise SystemExit("FAIL: the layout has no rows")
    return Box(min(r.x0 for r in rows), min(r.y0 for r in rows), max(r.x1 for r in rows), max(r.y1 for r in rows))


def check_outline(layout, core, report):
    die = layout["die"]
    width, height = die.x1 - die.x0, die.y1 - die.y0
    ratio = width / height
    report.result("outline", abs(ratio - ASPECT_RATIO) <= 0.015 * ASPECT_RATIO and width > height,
                  f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1, core {core.x1 - core.x0:.2f} x "
                  f"{core.y1 - core.y0:.2f} um")


def macros_of(layout, master):
    return {name: c for name, c in layout["components"].items() if c["master"] == master}


def check_macros(layout, masters, report):
    bad = []
    unplaced = []
    for name, component in layout["components"].items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        if component["box"] is None:
            unplaced.append(name)
        elif component["orient"] not in MACRO_ORIENTATIONS:
            bad.append(f"{name} {component['orient']}")
    report.result("macro orientation", not bad and not unplaced,
                  "every macro R0, MY, R180 or MX" if not bad and not unplaced
                  else f"{len(bad)} turned, {len(unplaced)} unplaced: {', '.join((bad + unplaced)[:4])}")

    # Pins inward: each macro with its pins east (MY, R180) faces one with its pins west (R0, MX)
    # across a channel
    for master, expected in ((STAGING_MASTER, 12), (TABLE_MASTER, None)):
        placed = [c for c in macros_of(layout, master).values() if c["box"] is not None]
        channels = facing_channels(placed)
        count = len(placed)
        ok = count > 0 and 2 * len(channels) == count and (expected is None or count == expected)
        widths = sorted({round(box.x1 - box.x0, 2) for box in channels})
        report.result(f"facing pairs {master}", ok,
                      f"{count} macros in {len(channels)} facing pairs, channels {widths} um")


def facing_channels(placed):
    west = [c["box"] for c in placed if c["orient"] in FACING_EAST]
    east = [c["box"] for c in placed if c["orient"] in FACING_WEST]
    channels = []
    used = set()
    for box in west:
        best = None
        for index, other in enumerate(east):
            if index in used or other.x0 < box.x1 or min(box.y1, other.y1) - max(box.y0, other.y0) < 0.9 * (box.y1 - box.y0):
                continue
            if best is None or other.x0 < east[best].x0:
                best = index
        if best is not None:
            used.add(best)
            other = east[best]
            channels.append(Box(box.x1, max(box.y0, other.y0), other.x0, min(box.y1, other.y1)))
    return channels


def cell_boxes(layout, masters):
    cells = []
    for name, component in layout["components"].items():
        kind = masters[component["master"]]["class"]
        if kind == "BLOCK" or component["box"] is None:
            continue
        cells.append((name, component["master"], kind, component["box"]))
    return cells


def check_utilisation(layout, masters, core, report):
    cells = cell_boxes(layout, masters)
    unplaced = [name for name, c in layout["components"].items() if c["box"] is None]
    cell_area = sum(box.area for _, _, _, box in cells)
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in layout["components"].values() if masters[c["master"]]["class"] == "BLOCK")
    utilisation = 100.0 * (cell_area + macro_area) / core.area
    report.result("placed", not unplaced, f"{len(unplaced)} instances without a place" if unplaced
                  else f"{len(cells)} cells placed")
    report.result("utilisation", utilisation <= UTILISATION_PCT,
                  f"{utilisation:.1f}% of the core (cells and taps {cell_area:.0f} um2, macros "
                  f"{macro_area:.0f} um2), target {UTILISATION_PCT:g}%")
    return cells


def bands(layout, core):
    staging = [c["box"] for c in macros_of(layout, STAGING_MASTER).values() if c["box"]]
    table = [c["box"] for c in macros_of(layout, TABLE_MASTER).values() if c["box"]]
    field = Box(min(b.x0 for b in staging), min(b.y0 for b in staging),
                max(b.x1 for b in staging), max(b.y1 for b in staging))
    table_x0 = min(b.x0 for b in table)
    south_top = max((b.y1 for b in table if b.y0 < core.y0 + 1.0), default=core.y0)
    north_bottom = min((b.y0 for b in table if b.y1 > core.y1 - 1.0), default=core.y1)
    named = {
        "west band": Box(core.x0, core.y0, field.x0, core.y1),
        "north strip": Box(field.x0, field.y1, field.x1, core.y1),
        "south strip": Box(field.x0, core.y0, field.x1, field.y0),
        "verify band": Box(field.x1, core.y0, table_x0, core.y1),
        "east middle band": Box(table_x0, south_top, core.x1, north_bottom),
    }
    return named, field


def free_area(box, layout):
    """Row area inside the box, less what hard blockages cover."""
    free = 0.0
    hard = [blockage for kind, blockage in layout["blockages"] if kind == "hard"]
    for row in layout["rows"]:
        piece = Box(max(row.x0, box.x0), max(row.y0, box.y0), min(row.x1, box.x1), min(row.y1, box.y1))
        if piece.area > 0:
            free += piece.area - sum(piece.overlap(blockage) for blockage in hard)
    return free


def check_bands(layout, cells, core, report):
    named, _ = bands(layout, core)
    worst = 0.0
    lines = []
    for name, box in named.items():
        free = free_area(box, layout)
        used = sum(box.overlap(cell) for _, _, _, cell in cells)
        density = 100.0 * used / free if free > 0 else 0.0
        worst = max(worst, density)
        lines.append(f"{name:18s} {box}  free {free:8.0f} um2  cells {used:7.0f} um2  {density:5.1f}%")
    report.result("band density", worst <= BAND_DENSITY_PCT,
                  f"densest band {worst:.1f}%, limit {BAND_DENSITY_PCT:g}%")
    for line in lines:
        report.note(line)


def check_keepouts(layout, masters, cells, core, halo, report):
    staging = [c for c in macros_of(layout, STAGING_MASTER).values() if c["box"]]
    table = [c for c in macros_of(layout, TABLE_MASTER).values() if c["box"]]
    keep_out = [("table channel", box) for box in facing_channels(table)]
    table_x1 = max(c["box"].x1 for c in table)
    for component in table:
        box = component["box"]
        if box.x1 >= table_x1 - 0.01:
            keep_out.append(("east strip", Box(box.x1, box.y0, core.x1, box.y1)))
    macro_boxes = [c["box"] for c in layout["components"].values()
                   if masters[c["master"]]["class"] == "BLOCK" and c["box"] is not None]

    intruders = defaultdict(list)
    for name, master, kind, box in cells:
        for label, zone in keep_out:
            if box.overlap(zone) > 1e-6:
                intruders[label].append(name)
        for macro in macro_boxes:
            if box.overlap(macro.grown(halo - 0.005)) > 1e-6:
                intruders["macro halo"].append(name)
                break
    total = sum(len(v) for v in intruders.values())
    detail = ", ".join(f"{label}: {len(names)} (such as {names[0]})" for label, names in intruders.items())
    report.result("keep-outs", total == 0,
                  detail if total else f"nothing in the table channels, east strips or {halo:g} um halos")

    channels = facing_channels(staging)
    worst = 0.0
    for box in channels:
        used = sum(box.overlap(cell) for _, _, _, cell in cells)
        worst = max(worst, 100.0 * used / box.area)
    report.result("staging channels", worst <= STAGING_CHANNEL_DENSITY_PCT,
                  f"densest channel {worst:.1f}% of its area, limit {STAGING_CHANNEL_DENSITY_PCT:g}%")


def edge_of(pin, die):
    distances = {
        "west": abs(pin["x"] - die.x0), "east": abs(pin["x"] - die.x1),
        "south": abs(pin["y"] - die.y0), "north": abs(pin["y"] - die.y1),
    }
    return min(distances, key=distances.get)


def check_pins(layout, field, report):
    die = layout["die"]
    middle = (die.x0 + die.x1) / 2.0
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        edge = edge_of(pin, die)
        if expected is None:
            wrong.append(f"{name} has no edge in the plan")
        elif edge != expected:
            wrong.append(f"{name} on {edge}, not {expected}")
        elif edge in SIDE_LAYERS and pin["layer"] not in SIDE_LAYERS[edge]:
            wrong.append(f"{name} on {pin['layer']}")
        elif any(fnmatch.fnmatchcase(name, p) for p in MIDDLE_PINS) and abs(pin["x"] - middle) > MIDDLE_STRETCH_UM / 2:
            wrong.append(f"{name} {pin['x'] - middle:+.1f} um from the middle")
        elif name.startswith("pt_") and not field.x0 - 1.0 <= pin["x"] <= field.x1 + 1.0:
            wrong.append(f"{name} outside the staging field's span")
    report.result("pin sides", not wrong, f"{len(layout['pins'])} pins on their edges" if not wrong
                  else f"{len(wrong)} misplaced: {'; '.join(wrong[:4])}")

    east = [pin["y"] for name, pin in layout["pins"].items()
            if pin["x"] is not None and re.match(r"(vr|tu|axil)_", name)]
    if east:
        spread = (max(east) - min(east)) / (die.y1 - die.y0)
        report.result("east pin spread", spread >= 0.9,
                      f"vr_, tu_ and axil_ pins over {100 * spread:.0f}% of the east edge")


def check_layers(layout, settings, report):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.result("routing layers", top == TOP_SIGNAL_LAYER and settings.get("MIN_ROUTING_LAYER") == "M2",
                  f"signals M2 to {top or 'unset'} in the settings, target {TOP_SIGNAL_LAYER}")
    high = [name for name, pin in layout["pins"].items()
            if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    report.result("pin layers", not high, f"{len(high)} pins above {TOP_SIGNAL_LAYER}" if high
                  else f"no signal pin above {TOP_SIGNAL_LAYER}")


# Scan chains, traced from each scan_in port through SI pins

def net_index(layout):
    by_pin = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    return by_pin


def clock_root(net, layout, masters, by_pin, memo):
    seen = []
    root = None
    for _ in range(64):
        if net in memo:
            root = memo[net]
            break
        seen.append(net)
        connections = layout["nets"].get(net, [])
        port = next((pin for inst, pin in connections if inst == "PIN"), None)
        if port is not None:
            root = port
            break
        driver = None
        for inst, pin in connections:
            if inst != "PIN" and masters[layout["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driver = inst
        if driver is None:
            break
        upstream = by_pin.get((driver, "CLK")) or by_pin.get((driver, "A"))
        if upstream is None:
            break
        net = upstream
    for name in seen:
        memo[name] = root
    return root


def next_in_chain(net, layout, by_pin, depth=0):
    """The scan input, lockup latch, or scan-out port that a chain net feeds, through repeaters."""
    connections = layout["nets"].get(net, [])
    for inst, pin in connections:
        if inst == "PIN" and pin.startswith("scan_out["):
            return ("port", pin)
    for inst, pin in connections:
        if inst == "PIN":
            continue
        master = layout["components"][inst]["master"]
        if pin == "SI" or (pin == "D" and master.startswith("DLL")):
            return ("cell", inst)
    if depth >= 64:
        return None
    for inst, pin in connections:
        if inst == "PIN" or pin != "A":
            continue
        master = layout["components"][inst]["master"]
        if master.startswith(BUFFERS + INVERTERS):
            out = by_pin.get((inst, "Y"))
            if out:
                found = next_in_chain(out, layout, by_pin, depth + 1)
                if found:
                    return found
    return None


def check_chains(layout, masters, settings, report):
    by_pin = net_index(layout)
    exclude = settings.get("SCAN_EXCLUDE", "")
    scan_flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDF")}
    memo = {}
    lengths = []
    problems = []
    visited = set()
    lockups = 0
    for chain in range(SCAN_CHAINS):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        previous_root = None
        end = None
        for _ in range(len(layout["components"]) + 1):
            step = next_in_chain(net, layout, by_pin) if net else None
            if step is None:
                problems.append(f"chain {chain} breaks after {length} flops")
                break
            kind, name = step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {name}")
                break
            component = layout["components"][name]
            if component["master"].startswith("DLL"):
                lockups += 1
                previous_root = None
                net = by_pin.get((name, "Q"))
                continue
            root = clock_root(by_pin.get((name, "CLK")), layout, masters, by_pin, memo)
            if previous_root is not None and root != previous_root:
                problems.append(f"chain {chain} goes from {previous_root} to {root} without a lockup latch at {name}")
            if exclude and fnmatch.fnmatchcase(name, exclude):
                problems.append(f"chain {chain} holds the synchronizer flop {name}")
            if name in visited:
                problems.append(f"chain {chain} meets {name} twice")
                break
            visited.add(name)
            previous_root = root
            end = name
            length += 1
            net = by_pin.get((name, "QN")) or by_pin.get((name, "Q"))
        lengths.append(length)
        if end is not None and exclude and fnmatch.fnmatchcase(end, exclude):
            problems.append(f"chain {chain} ends on a synchronizer flop")
    missing = scan_flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.result("scan chains", not problems and balanced,
                  f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches"
                  + (f"; {'; '.join(problems[:4])}" if problems else ""))


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / f"{STAGING_MASTER}.lef", platform / f"{TABLE_MASTER}.lef"]
    missing = [str(lef) for lef in lefs if not lef.exists()]
    if len(lefs) < 5 or missing:
        sys.exit(f"FAIL: the platform's LEFs are missing {missing or platform}")
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed (or later) layout as DEF")
    parser.add_argument("--settings", type=Path, default=Path(__file__).with_name("config.mk"))
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="LEF files; default the platform's technology, cells and macros")
    options = parser.parse_args()

    lefs = options.lef or default_lefs()
    if not options.def_file.exists():
        sys.exit(f"FAIL: no layout {options.def_file}")

    masters = read_lefs(lefs)
    layout = read_def(options.def_file, masters)
    settings = read_settings(options.settings)
    halo = float(settings.get("MACRO_HALO", "2.0"))
    report = Report()

    core = core_box(layout)
    check_outline(layout, core, report)
    check_macros(layout, masters, report)
    cells = check_utilisation(layout, masters, core, report)
    _, field = bands(layout, core)
    check_bands(layout, cells, core, report)
    check_keepouts(layout, masters, cells, core, halo, report)
    check_pins(layout, field, report)
    check_layers(layout, settings, report)
    check_chains(layout, masters, settings, report)

    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
