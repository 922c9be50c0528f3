"""Copy of a DEF with one listed spare taken out, one spare input taken off its tie net, or the
first ECO level tie cell taken off its read net; prints the cell's name."""
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("removed", "open", "level"):
    sys.exit("usage: spares_broken.py removed|open|level LIST IN.def OUT.def")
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
elif kind == "open":
    layout, found = re.subn(rf" \( {name} A \)", "", layout, count=1)
    print(f"{name}/A")
else:
    name = r"u_regs.gen_eco_level\[0\].u_tie.gen_low.u_cell"
    layout, found = re.subn(rf" \( {re.escape(name)} L \)", "", layout, count=1)
    print(name)
if not found:
    sys.exit(f"{name} not found in {source}")
with open(target, "w") as text:
    text.write(layout)
