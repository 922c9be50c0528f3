#!/usr/bin/env python3
"""Give the spare flops that an ECO turned into registers their RTL names, in a copy of its netlist.

The map has one line per flop: the spare's instance name and the RTL register's name. The RTL name
is completed with the suffix that synthesis gave the register in the synthesized netlist.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("synthesized")
    args = parser.parse_args()

    renames = {}
    for line in open(args.map):
        if line.startswith("#") or not line.strip():
            continue
        spare, register = line.split()
        renames[spare] = register
    if not renames:
        sys.exit(f"{args.map}: no register")

    synthesized = open(args.synthesized).read()
    names = {}
    for spare, register in renames.items():
        found = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)", synthesized)))
        if len(found) != 1:
            sys.exit(f"{args.synthesized}: {len(found)} registers named {register}, one expected")
        names[spare] = found[0]

    text = open(args.netlist).read()
    for spare, name in names.items():
        text, count = re.subn(r"(\n\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", r"\g<1>\\" + name.replace("\\", r"\\") + r" \2", text)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} instances named {spare}, one expected")
        print(f"{spare} -> {name}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
