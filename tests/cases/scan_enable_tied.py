#!/usr/bin/env python3
"""Netlist with the scan enable of one flop tied low, so that it loads its D input in shift."""
import sys

from netlist_edit import Netlist, chain, connect

source, target = sys.argv[1:3]
netlist = Netlist(source)
flop = chain(netlist, 7)[300]
open(target, "w").write(connect(open(source).read(), flop, "SE", "1'b0"))
print(f"scan enable of {flop} tied low")
