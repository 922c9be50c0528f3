#!/usr/bin/env python3
"""Power of a sign-off run's workload by group of instances, from its power and activity folders."""
import argparse
import json
import re
from pathlib import Path

GROUPS = ("macro clock pins", "macro other pins and leakage", "macro estimates", "clock tree",
          "clock gates", "registers", "hold buffers", "other logic")


def clock_pin_energy(library):
    """Energy of one edge at a macro's clock pin, in joules, from the rise power of pin clk."""
    text = Path(library).read_text()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
    block = text[text.index("pin(clk)"):]
    value = re.search(r'rise_power.*?values\s*\(\s*"([0-9.eE+-]+)', block, re.S).group(1)
    # Liberty gives internal energy in the library's energy unit, pJ for these views
    return cell, float(value) * 1e-12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off run's folder (holds power/, activity/, report.json)")
    args = parser.parse_args()
    run = Path(args.signoff)

    energy = dict(clock_pin_energy(lib) for lib in sorted(run.glob("power/macro*.lib")))
    activity = {}
    for line in (run / "activity/activity.tcl").read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))

    totals = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    macro_instances = 0.0
    rows = (run / "power/instances.tsv").read_text().splitlines()[1:]
    for row in rows:
        name, cell, internal, switching, leakage, total = row.split("\t")
        total = float(total)
        if cell in energy:
            clock = activity[name + ".clk"] * energy[cell]
            totals["macro clock pins"] += clock
            totals["macro other pins and leakage"] += total - clock
            counts["macro clock pins"] += 1
            counts["macro other pins and leakage"] += 1
            macro_instances += total
            continue
        if name.startswith("clkbuf") or name.startswith("clkload"):
            group = "clock tree"
        elif cell.startswith("ICG"):
            group = "clock gates"
        elif re.match(r"(SDF|DFF|DLL)", cell):
            group = "registers"
        elif re.match(r"hold\d+$", name):
            group = "hold buffers"
        else:
            group = "other logic"
        totals[group] += total
        counts[group] += 1

    figures = json.loads((run / "report.json").read_text())["figures"]
    totals["macro estimates"] = figures["macro_power_mw"] / 1e3 - macro_instances
    counts["macro estimates"] = counts["macro clock pins"]
    print(f"{'group':32s} {'instances':>9s} {'mW':>9s}")
    for group in GROUPS:
        print(f"{group:32s} {counts[group]:9d} {totals[group] * 1e3:9.2f}")
    print(f"{'sum':32s} {'':9s} {sum(totals.values()) * 1e3:9.2f}")
    print(f"{'power_mw of the run':32s} {'':9s} {figures['power_mw']:9.2f}")


if __name__ == "__main__":
    main()
