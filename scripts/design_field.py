#!/usr/bin/env python3
"""Print one field of the design description, a list item or a NAME=VALUE pair a line."""
import json
import sys

arguments = sys.argv[1:]
optional = arguments[:1] == ["--optional"]
if optional:
    arguments = arguments[1:]
if len(arguments) != 2:
    sys.exit("usage: design_field.py [--optional] DESIGN.json KEY[.KEY]")
path, field = arguments
value = json.load(open(path))
items = [value]
for key in field.split("."):
    items = [item for value in items for item in (value if isinstance(value, list) else [value])]
    if not items or not all(isinstance(item, dict) and key in item for item in items):
        # An optional field that the description leaves out prints nothing.
        if optional and not any(isinstance(item, dict) and key in item for item in items):
            sys.exit(0)
        sys.exit(f"design_field.py: {path} has no {field}")
    items = [item[key] for item in items]

for value in items:
    if isinstance(value, dict):
        for name, setting in value.items():
            print(f"{name}={setting}")
        continue
    for item in value if isinstance(value, list) else [value]:
        print(item)
