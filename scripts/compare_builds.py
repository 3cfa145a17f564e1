#!/usr/bin/env python3
"""Repeat check of two builds of one commit."""

import hashlib
import json
import re
import sys
from pathlib import Path

# Views written by the flow, in stage order
VIEWS = ["flow/1_synth.v", "flow/final.def", "flow/final.v", "flow/eco.def", "flow/eco.v"]
REPORT = "signoff/rcs_top/report.json"


def digest(path):
    # synthesis notes each cell's source file, whose path names the checkout
    text = path.read_bytes()
    if path.suffix == ".v":
        text = re.sub(rb'\(\* src = "[^"]*" \*\)', b"", text)
    return hashlib.sha256(text).hexdigest()[:16]


def figures(path):
    # run times differ from run to run and say nothing of the design
    report = json.loads(path.read_text())
    return {key: value for key, value in report["figures"].items()
            if not key.endswith("_s") and not key.endswith("_seconds")}


def main():
    if len(sys.argv) != 3:
        print("usage: scripts/compare_builds.py BUILD_A BUILD_B")
        return 2
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    failures = 0

    # compare the stage views byte for byte
    for view in VIEWS:
        a, b = first / view, second / view
        if not a.exists() or not b.exists():
            print(f"compare_builds: {view} missing in {a if not a.exists() else b}")
            failures += 1
            continue
        same = digest(a) == digest(b)
        print(f"{view:24s} {digest(a)} {digest(b)} {'same' if same else 'DIFFERENT'}")
        failures += not same

    # compare the sign-off figures to the last digit
    a, b = first / REPORT, second / REPORT
    if not a.exists() or not b.exists():
        print(f"compare_builds: {REPORT} missing")
        failures += 1
    else:
        figures_a, figures_b = figures(a), figures(b)
        keys = sorted(set(figures_a) | set(figures_b))
        differing = [key for key in keys if figures_a.get(key) != figures_b.get(key)]
        for key in differing:
            print(f"figure {key}: {figures_a.get(key)} against {figures_b.get(key)}")
        print(f"{len(keys)} sign-off figures, {len(differing)} different")
        failures += len(differing)
        verdicts = json.loads(a.read_text())["verdict"], json.loads(b.read_text())["verdict"]
        print(f"verdicts {verdicts[0]} and {verdicts[1]}")

    print("compare_builds: PASS" if failures == 0 else f"compare_builds: FAIL ({failures} differences)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
