#!/usr/bin/env python3
"""Compare the outline, pins and macros of two DEF layouts."""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_lefs(paths):
    sites = {}
    blocks = set()
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
    return sites, blocks


def statements(lines, end):
    """Statements of a DEF section up to END <end>, each as its list of tokens."""
    tokens = []
    for line in lines:
        if line.startswith("END " + end):
            return
        tokens.extend(line.split())
        while ";" in tokens:
            cut = tokens.index(";")
            yield tokens[:cut]
            tokens = tokens[cut + 1:]
    raise Unreadable(f"no END {end}")


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise Unreadable("point expected at " + " ".join(tokens[at:at + 4]))
    return int(tokens[at + 1]), int(tokens[at + 2])


def parse_pin(tokens):
    name = tokens[1]
    ports = []
    port = None
    at = 2
    while at < len(tokens):
        word = tokens[at]
        if word == "+" and tokens[at + 1] == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
            at += 2
            continue
        if word == "+" and tokens[at + 1] in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            kind = tokens[at + 1]
            at += 2
            if kind in ("PLACED", "FIXED", "COVER"):
                port["place"] = (point(tokens, at), tokens[at + 4])
                at += 5
            elif kind == "LAYER":
                layer = tokens[at]
                at += 1
                extra = []
                while tokens[at] != "(":
                    extra.append(tokens[at])
                    at += 1
                port["shapes"].append(("LAYER", layer, " ".join(extra), point(tokens, at), point(tokens, at + 4)))
                at += 8
            elif kind == "POLYGON":
                layer = tokens[at]
                at += 1
                points = []
                while at < len(tokens) and tokens[at] != "+":
                    if tokens[at] == "(":
                        points.append(point(tokens, at))
                        at += 4
                    else:
                        at += 1
                port["shapes"].append(("POLYGON", layer, tuple(points)))
            else:
                port["shapes"].append(("VIA", tokens[at], point(tokens, at + 1)))
                at += 5
            continue
        at += 1
    return name, ports


