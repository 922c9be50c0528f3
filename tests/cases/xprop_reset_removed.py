#!/usr/bin/env python3
"""Netlist in which the flops behind pub_valid hold their own state instead of taking the reset."""
import sys

from netlist_edit import Netlist, add_cell, cone_flops, connect

source, target = sys.argv[1:3]
netlist = Netlist(source)
flops = sorted(cone_flops(netlist, "pub_valid"))
if not flops:
    sys.exit("no flop behind pub_valid")

# Each QN fed back through an inverter, so that the flop keeps whatever it starts with
text = open(source).read()
for number, flop in enumerate(flops):
    hold = f"xprop_broken_hold_{number}"
    text = connect(text, flop, "D", hold)
    text = add_cell(text, hold, f"INVx1_ASAP7_75t_L xprop_broken_inv_{number} "
                                f"(.A({netlist.pins[flop]['QN']} ), .Y({hold}));")
    print(f"reset of {flop} removed")
open(target, "w").write(text)
