#!/usr/bin/env python3
"""Copy of an SRAM wrapper whose macro clock gate is held open (held_open) or enabled without the clear sweep (no_clear)."""
import re
import sys

ENABLES = {"held_open": "1'b1", "no_clear": "ce"}

mode, source, target = sys.argv[1:4]
if mode not in ENABLES:
    sys.exit(f"gate_enable_broken.py: mode is one of {', '.join(ENABLES)}, not {mode}")
text = open(source).read()
pattern = re.compile(r"(\.enable\s*\()port_ce(\))")
if len(pattern.findall(text)) != 1:
    sys.exit(f"gate_enable_broken.py: {source} does not connect the gate's enable to port_ce exactly once")
open(target, "w").write(pattern.sub(lambda match: match.group(1) + ENABLES[mode] + match.group(2), text))
print(f"{target}: gate enable {ENABLES[mode]}")
