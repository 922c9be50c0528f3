#!/usr/bin/env python3
"""Netlist with the scan inputs of two flops of one chain swapped, which closes a loop of 300 flops."""
import sys

from netlist_edit import Netlist, chain, connect

source, target = sys.argv[1:3]
netlist = Netlist(source)
members = chain(netlist, 3)
first, second = members[100], members[400]
text = open(source).read()
first_net, second_net = netlist.pins[first]["SI"], netlist.pins[second]["SI"]
text = connect(text, first, "SI", second_net + " ")
text = connect(text, second, "SI", first_net + " ")
open(target, "w").write(text)
print(f"scan inputs of {first} and {second} swapped")
