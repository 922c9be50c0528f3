#!/usr/bin/env python3
"""Compare a metal-only change with its start layout, both DEF files written by the router."""
import argparse
import re
import sys
from collections import Counter

NET_ENTRY = re.compile(r"\n    - (\S+)(.*?;)(?=\n    - |\s*$)", re.S)
STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)(.*?)(?=\s+NEW\s|\s*;\s*$)", re.S)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def split(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    head = re.sub(r"^#[^\n]*\n", "", text[:start], flags=re.M)
    nets = {name: body for name, body in NET_ENTRY.findall(text[start:end])}
    count = int(text[start:].split()[1])
    if count != len(nets):
        sys.exit(f"{path}: NETS says {count} nets, {len(nets)} read")
    return head, nets, text[end:]


def via_layer(name, defined):
    match = VIA_LAYERS.match(name)
    if match:
        return f"V{match.group(1)}"
    if name in defined:
        return defined[name]
    sys.exit(f"via {name} of unknown layers")


def shapes(body, defined):
    """Shapes of a net's routing as (layer, description) pairs: wires and patches on their metal,
    vias on their cut layer."""
    found = Counter()
    routing = body.split("+ ROUTED", 1)
    if len(routing) == 1:
        return found
    text = "+ ROUTED" + routing[1]
    for layer, rest in STATEMENT.findall(text):
        points = []
        x = y = None
        for px, py in POINT.findall(rest):
            x = x if px == "*" else px
            y = y if py == "*" else py
            points.append((x, y))
        tail = POINT.sub("", rest).split()
        if "RECT" in tail:
            found[(layer, f"rect {points} {rest.split('RECT', 1)[1].strip()}")] += 1
        elif tail and not tail[0].startswith("+"):
            found[(via_layer(tail[0], defined), f"{tail[0]} {points}")] += 1
        if len(points) > 1:
            found[(layer, f"wire {points}")] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    args = parser.parse_args()

    start_head, start_nets, start_tail = split(args.start)
    head, nets, tail = split(args.changed)
    faults = []
    if head != start_head:
        faults.append("the design, rows, tracks, vias, components, pins or special nets differ")
    if tail != start_tail:
        faults.append("the DEF differs after its nets")
    removed = sorted(set(start_nets) - set(nets))
    if removed:
        faults.append(f"{len(removed)} nets removed, for example {removed[0]}")

    defined = {}
    for name, layers in re.findall(r"- (\S+) \+ VIARULE \S+ .*?\+ LAYERS \S+ (\S+) ", start_head):
        defined[name] = layers

    added = sorted(set(nets) - set(start_nets))
    changed = sorted(name for name in start_nets if name in nets and nets[name] != start_nets[name])
    layers = Counter()
    for name in added + changed:
        before = shapes(start_nets.get(name, ""), defined)
        after = shapes(nets[name], defined)
        for (layer, _), count in ((before - after) + (after - before)).items():
            layers[layer] += count

    print(f"Nets: {len(start_nets)} in the start, {len(added)} added, {len(changed)} changed, "
          f"{len(start_nets) - len(changed) - len(removed)} unchanged")
    order = sorted(layers, key=lambda layer: (layer[0] == "V", int(re.sub(r"\D", "", layer) or 0)))
    print("Layers with changed shapes: " + (", ".join(f"{layer} ({layers[layer]})" for layer in order) or "none"))
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
