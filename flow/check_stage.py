#!/usr/bin/env python3
"""Hold a flow stage's timing report and logs to the open-items list."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "dedup_engine"

# The flow's corners by the names of the sign-off corners
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# A log line that means a constraint named nothing, or the tool failed
LOG_FAULTS = [
    (re.compile(r"\bnot found\b", re.IGNORECASE), "constraint names nothing"),
    (re.compile(r"\[ERROR "), "tool error"),
]

# The reset pins are bounded by set_max_delay into their synchronizers' first stages, which the
# timer's setup check lists as unconstrained; nothing else may be.
BOUNDED_ENDPOINTS = [
    "u_reset_clk.u_sync.first_stage*/D",
    "u_reset_cfg.u_sync.first_stage*/D",
]
BOUNDED_INPUTS = ["rst_n", "cfg_rst_n"]


def unconstrained(report):
    """Endpoints and inputs that the verbose setup check lists, by heading."""
    listed = {"endpoints": [], "inputs": []}
    heading = None
    for line in report.splitlines():
        if re.match(r"Warning: There are \d+ unconstrained endpoints", line):
            heading = "endpoints"
        elif re.match(r"Warning: There are \d+ input ports missing set_input_delay", line):
            heading = "inputs"
        elif line.startswith("  ") and heading:
            listed[heading].append(line.strip())
        else:
            heading = None
    return listed


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def listed_figure(reason):
    """The figure that a stage's row opens with, in ps."""
    match = re.match(r"(-?[0-9]+(?:\.[0-9]+)?) ps\b", reason)
    return float(match.group(1)) if match else None


def listed(key, keys):
    # A row NAME:CHECK covers every item of that check
    return any(fnmatch.fnmatchcase(key, pattern) or key.startswith(pattern + ":") for pattern in keys)


def corner_slacks(report):
    """Worst slack by check and corner from the stages' own lines; the last line of each counts."""
    found = {}
    for check, corner, worst, total in re.findall(
            r"^slack (setup|hold) (\S+) worst (-?[0-9.]+) total (-?[0-9.]+)\s*$", report, re.MULTILINE):
        found[(check, corner)] = (float(worst), float(total))
    return found


def router_violations(path):
    """Router violations by rule and layer, from the detailed router's report."""
    counts = {}
    rule = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
        if match:
            rule = match.group(1).replace(" ", "_")
            continue
        match = re.search(r"on Layer (\S+)", line)
        if match and rule:
            key = (rule, match.group(1))
            counts[key] = counts.get(key, 0) + 1
            rule = None
    return counts


def unrouted_nets(log):
    values = re.findall(r"^unrouted nets (\d+)\s*$", Path(log).read_text(errors="replace"), re.MULTILINE)
    return int(values[-1]) if values else None


def worst_slack(report):
    # report_wns prints "wns max <value>" (ps on this kit)
    values = re.findall(r"^wns(?: max)?\s+(-?[0-9.]+)\s*$", report, re.MULTILINE)
    if not values:
        return None
    return min(float(value) for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="timing report of the stage")
    parser.add_argument("--logs", nargs="*", default=[], help="stage logs to scan")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="dedup_engine:slack:setup/func/SS",
                        help="open-item key that a negative setup slack must be listed under")
    parser.add_argument("--stage", metavar="NAME",
                        help="flow stage whose own timer's slack sign-off does not read: a negative worst slack must "
                             "be listed as flow_setup:NAME/CORNER or flow_hold:NAME/CORNER, a row that opens with "
                             "its figure in ps, and may not be worse than that figure by more than the tolerance")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="ps by which a stage's worst slack may fall below its listed figure")
    parser.add_argument("--drc", help="detailed router's violation report")
    parser.add_argument("--routed", help="log with the count of nets that the detailed router left unrouted")
    args = parser.parse_args()

    faults = []
    rows = pending_rows(args.pending) if Path(args.pending).exists() else {}
    keys = list(rows)

    def judge(check, corner, worst, line):
        """Sign-off's keys need a row; a stage's own keys need a row whose figure it keeps to."""
        if worst >= 0:
            print(line)
            return
        if not args.stage:
            key = f"{DESIGN}:slack:{check}/func/{corner}" if corner else args.key
            if listed(key, keys):
                print(f"{line} (listed under {key})")
            else:
                faults.append(f"{line}, and {key} is not listed")
            return
        key = f"flow_{check}:{args.stage}/{corner}"
        if key not in rows:
            faults.append(f"{line}, and {key} is not listed")
            return
        figure = listed_figure(rows[key])
        if figure is None:
            faults.append(f"{line}, and the row {key} opens with no figure in ps")
        elif worst < figure - args.tolerance:
            faults.append(f"{line}, worse than the {figure:g} ps listed under {key} "
                          f"by more than {args.tolerance:g} ps")
        else:
            print(f"{line} (listed under {key} at {figure:g} ps)")

    # Slack: by check and corner where the stage reports it so, else the worst setup slack
    if not Path(args.report).exists():
        print(f"FAIL {args.report}: no timing report")
        return 1
    report = Path(args.report).read_text(errors="replace")
    by_corner = corner_slacks(report)
    wns = worst_slack(report)
    if by_corner:
        for (check, corner), (worst, total) in sorted(by_corner.items()):
            line = f"{check} slack at {corner}: worst {worst:g} ps, total {total:g} ps"
            judge(check, CORNERS.get(corner, corner), worst, line)
    elif wns is None:
        faults.append(f"{args.report}: no worst slack line")
    else:
        # A report without corner lines is the placed one, at the slow corner
        judge("setup", "SS" if args.stage else None, wns, f"setup slack {wns:g} ps")

    # Router violations by rule and layer
    if args.drc:
        if not Path(args.drc).exists():
            faults.append(f"{args.drc}: no router violation report")
        else:
            counts = router_violations(args.drc)
            print(f"router violations {sum(counts.values())}")
            for (rule, layer), count in sorted(counts.items()):
                key = f"{DESIGN}:routing:rules/{rule}/{layer}"
                if listed(key, keys):
                    print(f"  {count} {rule} on {layer} (listed under {key})")
                else:
                    faults.append(f"{count} router violations {rule} on {layer}, and {key} is not listed")

    # Unrouted nets
    if args.routed:
        count = unrouted_nets(args.routed) if Path(args.routed).exists() else None
        key = f"{DESIGN}:routing:opens"
        if count is None:
            faults.append(f"{args.routed}: no count of unrouted nets")
        elif count and not listed(key, keys):
            faults.append(f"{count} unrouted nets, and {key} is not listed")
        else:
            print(f"unrouted nets {count}")

    # Unconstrained endpoints and inputs; an input that drives nothing has no path to time
    untimed = unconstrained(report)
    unused = set(re.findall(r"^unused input (\S+)\s*$", report, re.MULTILINE))
    if unused:
        print(f"unused inputs {len(unused)}, such as {sorted(unused)[0]}")
    for endpoint in untimed["endpoints"]:
        if endpoint in unused:
            continue
        if not any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in BOUNDED_ENDPOINTS):
            faults.append(f"unconstrained endpoint {endpoint}")
    for port in untimed["inputs"]:
        if port not in BOUNDED_INPUTS:
            faults.append(f"input without a delay {port}")

    # Logs
    for log in args.logs:
        if not Path(log).exists():
            faults.append(f"{log}: no such log")
            continue
        for number, line in enumerate(Path(log).read_text(errors="replace").splitlines(), 1):
            for pattern, meaning in LOG_FAULTS:
                if pattern.search(line):
                    faults.append(f"{log}:{number}: {meaning}: {line.strip()}")

    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
