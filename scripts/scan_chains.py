#!/usr/bin/env python3
"""Trace the scan chains of a flat ASAP7 netlist from scan_in to scan_out and check their build."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from spares_record import BadRecord, read_record, unescape

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def kind(master):
    if re.match(r"SDF[HL]x", master):
        return "flop"
    if re.match(r"D[HL]Lx", master):
        return "latch"
    if re.match(r"(BUFx|HB\dx)", master):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", master):
        return "inverter"
    if master.startswith("ICGx"):
        return "gate"
    return "other"


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",")]
    return [text] if text else []


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        self.master = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.outputs = set()
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
        body = text[header.end():]
        for high, low, names in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            for name in (name.strip() for name in names.split(",")):
                if high:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    self.outputs.update(f"{name}[{bit}]" for bit in bits)
                else:
                    self.outputs.add(name)
        for master, name, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            name = name.strip()
            self.master[name] = master
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                nets = net_names(net)
                pins[pin] = nets[0] if len(nets) == 1 else None
                for bit in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
            self.pins[name] = pins

    def kind(self, name):
        return kind(self.master[name])

    def clock_root(self, net):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(256):
            if net not in self.driver:
                return net
            name, _pin = self.driver[net]
            step = {"buffer": "A", "inverter": "A", "gate": "CLK"}.get(self.kind(name))
            if step is None:
                return None
            net = self.pins[name].get(step)
        return None

    def next_links(self, net):
        """Chain inputs reached from a net through buffers and inverters, with their inversion."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inversion = frontier.pop()
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inversion))
            for name, pin in self.sinks.get(current, []):
                what = self.kind(name)
                if what == "flop" and pin == "SI" or what == "latch" and pin == "D":
                    found.append((name, pin, inversion))
                elif what in ("buffer", "inverter") and pin == "A":
                    following = self.pins[name].get("Y")
                    if following is not None and following not in seen:
                        seen.add(following)
                        frontier.append((following, inversion ^ (what == "inverter")))
        return found


def cone_flops(netlist, net, depth=8):
    """Flops in the fan-in of a net, through combinational cells."""
    sources = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current not in netlist.driver:
                continue
            driver, _pin = netlist.driver[current]
            what = netlist.kind(driver)
            if what == "flop":
                sources.add(driver)
            elif what in ("buffer", "inverter", "other"):
                following += [source for pin, source in netlist.pins[driver].items() if pin not in OUTPUT_PINS]
        frontier = following
    return sources


def first_stages(netlist, sync):
    """Synchronizer flops fed by no other flop of their own synchronizer."""
    groups = defaultdict(set)
    for name in sync:
        groups[name.rsplit(".", 1)[0]].add(name)
    first = set()
    for group in groups.values():
        first.update(name for name in group if not cone_flops(netlist, netlist.pins[name].get("D")) & group)
    return first


