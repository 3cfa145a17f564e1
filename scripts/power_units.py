#!/usr/bin/env python3
# Power by unit
# Usage: scripts/power_units.py build/signoff/NAME/power/instances.tsv [total_mw]
# Sums sign-off's per-instance power by the first level of hierarchy. Clock tree buffers
# (clkbuf_*, clkload*) stand at the top level, named after the nets they drive, and get a
# row of their own. With total_mw
# given (sign-off's power_mw), the sum must agree with it within 0.1%.

import csv
import sys


def kind_of(instance, cell):
    if any(part.startswith(("clkbuf_", "clkload")) for part in instance.split("/")):
        return "clock tree"
    if cell.startswith("RM_IHPSG13"):
        return "memories"
    if "dfrbp" in cell or "dllrq" in cell:
        return "registers"
    if "lgcp" in cell:
        return "clock gates"
    return "logic"


def unit_of(instance, kind):
    if kind == "clock tree":
        return "clock tree"
    if "/" not in instance:
        return "top level"
    return instance.split("/", 1)[0]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: power_units.py INSTANCES_TSV [TOTAL_MW]")

    # read the instances
    kinds = ["registers", "logic", "clock gates", "memories", "clock tree"]
    units = {}
    count = 0
    with open(sys.argv[1], newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f"power_units: FAIL (no column {', '.join(sorted(missing))})")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_units: FAIL (unreadable line {rows.line_num})")
            kind = kind_of(row["instance"], row["cell"])
            unit = units.setdefault(unit_of(row["instance"], kind), dict.fromkeys(kinds, 0.0))
            unit[kind] += watts * 1e3
            count += 1
    if count == 0:
        sys.exit("power_units: FAIL (no instance)")

    # print the table, largest unit first
    total = sum(sum(unit.values()) for unit in units.values())
    print(f"power_units: {count} instances, {total:.3f} mW")
    print(f"{'unit':<14}" + "".join(f"{kind:>13}" for kind in kinds) + f"{'total':>11}{'share':>8}")
    for name, unit in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        unit_total = sum(unit.values())
        print(f"{name:<14}" + "".join(f"{unit[kind]:13.3f}" for kind in kinds)
              + f"{unit_total:11.3f}{100 * unit_total / total:7.1f}%")
    print(f"{'all':<14}" + "".join(f"{sum(u[kind] for u in units.values()):13.3f}" for kind in kinds)
          + f"{total:11.3f}")

    # hold the sum to sign-off's total
    if len(sys.argv) == 3:
        expected = float(sys.argv[2])
        if abs(total - expected) > 1e-3 * expected:
            sys.exit(f"power_units: FAIL (sum {total:.3f} mW, sign-off gives {expected:.3f} mW)")
    print("power_units: PASS")


if __name__ == "__main__":
    main()
