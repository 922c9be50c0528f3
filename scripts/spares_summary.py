#!/usr/bin/env python3
"""Summary of the spare list by island: cells, place, size and nearest unit, and the spares an ECO used."""
import argparse
import sys

from check_spares import Unreadable, read_lef, read_list
from spares_record import BadRecord, read_record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="list of spares written at placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the standard cells")
    parser.add_argument("--used", help="record of the spares that an ECO connected")
    args = parser.parse_args()
    try:
        spares = read_list(args.spares)
        masters = read_lef(args.lef)
        used = read_record(args.used) if args.used else {}
    except (OSError, Unreadable, BadRecord) as error:
        print(f"spares summary: {error}", file=sys.stderr)
        return 2

    islands = {}
    for spare in spares:
        if spare["master"] not in masters:
            print(f"spares summary: no LEF view of {spare['master']}", file=sys.stderr)
            return 2
        islands.setdefault(spare["island"], []).append(spare)
    listed = {spare["name"]: spare for spare in spares}
    for name in used:
        if name not in listed:
            print(f"spares summary: recorded spare {name} is not in the list", file=sys.stderr)
            return 2

    used_column = f" {'used':>4s}" if used else ""
    print(f"{'island':16s} {'cells':>5s}{used_column} {'area um2':>8s} {'x um':>8s} {'y um':>8s} {'w x h um':>12s}  "
          "nearest unit")
    total = 0.0
    for island, members in islands.items():
        boxes = []
        area = 0.0
        for spare in members:
            width, height = masters[spare["master"]][0:2]
            boxes.append((spare["x"], spare["y"], spare["x"] + width, spare["y"] + height))
            area += width * height
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        total += area
        size = f"{x1 - x0:.2f} x {y1 - y0:.2f}"
        count = f" {sum(spare['name'] in used for spare in members):4d}" if used else ""
        print(f"{island:16s} {len(members):5d}{count} {area:8.2f} {(x0 + x1) / 2:8.2f} {(y0 + y1) / 2:8.2f} "
              f"{size:>12s}  {members[0]['unit']}")
    print(f"{len(islands)} islands, {len(spares)} cells, {total:.2f} um2")

    # Used spares by island, with the pins that the record wires
    if used:
        print(f"\n{len(used)} spares used in {len({entry['island'] for entry in used.values()})} islands "
              f"({args.used})")
        print(f"{'island':16s} {'instance':28s} {'master':22s} pins")
        for name in sorted(used, key=lambda name: (list(islands).index(listed[name]["island"]), name)):
            pins = " ".join(used[name]["pins"])
            print(f"{listed[name]['island']:16s} {name:28s} {listed[name]['master']:22s} {pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
