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


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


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
    parser.add_argument("--flow-item", metavar="ITEM",
                        help="the project's own open item under which a negative slack of the flow's timer must be "
                             "listed, in place of sign-off's items, for stages whose timing sign-off does not read")
    parser.add_argument("--drc", help="detailed router's violation report")
    parser.add_argument("--routed", help="log with the count of nets that the detailed router left unrouted")
    args = parser.parse_args()

    faults = []
    keys = pending_keys(args.pending) if Path(args.pending).exists() else []

    # Slack: by check and corner where the stage reports it so, else the worst setup slack
    if not Path(args.report).exists():
        print(f"FAIL {args.report}: no timing report")
        return 1
    report = Path(args.report).read_text(errors="replace")
    by_corner = corner_slacks(report)
    wns = worst_slack(report)
    if by_corner:
        for (check, corner), (worst, total) in sorted(by_corner.items()):
            key = args.flow_item or f"{DESIGN}:slack:{check}/func/{CORNERS.get(corner, corner)}"
            line = f"{check} slack at {corner}: worst {worst:g} ps, total {total:g} ps"
            if worst < 0 and not listed(key, keys):
                faults.append(f"{line}, and {key} is not listed")
            else:
                print(line + (f" (listed under {key})" if worst < 0 else ""))
    elif wns is None:
        faults.append(f"{args.report}: no worst slack line")
    else:
        key = args.flow_item or args.key
        if wns < 0 and not listed(key, keys):
            faults.append(f"setup slack {wns:g} ps is negative and {key} is not listed")
        else:
            print(f"setup slack {wns:g} ps" + (f" (listed under {key})" if wns < 0 else ""))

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
