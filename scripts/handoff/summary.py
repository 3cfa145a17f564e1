"""Sign-off summary of a run's report.json as plain text."""

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: summary.py REPORT_JSON OUTPUT")
    with open(sys.argv[1]) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    lines = [
        f"Sign-off summary of {report.get('name', '?')}, signoff {report.get('version', '?')}",
        f"Verdict: {report.get('verdict', '?')}",
        "",
        "Checks",
    ]

    # List every check with its failing items
    for name, check in report.get("checks", {}).items():
        status = check.get("status", "?")
        lines.append(f"  {name:<12} {status}")
        for item in check.get("items", []):
            if item.get("status") not in ("pass", None):
                lines.append(f"      {item.get('name', '')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"      note: {note}")

    # Tabulate slack and clock arrival by mode and corner
    lines += ["", "Slack and mean clock arrival (ns)"]
    lines.append(f"  {'mode':<8} {'corner':<16} {'setup':>8} {'hold':>8} {'core_clk':>9} {'fab_clk':>8}")
    keys = sorted({match.groups() for key in figures
                   if (match := re.match(r"setup_slack_(\w+?)_(\w+_\w+_\w+)_ns$", key))})
    for mode, corner in keys:
        row = [figures.get(f"setup_slack_{mode}_{corner}_ns"), figures.get(f"hold_slack_{mode}_{corner}_ns"),
               figures.get(f"clock_arrival_core_clk_{mode}_{corner}_ns"),
               figures.get(f"clock_arrival_fab_clk_{mode}_{corner}_ns")]
        cells = " ".join(f"{value:>8.3f}" if isinstance(value, (int, float)) else f"{'-':>8}" for value in row)
        lines.append(f"  {mode:<8} {corner:<16} {cells}")

    # Give the other figures as recorded
    lines += ["", "Figures"]
    for key in sorted(figures):
        if re.match(r"(setup_slack|hold_slack|clock_arrival)_\w+_(slow|fast|typ)_", key):
            continue
        value = figures[key]
        text = f"{value:.4f}".rstrip("0").rstrip(".") if isinstance(value, float) else str(value)
        lines.append(f"  {key:<40} {text}")

    lines += ["", "Inputs (sha256)"]
    for path, digest in sorted(report.get("inputs", {}).items()):
        lines.append(f"  {digest}  {path}")

    with open(sys.argv[2], "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: sign-off verdict {report.get('verdict', '?')}, summary in {sys.argv[2]}")


if __name__ == "__main__":
    main()
