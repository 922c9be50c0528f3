#!/usr/bin/env python3
"""Setup ends of one sign-off timing run sorted into the path classes of the speed grade.

Reads the sign-off's per-end slack table (OUT/timing/MODE/CORNER/sta.tsv) and prints, for each
class, the ends that fail, the ends within the near margin and the worst slack in ps.
"""
import argparse
import re
import sys

SRAM_WRAPPERS = r"(u_bank|u_mirror_(bid|ask)_[01]|u_store|u_dep_table|u_def_table)"

# First match wins, so the narrower classes come first.
CLASSES = [
    ("crossing between core_clk and ahb_hclk", None),
    ("scan inputs in the functional mode", lambda start, end: end.endswith("/SI") or start.startswith("scan_in") or end.startswith("scan_out")),
    ("publish ready into the output registers", lambda start, end: start == "pub_ready"),
    ("publish outputs", lambda start, end: end == "pub_valid" or end.startswith("pub_data")),
    ("update inputs and ready", lambda start, end: start.startswith("upd_") or end == "upd_ready"),
    ("macro clock gate enables", lambda start, end: re.search(r"\." + SRAM_WRAPPERS + r"\.u_gate\.u_icg/ENA$", end)),
    ("macro read data", lambda start, end: "u_macro/" in start),
    ("macro address, data and enables", lambda start, end: "u_macro/" in end),
    ("same-side insert loop (L2 result)", lambda start, end: end.startswith("u_level_pipe.gen_result") or end.startswith("u_level_pipe.l2_")),
    ("mirror buffer and forwarding", lambda start, end: end.startswith("u_mirror.")),
    ("implied lanes", lambda start, end: end.startswith("u_lane_")),
    ("status counters", lambda start, end: end.startswith("u_regs.gen_counter")),
]


def domain(name):
    """Clock domain of a start or end point, by the slave's instance and its ports."""
    if name.startswith("u_ahb.") or name.startswith("ahb_"):
        return "ahb_hclk"
    return "core_clk"


def classify(start, end):
    if domain(start) != domain(end) or "sync_meta" in end:
        return CLASSES[0][0]
    for name, match in CLASSES[1:]:
        if match(start, end):
            return name
    unit = re.split(r"[./\[]", end)[0]
    return "other, " + unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off sta.tsv of one mode and corner")
    parser.add_argument("--near", type=float, default=20.0, help="near margin in ps")
    parser.add_argument("--list", type=int, default=0, help="also list this many worst failing ends")
    arguments = parser.parse_args()

    ends = []
    worst_line = None
    with open(arguments.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == "max":
                worst_line = float(fields[2]) * 1000.0
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"FAIL unexpected slack line: {line.strip()}")
            ends.append((float(fields[4]) * 1000.0, fields[6], fields[5]))
    if not ends or worst_line is None:
        sys.exit(f"FAIL no setup ends or no worst slack in {arguments.table}")

    summary = {}
    for slack, start, end in ends:
        name = classify(start, end)
        entry = summary.setdefault(name, [0, 0, 0, None])
        entry[0] += 1
        if slack < 0:
            entry[1] += 1
        if slack < arguments.near:
            entry[2] += 1
        if entry[3] is None or slack < entry[3]:
            entry[3] = slack

    print(f"class\tends\tfailing\tunder_{arguments.near:g}_ps\tworst_ps")
    for name, (count, failing, near, worst) in sorted(summary.items(), key=lambda item: item[1][3]):
        print(f"{name}\t{count}\t{failing}\t{near}\t{worst:.1f}")
    total_failing = sum(entry[1] for entry in summary.values())
    worst = min(entry[3] for entry in summary.values())
    print(f"all\t{len(ends)}\t{total_failing}\t{sum(e[2] for e in summary.values())}\t{worst:.1f}")
    if abs(worst - worst_line) > 0.05:
        sys.exit(f"FAIL the ends' worst slack {worst:.2f} ps differs from the table's {worst_line:.2f} ps")
    for slack, start, end in sorted(ends)[: arguments.list]:
        if slack < 0:
            print(f"{slack:.1f}\t{start}\t{end}\t{classify(start, end)}")


if __name__ == "__main__":
    main()