def read_def(path, blocks, sites):
    layout = {"die": None, "rows": [], "pins": {}, "macros": {}, "units": None}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                tokens = line.split()
                corners = [point(tokens, at) for at in range(1, len(tokens) - 1, 4) if tokens[at] == "("]
                xs = [x for x, y in corners]
                ys = [y for x, y in corners]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("ROW "):
                tokens = line.split()
                site = tokens[2]
                if site not in sites:
                    raise Unreadable(f"row site {site} is in no LEF given")
                width, height = sites[site]
                x, y = int(tokens[3]), int(tokens[4])
                count_x, count_y = int(tokens[7]), int(tokens[9])
                step_x, step_y = (int(tokens[11]), int(tokens[12])) if "STEP" in tokens else (0, 0)
                units = layout["units"]
                layout["rows"].append((x, y, x + (count_x - 1) * step_x + round(width * units),
                                       y + (count_y - 1) * step_y + round(height * units)))
            elif line.startswith("PINS "):
                for tokens in statements(lines, "PINS"):
                    if tokens and tokens[0] == "-":
                        name, ports = parse_pin(tokens)
                        layout["pins"][name] = ports
            elif line.startswith("COMPONENTS "):
                for tokens in statements(lines, "COMPONENTS"):
                    if not tokens or tokens[0] != "-" or tokens[2] not in blocks:
                        continue
                    place = None
                    for at, word in enumerate(tokens):
                        if word in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
                            place = (point(tokens, at + 1), tokens[at + 5])
                    layout["macros"][tokens[1].replace("\\", "")] = (tokens[2], place)
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable("no UNITS or DIEAREA")
    if not layout["rows"] or not layout["pins"] or not layout["macros"]:
        raise Unreadable(f"{len(layout['rows'])} rows, {len(layout['pins'])} pins, "
                         f"{len(layout['macros'])} macros")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the reference layout")
    parser.add_argument("other", help="DEF compared with it")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the row site and the macros")
    arguments = parser.parse_args()

    try:
        sites, blocks = read_lefs(arguments.lef)
        if not blocks:
            raise Unreadable("no macro of class BLOCK in the LEFs")
    except (OSError, Unreadable) as error:
        print(f"layout compare: cannot run: {error}")
        return 2
    layouts = []
    for path in (arguments.base, arguments.other):
        try:
            layouts.append(read_def(path, blocks, sites))
        except (OSError, Unreadable, IndexError, ValueError) as error:
            print(f"layout compare: cannot run: {path}: {error or type(error).__name__}")
            return 2
    base, other = layouts

    def um(value, units):
        return f"{value / units:.3f}"

    def box(values, units):
        return "(" + " ".join(um(value, units) for value in values) + ")"

    def placed(place, units):
        if place is None:
            return "unplaced"
        (x, y), orient = place
        return f"at ({um(x, units)} {um(y, units)}) {orient}"

    base_units = base["units"]
    other_units = other["units"]
    differences = []

    def differ(text):
        differences.append(text)
        print("DIFF " + text)

    def scaled(values, units):
        return tuple(round(value * 1000 / units) for value in values)

    print(f"layout compare: {arguments.other} against {arguments.base}")
    if scaled(base["die"], base_units) != scaled(other["die"], other_units):
        differ(f"die area {box(base['die'], base_units)} in base, {box(other['die'], other_units)} in other")
    else:
        print(f"die area {box(base['die'], base_units)} um in both")

    def extent(rows):
        return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    base_core = extent(base["rows"])
    other_core = extent(other["rows"])
    if scaled(base_core, base_units) != scaled(other_core, other_units):
        differ(f"core {box(base_core, base_units)} in base, {box(other_core, other_units)} in other")
    else:
        print(f"core {box(base_core, base_units)} um in both, by the rows' extent")

    # Pins: each port's shapes, place and orientation
    def pin_key(ports, units):
        key = []
        for port in ports:
            shapes = []
            for shape in port["shapes"]:
                if shape[0] == "LAYER":
                    shapes.append((shape[0], shape[1], shape[2], scaled(shape[3] + shape[4], units)))
                elif shape[0] == "POLYGON":
                    shapes.append((shape[0], shape[1], tuple(scaled(p, units) for p in shape[2])))
                else:
                    shapes.append((shape[0], shape[1], scaled(shape[2], units)))
            place = None
            if port["place"]:
                place = (scaled(port["place"][0], units), port["place"][1])
            key.append((tuple(sorted(shapes)), place))
        return key

    def pin_text(ports, units):
        parts = []
        for port in ports:
            layers = ",".join(sorted({shape[1] for shape in port["shapes"]})) or "no layer"
            rects = " ".join(box(shape[3] + shape[4], units) for shape in port["shapes"] if shape[0] == "LAYER")
            parts.append(f"{layers} {rects} {placed(port['place'], units)}".strip())
        return "; ".join(parts) or "no port"

    for name in sorted(set(base["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            differ(f"pin {name}: missing in other")
        elif name not in base["pins"]:
            differ(f"pin {name}: not in base")
        elif pin_key(base["pins"][name], base_units) != pin_key(other["pins"][name], other_units):
            differ(f"pin {name}: {pin_text(base['pins'][name], base_units)} in base, "
                   f"{pin_text(other['pins'][name], other_units)} in other")

    # Macros: master, place and orientation
    for name in sorted(set(base["macros"]) | set(other["macros"])):
        if name not in other["macros"]:
            differ(f"macro {name}: missing in other")
        elif name not in base["macros"]:
            differ(f"macro {name}: not in base")
        else:
            master, place = base["macros"][name]
            other_master, other_place = other["macros"][name]
            key = (master, place and (scaled(place[0], base_units), place[1]))
            other_key = (other_master, other_place and (scaled(other_place[0], other_units), other_place[1]))
            if key != other_key:
                differ(f"macro {name}: {master} {placed(place, base_units)} in base, "
                       f"{other_master} {placed(other_place, other_units)} in other")

    print(f"pins: {len(base['pins'])} in base, {len(other['pins'])} in other; "
          f"macros: {len(base['macros'])} in base, {len(other['macros'])} in other")
    if differences:
        print(f"layout compare: {len(differences)} differences")
        return 1
    print("layout compare: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
