"""Run-time edits of a flat netlist for the broken cases of the netlist simulations."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Netlist, cone_flops, trace  # noqa: E402


def chain(netlist, number):
    errors = []
    result = trace(netlist, number, errors)
    if result is None:
        sys.exit(f"chain {number} of the given netlist does not trace: {errors}")
    return result[0]


def instance_span(text, name):
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\((.*?)\)\s*;", text, re.S)
    if match is None:
        sys.exit(f"no instance {name}")
    return match.span(1)


def connect(text, name, pin, net):
    """Text with one pin of an instance moved to another net."""
    start, end = instance_span(text, name)
    pattern = r"\." + pin + r"\s*\(\s*(?:\\\S+\s+|[^()\\])*?\s*\)"
    body, count = re.subn(pattern, lambda _match: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def add_cell(text, declaration, instance):
    """Text with a wire and a cell added at the end of the module."""
    at = text.rindex("endmodule")
    return text[:at] + f" wire {declaration};\n {instance}\n" + text[at:]
