#!/usr/bin/env python3
"""Count the hold buffers of a flat netlist by the timing endpoints that they feed."""
import argparse
import re
from collections import Counter

from scan_chains import OUTPUT_PINS, Netlist


def endpoints(netlist, name):
    """Kinds of the endpoints reached from a cell's outputs through combinational cells."""
    found = set()
    frontier = [name]
    seen = {name}
    while frontier:
        following = []
        for current in frontier:
            for pin, net in netlist.pins[current].items():
                if pin not in OUTPUT_PINS or net is None:
                    continue
                if net in netlist.outputs:
                    found.add("port")
                for sink, sink_pin in netlist.sinks.get(net, []):
                    what = netlist.kind(sink)
                    if what == "flop":
                        found.add("scan" if sink_pin == "SI" else "data" if sink_pin == "D" else "other")
                    elif what == "latch":
                        found.add("scan" if sink_pin == "D" else "other")
                    elif netlist.master[sink].startswith("fakeram"):
                        found.add("macro")
                    elif what == "gate":
                        found.add("other")
                    elif sink not in seen:
                        seen.add(sink)
                        following.append(sink)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--pattern", default=r"hold\d+$", help="instance names of hold buffers")
    args = parser.parse_args()

    # A lockup latch's input counts as a scan input, macro and output pins as data inputs, and a
    # buffer that feeds both kinds as other.
    netlist = Netlist(args.netlist)
    classes = Counter()
    at_macros = 0
    for name in netlist.master:
        if not re.match(args.pattern, name):
            continue
        found = endpoints(netlist, name)
        if "macro" in found:
            at_macros += 1
        if found == {"scan"}:
            classes["scan input"] += 1
        elif found and found <= {"data", "macro", "port"}:
            classes["functional data input"] += 1
        else:
            classes["other"] += 1

    print(f"{args.netlist}: {sum(classes.values())} hold buffers")
    for name in ("scan input", "functional data input", "other"):
        print(f"  {name:24s} {classes[name]:6d}")
    print(f"  of all, reaching a macro input {at_macros:6d}")


if __name__ == "__main__":
    main()
