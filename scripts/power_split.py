#!/usr/bin/env python3
# Power split of a sign-off run
# Usage: scripts/power_split.py build/signoff/NAME
# Prints sign-off's power figures by group (clock tree, registers, logic, memories), then the
# split by unit from its per-instance table (scripts/power_units.py, held to the same total).

import json
import os
import subprocess
import sys

GROUPS = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock tree"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "logic"),
    ("macro_power_mw", "memories"),
    ("leakage_power_mw", "leakage (in the above)"),
    ("workload_ns", "window (ns)"),
    ("workload_energy_nj", "energy (nJ)"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_split.py SIGNOFF_RUN_FOLDER")
    run = sys.argv[1]

    # read sign-off's figures
    try:
        with open(os.path.join(run, "report.json")) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"power_split: FAIL (no figures in {run}: {error})")
    missing = [name for name, _ in GROUPS if name not in figures]
    if missing:
        sys.exit(f"power_split: FAIL (no {', '.join(missing)} in {run}/report.json)")
    print(f"power_split: {run}")
    for name, label in GROUPS:
        unit = "" if name.endswith(("_ns", "_nj")) else " mW"
        print(f"{label:<24}{figures[name]:12.3f}{unit}")
    print()
    sys.stdout.flush()

    # split by unit
    units = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_units.py")
    table = os.path.join(run, "power", "instances.tsv")
    status = subprocess.call([sys.executable, units, table, str(figures["power_mw"])])
    if status:
        sys.exit("power_split: FAIL (power_units.py failed)")
    print("power_split: PASS")


if __name__ == "__main__":
    main()