def trace(netlist, chain, errors):
    members = []
    lockups = []
    inversion = 0
    clock = None
    pending_lockup = None
    net = f"scan_in[{chain}]"
    limit = len(netlist.master) + 1
    while len(members) + len(lockups) < limit:
        links = netlist.next_links(net)
        if len(links) != 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            if not links:
                errors.append(f"chain {chain}: nothing takes the chain on after {where}")
            else:
                targets = ", ".join(pin if name == "port" else f"{name}/{pin}" for name, pin, _ in links)
                errors.append(f"chain {chain}: {where} forks to {targets}")
            return None
        name, pin, step_inversion = links[0]
        inversion ^= step_inversion
        if name == "port":
            if pin != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: leaves on {pin}")
                return None
            return members, lockups, inversion
        if netlist.kind(name) == "latch":
            lockups.append(name)
            pending_lockup = netlist.clock_root(netlist.pins[name].get("CLK"))
            net = netlist.pins[name].get("Q")
            continue
        if name in members:
            errors.append(f"chain {chain}: loops back to {name}")
            return None
        root = netlist.clock_root(netlist.pins[name].get("CLK"))
        if clock is not None and root != clock and pending_lockup != clock:
            errors.append(f"chain {chain}: passes from {clock} to {root} at {name} without a lockup latch")
        clock = root
        pending_lockup = None
        members.append(name)
        inversion ^= 1
        net = netlist.pins[name].get("QN")
    errors.append(f"chain {chain}: runs longer than the netlist")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--sync", default="*sync*", help="name pattern of synchronizer flops")
    parser.add_argument("--spares", default="spare_*", help="name pattern of spare cells, which no chain takes")
    parser.add_argument("--used", help="record of the spares that an ECO connected, whose flops may join a chain")
    parser.add_argument("--list", help="write every chain's members here")
    parser.add_argument("--plusargs", help="write each chain's length and inversion here")
    args = parser.parse_args()

    try:
        used = read_record(args.used) if args.used else {}
    except (OSError, BadRecord) as error:
        print(f"scan chains: cannot run: {error}", file=sys.stderr)
        return 2

    netlist = Netlist(args.netlist)
    flops = {name for name in netlist.master if netlist.kind(name) == "flop"}
    spares = {name for name in flops if fnmatch.fnmatchcase(name, args.spares)}
    flops -= spares
    sync = {name for name in flops if fnmatch.fnmatchcase(name, args.sync)}
    sync_first = first_stages(netlist, sync)
    used_flops = {name for name in spares if unescape(name) in used}
    shifted = {name for name in used_flops if "SI" in used[unescape(name)]["pins"]}
    print(f"{args.netlist}: {len(flops)} scan flops, {len(sync)} synchronizer flops, "
          f"{len(sync_first)} of them first stages, {len(spares)} spare flops"
          + (f", {len(used_flops)} of them used, {len(shifted)} with a scan input" if used else ""))

    errors = []
    instances = {unescape(name) for name in netlist.master}
    for name in used:
        if name not in instances:
            errors.append(f"recorded spare {name} is not in the netlist")
    chains = [trace(netlist, chain, errors) for chain in range(args.chains)]

    # Lengths and polarity
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'lockups':>7}  last flop")
    for chain, result in enumerate(chains):
        if result is None:
            print(f"{chain:>5} {'-':>6}")
            continue
        members, lockups, inversion = result
        last = members[-1] if members else "-"
        note = " (synchronizer first stage)" if last in sync_first else ""
        polarity = "yes" if inversion else "no"
        print(f"{chain:>5} {len(members):>6} {polarity:>9} {len(lockups):>7}  {last}{note}")
        # A first stage can go metastable, so it must not drive a scan output pin and its wire.
        if last in sync_first:
            errors.append(f"chain {chain} ends on the synchronizer first stage {last}")

    # Every flop on one chain, and the chains balanced
    traced = [result for result in chains if result is not None]
    if len(traced) == args.chains:
        on_chains = [name for members, _, _ in traced for name in members]
        for name in sorted((spares - used_flops) & set(on_chains)):
            errors.append(f"spare flop {name} is on a chain")
        for name in sorted(shifted - set(on_chains)):
            errors.append(f"used spare flop {name} is on no chain, though the record wires its SI")
        missing = flops - set(on_chains)
        if missing:
            errors.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
        if len(on_chains) != len(set(on_chains)):
            errors.append("a scan flop is on more than one chain")
        lengths = [len(members) for members, _, _ in traced]
        print(f"longest {max(lengths)}, shortest {min(lengths)}, total {sum(lengths)}")
        if max(lengths) - min(lengths) > 1:
            errors.append(f"chains differ by {max(lengths) - min(lengths)} flops, more than one")

    if args.list and len(traced) == args.chains:
        with open(args.list, "w") as out:
            for chain, (members, lockups, inversion) in enumerate(chains):
                latches = " ".join(lockups) or "-"
                out.write(f"chain {chain} length {len(members)} inverting {inversion} lockups {latches}\n")
                out.writelines(f"  {name}\n" for name in members)
    if args.plusargs and len(traced) == args.chains:
        with open(args.plusargs, "w") as out:
            for chain, (members, _, inversion) in enumerate(chains):
                out.write(f"+chain{chain}_length={len(members)} +chain{chain}_invert={inversion}\n")

    for error in errors:
        print(f"ERROR: {error}", file=sys.stderr)
    # 3: a rule broken on complete chains, 4: a chain that could not be traced
    if len(traced) != args.chains:
        return 4
    return 3 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
