#!/usr/bin/env python3
"""Writes a short text excerpt of a sign-off report.json (and the run's closing line from its log, if given)."""
import json
import sys


def main(report_path, out_path, log_path=None):
    with open(report_path) as handle:
        report = json.load(handle)
    lines = [f"Excerpt of {report_path}, written by scripts/report_excerpt.py.", ""]
    verdict = report["verdict"]
    if log_path:
        with open(log_path) as handle:
            closing = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        if closing:
            verdict = f"{verdict} ({closing[-1]})"
    lines.append(f"verdict: {verdict}")
    lines.append("")
    lines.append("checks:")
    for name, check in report["checks"].items():
        lines.append(f"  {name:12s} {check['status']}")
    lines.append("")
    lines.append("items that did not pass:")
    failing = 0
    for name, check in report["checks"].items():
        for item in check.get("items", []):
            if item.get("status") not in ("pass", "n/a"):
                failing += 1
                lines.append(f"  {name}: {item.get('status')} {item.get('name')}: {item.get('text', '')}")
    if not failing:
        lines.append("  none")
    lines.append("")
    lines.append("notes on timing, layout and power:")
    for name in ("slack", "clocks", "electrical", "ir", "drc", "lvs", "routing", "power"):
        for item in report["checks"].get(name, {}).get("items", []):
            lines.append(f"  {name}: {item.get('name')}: {item.get('text', '')[:200]}")
    lines.append("")
    lines.append("figures:")
    for key, value in sorted(report.get("figures", {}).items()):
        lines.append(f"  {key} = {value}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
