"""Copy of a DEF with its first fakeram or first signal pin moved; prints the moved object's name."""
import re
import sys

# Two sites to the east for a macro, one M5 track for a pin, in DEF units at 1000 a micron
SHIFT = {"macro": 108, "pin": 48}

if len(sys.argv) != 4 or sys.argv[1] not in SHIFT:
    sys.exit("usage: layout_moved.py macro|pin IN.def OUT.def")
kind, source, target = sys.argv[1:]

with open(source) as text:
    lines = text.readlines()

section = None
moved = None
pin = None
for number, line in enumerate(lines):
    if line.startswith(("COMPONENTS ", "PINS ")):
        section = line.split()[0]
        continue
    if line.startswith("END "):
        section = None
        continue
    if kind == "macro" and section == "COMPONENTS":
        match = re.match(r"(\s*- (\S+) fakeram\S* .*\b(?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)", line, re.S)
        if match:
            lines[number] = f"{match.group(1)}{int(match.group(3)) + SHIFT[kind]}{match.group(4)}"
            moved = match.group(2).replace("\\", "")
            break
    if kind == "pin" and section == "PINS":
        start = re.match(r"\s*- (\S+) .*USE SIGNAL", line)
        if start:
            pin = start.group(1)
        match = re.match(r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)", line, re.S)
        if match and pin:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + SHIFT[kind]}{match.group(3)}"
            moved = pin
            break

if moved is None:
    sys.exit(f"layout_moved.py: no {kind} to move in {source}")
with open(target, "w") as text:
    text.writelines(lines)
print(moved)
