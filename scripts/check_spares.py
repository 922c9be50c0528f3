#!/usr/bin/env python3
"""Check the spare cells of a layout against the placement's list: place, tie net and open outputs,
and the wiring of the spares that an ECO's record gives as used."""
import argparse
import math
import re
import sys

from spares_record import BadRecord, read_record, unescape

DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
ECO_TIE = re.compile(r"^u_regs\.gen_eco_level\\?\[(\d+)\\?\]\.u_tie\.gen_(?:low|high)\.u_cell$")
ECO_NET = re.compile(r"^u_regs\.gen_eco_level\[(\d+)\]\.u_tie\.value$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Unreadable(Exception):
    pass


def read_list(path):
    spares = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or fields[5] not in DEF_ORIENT:
                raise Unreadable(f"{path}:{number}: not a spare line: {line.strip()}")
            island, name, master, x, y, orient, unit = fields
            try:
                spares.append({"island": island, "name": name, "master": master, "x": float(x),
                               "y": float(y), "orient": orient, "unit": unit})
            except ValueError:
                raise Unreadable(f"{path}:{number}: bad coordinates: {line.strip()}")
    if not spares:
        raise Unreadable(f"{path} lists no spare")
    return spares


def read_lef(paths):
    """Size and signal pins of every macro: {master: (width, height, {pin: (direction, use)})}."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, 0.0, {}]
                elif master and words[0] == "SIZE":
                    masters[master][0:2] = [float(words[1]), float(words[3])]
                elif master and words[0] == "PIN":
                    pin = words[1]
                    masters[master][2][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    masters[master][2][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    masters[master][2][pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def read_def(path, wanted, whole=()):
    """Units, components, and the nets of the pins of wanted components, of tie nets and of ECO level
    ties; nets that reach an ECO level tie or a component in whole are kept with all their pins."""
    units = None
    components = {}
    pin_net = {}
    net_pins = {}
    clock_nets = set()
    section = None
    statement = ""
    net = None
    head = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += " " + stripped
                if stripped.endswith(";"):
                    fields = statement.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise Unreadable(f"{path}: unparsed component: {statement.strip()[:80]}")
                    found = PLACEMENT.search(statement)
                    components[fields[1]] = (fields[2],) + (
                        (found.group(1), int(found.group(2)), int(found.group(3)), found.group(4))
                        if found else ("UNPLACED", None, None, None))
                    statement = ""
                continue
            # Nets: connections stand before the first '+', routing and attributes after it.
            if stripped.startswith("- "):
                net = stripped.split()[1]
                head = True
                connections = []
                stripped = stripped[2 + len(net) + 1:]
            if net is None:
                continue
            if "+ USE CLOCK" in stripped:
                clock_nets.add(net)
            if head:
                part = stripped.split("+", 1)[0]
                for component, pin in CONNECTION.findall(part):
                    connections.append((component, pin))
                    if component in wanted or net.startswith("spare_") or ECO_TIE.match(component):
                        pin_net[(component, pin)] = net
                        net_pins.setdefault(net, []).append((component, pin))
                if "+" in stripped or stripped.endswith(";"):
                    head = False
            if stripped.endswith(";"):
                # The read logic of an ECO level tie cell or of a used spare, whole
                if any(ECO_TIE.match(component) or component in whole for component, pin in connections):
                    net_pins[net] = connections
                net = None
    if units is None or not components:
        raise Unreadable(f"{path} has no units or no components")
    return units, components, pin_net, net_pins, clock_nets


def check_used(name, pins, recorded, pin_net, tie_net):
    """Failures of a used spare's wiring against its record."""
    failures = []
    drives = False
    for pin, (direction, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        net = pin_net.get((name, pin))
        shown = unescape(net) if net else "no net"
        want = recorded.get(pin)
        if net is not None and direction != "INPUT":
            drives = True
        if direction == "INPUT" and net == tie_net:
            failures.append(f"used spare input {name}/{pin} is left on {tie_net}")
        elif want is None and net is not None:
            failures.append(f"used spare {name}/{pin} is on {shown}, which the record does not give")
        elif want is None and direction == "INPUT":
            failures.append(f"used spare input {name}/{pin} is on no net and not in the record")
        elif want is not None and shown != want:
            failures.append(f"used spare {name}/{pin} is on {shown}, recorded on {want}")
    if not drives:
        failures.append(f"used spare {name} drives no net")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("spares", help="list of spares written at placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the standard cells")
    parser.add_argument("--used", help="record of the spares that an ECO connected")
    parser.add_argument("--eco-island", default="regs", help="island whose tie-high cell the ECO level bits take")
    parser.add_argument("--eco-reach", type=float, default=3.0, help="largest distance in um from an ECO level tie cell to that tie-high cell")
    args = parser.parse_args()

    try:
        spares = read_list(args.spares)
        masters = read_lef(args.lef)
        used = read_record(args.used) if args.used else {}
        wanted = {spare["name"] for spare in spares}
        units, components, pin_net, net_pins, clock_nets = read_def(args.layout, wanted, set(used))
    except (OSError, Unreadable, BadRecord) as error:
        print(f"spares check: cannot run: {error}", file=sys.stderr)
        return 2
    for spare in spares:
        if spare["master"] not in masters:
            print(f"spares check: cannot run: no LEF view of {spare['master']}", file=sys.stderr)
            return 2

    failures = []
    islands = {}
    for spare in spares:
        islands.setdefault(spare["island"], []).append(spare)
    listed = {spare["name"]: spare for spare in spares}

    # Record against the list and the cells
    for name, entry in used.items():
        spare = listed.get(name)
        if spare is None:
            failures.append(f"recorded spare {name} is not in the list of spares")
            continue
        if entry["island"] != spare["island"]:
            failures.append(f"recorded spare {name} is in island {spare['island']}, recorded in {entry['island']}")
        pins = masters[spare["master"]][2]
        for pin in entry["pins"]:
            if pin not in pins or pins[pin][1] in ("POWER", "GROUND"):
                failures.append(f"recorded spare {name} has no signal pin {pin} ({spare['master']})")

    # Place, master and wiring of each spare
    for spare in spares:
        name = spare["name"]
        tie_net = f"spare_{spare['island']}_tie_low"
        if name not in components:
            failures.append(f"spare {name} is not in the layout")
            continue
        master, status, x, y, orient = components[name]
        if master != spare["master"]:
            failures.append(f"spare {name} is a {master}, listed as {spare['master']}")
            continue
        want = (round(spare["x"] * units), round(spare["y"] * units), DEF_ORIENT[spare["orient"]])
        if status != "FIXED" or (x, y, orient) != want:
            failures.append(f"spare {name} is {status} at ({x}, {y}) {orient}, listed FIXED at "
                            f"({want[0]}, {want[1]}) {want[2]}")
        if name in used:
            failures += check_used(name, masters[master][2], used[name]["pins"], pin_net, tie_net)
            continue
        for pin, (direction, use) in masters[master][2].items():
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT" and master.startswith("SDF") and pin == "CLK":
                if net not in clock_nets:
                    failures.append(f"spare flop {name} has its clock pin on {net or 'no net'}, not a clock net")
            elif direction == "INPUT":
                if net != tie_net:
                    failures.append(f"spare input {name}/{pin} is on {net or 'no net'}, not {tie_net}")
            elif master.startswith("TIELO"):
                if net != tie_net:
                    failures.append(f"spare tie-low {name}/{pin} drives {net or 'no net'}, not {tie_net}")
            elif net is not None:
                failures.append(f"spare output {name}/{pin} drives {net}, not open")

    # Each tie net holds its own island's pins alone
    for island, members in islands.items():
        tie_net = f"spare_{island}_tie_low"
        kinds = [spare["master"][:5] for spare in members]
        if kinds.count("TIELO") != 1 or kinds.count("TIEHI") != 1:
            failures.append(f"island {island} lists {kinds.count('TIELO')} tie-low and "
                            f"{kinds.count('TIEHI')} tie-high cells, not one each")
        names = {spare["name"] for spare in members}
        foreign = [f"{component}/{pin}" for component, pin in net_pins.get(tie_net, []) if component not in names]
        if foreign:
            failures.append(f"{tie_net} also reaches {', '.join(foreign[:3])}")

    # Level bits that the record moves onto a spare tie-high cell, by the name of the level net
    moved = {}
    for name, entry in used.items():
        if name in listed and listed[name]["master"].startswith("TIEHI"):
            for pin, net in entry["pins"].items():
                found = ECO_NET.match(net)
                if found:
                    moved[int(found.group(1))] = (name, net)
    pins_by_net = {unescape(net): pins for net, pins in net_pins.items()}

    # ECO level tie cells beside the tie-high cell of their island
    eco_ties = sorted((int(found.group(1)), name) for name in components
                      for found in [ECO_TIE.match(name)] if found)
    high = [spare for spare in islands.get(args.eco_island, []) if spare["master"].startswith("TIEHI")]
    tie_loads = {}
    for net, pins in net_pins.items():
        for component, pin in pins:
            if ECO_TIE.match(component) and pin in ("L", "H"):
                tie_loads[component] = [other for other in pins if other[0] != component]
    for level, name in eco_ties:
        if level in moved:
            spare_name, net = moved[level]
            old = pin_net.get((name, "L")) or pin_net.get((name, "H"))
            if old is not None:
                failures.append(f"ECO level tie cell {name} drives {old}, though the record moves level {level} "
                                f"to {spare_name}")
            if not [pin for pin in pins_by_net.get(net, []) if pin[0] != spare_name]:
                failures.append(f"ECO level {level} tie-high {spare_name} drives no read logic")
        elif not tie_loads.get(name):
            failures.append(f"ECO level tie cell {name} drives no read logic")
    for level in sorted(set(moved) - {level for level, name in eco_ties}):
        failures.append(f"the record moves ECO level {level}, which has no tie cell in the layout")
    if len(eco_ties) != 4:
        failures.append(f"{len(eco_ties)} ECO level tie cells, not 4")
    elif not high:
        failures.append(f"no tie-high cell in island {args.eco_island} for the ECO level tie cells")
    else:
        width, height = masters[high[0]["master"]][0:2]
        high_x = high[0]["x"] + width / 2
        high_y = high[0]["y"] + height / 2
        for level, name in eco_ties:
            master, status, x, y, orient = components[name]
            if x is None:
                failures.append(f"ECO level tie cell {name} is not placed")
                continue
            tie_width, tie_height = masters.get(master, (0.0, 0.0, {}))[0:2]
            distance = math.hypot(x / units + tie_width / 2 - high_x, y / units + tie_height / 2 - high_y)
            source = f", level net moved to {moved[level][0]}" if level in moved else ""
            print(f"ECO level {level}: {name} {distance:.2f} um from {high[0]['name']}{source}")
            if distance > args.eco_reach:
                failures.append(f"ECO level tie cell {name} is {distance:.2f} um from {high[0]['name']}, "
                                f"over {args.eco_reach} um")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spares check: {len(spares)} spares in {len(islands)} islands, {args.layout}")
    if used:
        rows = sum(len(entry["pins"]) for entry in used.values())
        print(f"spares check: {len(used)} used spares, {rows} pins, {args.used}")
    if failures:
        print(f"spares check: {len(failures)} failures")
        return 1
    print("spares check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
