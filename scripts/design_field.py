#!/usr/bin/env python3
"""Print one field of the design description, a list item a line."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: design_field.py DESIGN.json KEY[.KEY]")
value = json.load(open(sys.argv[1]))
items = [value]
for key in sys.argv[2].split("."):
    items = [item for value in items for item in (value if isinstance(value, list) else [value])]
    if not items or not all(isinstance(item, dict) and key in item for item in items):
        sys.exit(f"design_field.py: {sys.argv[1]} has no {sys.argv[2]}")
    items = [item[key] for item in items]
for value in items:
    for item in value if isinstance(value, list) else [value]:
        print(item)
