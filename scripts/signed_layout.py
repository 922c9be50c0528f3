#!/usr/bin/env python3
"""Tie a layout to the sign-off run that judged it: the run's report must name the layout's files by content."""
import hashlib
import json
import sys

VERDICTS = ("PASS", "OPEN")


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        sys.exit(f"signed_layout.py: cannot read {path}: {error.strerror}")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signed_layout.py REPORT.json LAYOUT_FILE...")
    report_path, layouts = sys.argv[1], sys.argv[2:]
    try:
        report = json.load(open(report_path))
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"signed_layout.py: no sign-off verdict and inputs in {report_path} ({error})")
    if verdict not in VERDICTS:
        sys.exit(f"signed_layout.py: {report_path} says SIGNOFF {verdict}; hand-off needs {' or '.join(VERDICTS)}")

    # The run names its inputs by their paths under its own checkout, so they are matched by content.
    judged = {sha: path for path, sha in inputs.items()}
    for layout in layouts:
        sha = digest(layout)
        if sha not in judged:
            sys.exit(f"signed_layout.py: {report_path} did not judge {layout} (sha256 {sha[:12]})")
        print(f"layout {layout}, sha256 {sha[:12]}, judged as {judged[sha]}")
    print(f"sign-off {report_path}: SIGNOFF {verdict}, {len(report.get('checks', {}))} checks")


if __name__ == "__main__":
    main()
