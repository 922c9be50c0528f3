"""Copy of a DEF broken at one spare; prints the name that the spares check must fail on."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_spares import ECO_NET, read_list  # noqa: E402
from scan_chains import OUTPUT_PINS  # noqa: E402
from spares_record import read_record  # noqa: E402

KINDS = ("removed", "open", "level", "used_off", "used_tied", "used_level")

parser = argparse.ArgumentParser(description="Copy of a DEF broken at one spare")
parser.add_argument("kind", choices=KINDS)
parser.add_argument("spares", help="list of spares written at placement")
parser.add_argument("source", help="DEF to copy")
parser.add_argument("target", help="broken copy")
parser.add_argument("--used", help="record of the spares that an ECO connected")
args = parser.parse_args()

spares = read_list(args.spares)
used = read_record(args.used) if args.used else {}
if args.kind.startswith("used_") and not used:
    sys.exit(f"{args.kind} needs the record of used spares")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# What to change. The cases of unused spares take a spare and a level bit that the record leaves
# alone, so that they break the same cells with and without a record.
drop_component = None
drop_pins = set()
add_pin = {}
keep_alone = {}
if args.kind in ("removed", "open"):
    names = [spare["name"] for spare in spares if spare["master"].startswith("NAND2") and spare["name"] not in used]
    if not names:
        sys.exit(f"{args.spares} lists no unused NAND2 spare")
    name = names[0]
    if args.kind == "removed":
        drop_component = name
        shown = name
    else:
        drop_pins.add(f"( {name} A )")
        shown = f"{name}/A"
elif args.kind == "level":
    moved = {int(found.group(1)) for entry in used.values() for net in entry["pins"].values()
             for found in [ECO_NET.match(net)] if found}
    levels = sorted(set(range(4)) - moved)
    if not levels:
        sys.exit(f"{args.used} moves every ECO level bit")
    level = levels[0]
    # A level bit is a tie-low cell, or a tie-high one where the RTL sets the bit
    with open(args.source) as source:
        text = source.read()
    value, output = ("low", "L") if rf"gen_eco_level\[{level}\].u_tie.gen_low.u_cell" in text else ("high", "H")
    shown = rf"u_regs.gen_eco_level\[{level}\].u_tie.gen_{value}.u_cell"
    drop_pins.add(f"( {shown} {output} )")
elif args.kind in ("used_off", "used_tied"):
    inputs = [(name, pin, net) for name, entry in used.items() for pin, net in entry["pins"].items()
              if pin not in OUTPUT_PINS and pin != "CLK"]
    if not inputs:
        sys.exit(f"{args.used} records no input of a used spare other than a clock pin")
    name, pin, net = inputs[0]
    drop_pins.add(f"( {name} {pin} )")
    if args.kind == "used_tied":
        add_pin[f"spare_{used[name]['island']}_tie_low"] = f"( {name} {pin} )"
    shown = f"{name}/{pin}"
else:
    moves = [(name, net) for name, entry in used.items() for pin, net in entry["pins"].items() if ECO_NET.match(net)]
    if not moves:
        sys.exit(f"{args.used} moves no ECO level bit")
    name, net = moves[0]
    keep_alone[escape(net)] = name
    shown = name

# The copy, a line at a time
found = 0
section = None
net = None
head = False
skipping = False
with open(args.source) as text, open(args.target, "w") as out:
    for line in text:
        if section is None:
            if line.startswith("COMPONENTS "):
                section = "components"
                if drop_component:
                    line = re.sub(r"\d+", lambda count: str(int(count.group(0)) - 1), line, count=1)
            elif line.startswith("NETS "):
                section = "nets"
            out.write(line)
            continue
        if line.startswith("END "):
            section = None
            out.write(line)
            continue
        if section == "components":
            if drop_component and line.split()[:2] == ["-", drop_component]:
                skipping = True
                found += 1
            if skipping:
                skipping = ";" not in line
                continue
            out.write(line)
            continue
        first = line.lstrip().startswith("- ")
        if first:
            net = line.split()[1]
            head = True
        if head:
            part, plus, rest = line.partition("+")
            if drop_component:
                part = re.sub(rf" \( {re.escape(drop_component)} \w+ \)", "", part)
            for pin in drop_pins:
                if pin in part:
                    part = part.replace(f" {pin}", "")
                    found += 1
            if net in keep_alone:
                part, count = re.subn(rf" \( (?!{re.escape(keep_alone[net])} )\S+ \S+ \)", "", part)
                found += count
            line = part + plus + rest
            head = not plus and not line.rstrip().endswith(";")
        if first and net in add_pin:
            line = line.replace(f"- {net} ", f"- {net} {add_pin[net]} ", 1)
            found += 1
        out.write(line)

expected = (1 if drop_component else 0) + len(drop_pins) + len(add_pin) + (1 if keep_alone else 0)
if found < expected:
    os.remove(args.target)
    sys.exit(f"{shown} not found in {args.source}")
print(shown)
