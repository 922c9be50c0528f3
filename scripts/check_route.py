#!/usr/bin/env python3
"""Hold the routed design to the route targets, unless signoff/pending lists the miss."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("summary")
parser.add_argument("drc_report")
parser.add_argument("log")
parser.add_argument("pending")
parser.add_argument("--global-route-log", required=True, help="log of the global route stage")
parser.add_argument("--free", required=True, metavar="PATTERN",
                    help="a result line of the global route with no gcell edge short of tracks")
parser.add_argument("--short", required=True, metavar="PATTERN",
                    help="a result line with gcell edges short of tracks, their count as the first group")
args = parser.parse_args()
summary_path, drc_path, log_path, pending_path = args.summary, args.drc_report, args.log, args.pending

# Figures from the flow's summary; every one must be there
expected = ["unrouted_nets", "unconnected_supply_pins", "illegal_placement", "setup_slack",
            "hold_slack", "unconstrained_endpoints"]
figures = {}
with open(summary_path) as summary:
    for line in summary:
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{summary_path}: unreadable line: {line.rstrip()}")
        figures[fields[0]] = float(fields[1])
missing = [name for name in expected if name not in figures]
if missing:
    sys.exit(f"{summary_path}: no figure for {', '.join(missing)}")

# Router markers, and constraint lines that matched nothing
with open(drc_path) as report:
    markers = len(re.findall(r"^\s*violation type:", report.read(), re.M))
with open(log_path) as log:
    unmatched = [line.rstrip() for line in log
                 if re.search(r"WARNING STA-\d+.*(not found|matched nothing|no objects)", line)]

# Edges short of real tracks, by the last result line of the global route
short_edges = None
with open(args.global_route_log) as log:
    for line in log:
        found = re.search(args.short, line)
        if found:
            short_edges = int(found.group(1))
        elif re.search(args.free, line):
            short_edges = 0
if short_edges is None:
    tracks_text = f"no global route result in {args.global_route_log}"
else:
    tracks_text = f"{short_edges} gcell edges short of tracks at the end of the global route"

pending = set()
with open(pending_path) as rows:
    for row in rows:
        if row.strip() and not row.startswith("#"):
            pending.add(row.split()[0])

checks = [
    ("route_drc", markers == 0, f"{markers} router DRC markers"),
    ("route_unrouted", figures["unrouted_nets"] == 0, f"{figures['unrouted_nets']:.0f} unrouted nets"),
    ("route_supply", figures["unconnected_supply_pins"] == 0,
     f"{figures['unconnected_supply_pins']:.0f} supply pins without a supply net"),
    ("route_placement", figures["illegal_placement"] == 0, "check_placement " + ("clean" if figures["illegal_placement"] == 0 else "fails")),
    ("route_setup", figures["setup_slack"] >= 0, f"setup slack {figures['setup_slack']:.1f} ps"),
    ("route_hold", figures["hold_slack"] >= 0, f"hold slack {figures['hold_slack']:.1f} ps"),
    ("route_unconstrained", figures["unconstrained_endpoints"] == 0,
     f"{figures['unconstrained_endpoints']:.0f} unconstrained endpoints"),
    ("route_sdc", not unmatched, f"{len(unmatched)} constraint lines match nothing"),
    ("route_tracks", short_edges == 0, tracks_text),
]

failed = 0
for key, passed, text in checks:
    if passed:
        print(f"pass    {key:20s} {text}")
    elif key in pending:
        print(f"pending {key:20s} {text}")
    else:
        print(f"FAIL    {key:20s} {text}")
        failed += 1
print(f"note    {'unread_inputs':20s} {figures.get('unread_inputs', 0):.0f} input ports drive nothing")
for line in unmatched:
    print(f"        {line}")
sys.exit(1 if failed else 0)
