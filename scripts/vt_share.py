#!/usr/bin/env python3
"""Count the cells of an ASAP7 netlist by kind and threshold voltage, and fail over the SLVT limit."""
import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KINDS = [
    ("flops", ("DFF", "SDF", "ASYNC_DFF")),
    ("latches", ("DHL", "DLL")),
    ("clock gates", ("ICG",)),
    ("buffers", ("BUF", "HB")),
    ("inverters", ("INV",)),
    ("ties", ("TIE",)),
    ("taps and fill", ("TAPCELL", "FILLER", "DECAP")),
]


def instances(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    for line in text.splitlines():
        line = line.split("//")[0]
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            if match.group(1) in modules:
                sys.exit(f"vt_share.py: {path} is hierarchical ({match.group(1)}); give a flat netlist")
            yield match.group(1)


def kind(base):
    for name, prefixes in KINDS:
        if base.startswith(prefixes):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    kinds = Counter()
    flavours = Counter()
    macros = Counter()
    for cell in instances(args.netlist):
        match = CELL.match(cell)
        if not match:
            macros[cell] += 1
            continue
        base, flavour = match.groups()
        kinds[kind(base)] += 1
        if kind(base) != "taps and fill":
            flavours[FLAVOURS[flavour]] += 1

    standard = sum(kinds.values())
    if standard == 0:
        print(f"vt_share.py: no standard cell found in {args.netlist}", file=sys.stderr)
        return 2
    timed = sum(flavours.values())
    print(f"{'cells':22}{standard + sum(macros.values()):>9}")
    print(f"{'standard cells':22}{standard:>9}")
    for name, _ in KINDS + [("logic", ())]:
        if kinds[name]:
            print(f"{'  ' + name:22}{kinds[name]:>9}")
    print(f"{'macros':22}{sum(macros.values()):>9}")
    for name in sorted(macros):
        print(f"{'  ' + name:22}{macros[name]:>9}")
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[name]:
            print(f"{name:22}{flavours[name]:>9}{100.0 * flavours[name] / timed:8.1f} %")

    share = 100.0 * flavours["SLVT"] / timed
    if share > args.limit:
        print(f"SLVT share {share:.1f} % is over the limit of {args.limit:.0f} %", file=sys.stderr)
        return 1
    print(f"SLVT share {share:.1f} % is within the limit of {args.limit:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
