#!/usr/bin/env python3
"""Netlist with every listed macro's clock pin on the core clock port, ahead of its gate."""
import sys

from netlist_edit import connect

source, macros, clock, target = sys.argv[1:5]
text = open(source).read()
names = [line.split()[0] for line in open(macros) if line.strip() and not line.startswith("#")]
for name in names:
    text = connect(text, "\\" + name, "clk", clock)
open(target, "w").write(text)
print(f"clock pins of {len(names)} macros on {clock}")
