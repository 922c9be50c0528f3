"""Copy of a DEF with one listed spare taken out, or with one spare input taken off its tie net;
prints the spare's name."""
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("removed", "open"):
    sys.exit("usage: spares_broken.py removed|open LIST IN.def OUT.def")
kind, spare_list, source, target = sys.argv[1:]

# The first two-input NAND of the list
name = None
with open(spare_list) as text:
    for line in text:
        fields = line.split()
        if len(fields) == 7 and not line.startswith("#") and fields[2].startswith("NAND2"):
            name = fields[1]
            break
if name is None:
    sys.exit(f"{spare_list} lists no NAND2 spare")

with open(source) as text:
    layout = text.read()
if kind == "removed":
    layout, found = re.subn(rf"^ *- {name} \S+ [^;]*;\n", "", layout, count=1, flags=re.M)
    count = int(re.search(r"^COMPONENTS (\d+) ;", layout, re.M).group(1))
    layout = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", layout, count=1, flags=re.M)
    layout = re.sub(rf" \( {name} \w+ \)", "", layout)
    print(name)
else:
    layout, found = re.subn(rf" \( {name} A \)", "", layout, count=1)
    print(f"{name}/A")
if not found:
    sys.exit(f"{name} not found in {source}")
with open(target, "w") as text:
    text.write(layout)
