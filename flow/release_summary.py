"""Summarizes a make signoff build: each step's status and time, and each level's verdict and figures."""
# Reads BUILD/signoff_build (times.txt and NAME.status) and BUILD/signoff/NAME/report.json, and prints
# reStructuredText tables for the release record. A step without a status, or a level without a
# report, is printed as missing and makes the exit status 1, as does any failed step or a verdict
# other than PASS.
import argparse
import json
import sys
from pathlib import Path

FIGURES = [
    ("setup_slack_ns", "setup slack", 1000.0, "{:+.1f} ps"),
    ("hold_slack_ns", "hold slack", 1000.0, "{:+.1f} ps"),
    ("die_area_um2", "die area", 1.0, "{:,.0f} um2"),
    ("utilisation_pct", "utilization", 1.0, "{:.1f}%"),
    ("placed_cells", "placed cells", 1.0, "{:,.0f}"),
    ("logic_cells", "logic cells", 1.0, "{:,.0f}"),
    ("all_levels_cells", "cells, all levels", 1.0, "{:,.0f}"),
    ("power_mw", "power at TT", 1.0, "{:.2f} mW"),
    ("ir_drop_pct", "static IR drop", 1.0, "{:.2f}%"),
    ("drc_violations", "DRC violations", 1.0, "{:.0f}"),
    ("bench_tone_rate_mtps", "tone rate", 1.0, "{:.2f} M tones/s"),
    ("bench_latency_cycles", "latency", 1.0, "{:.0f} cycles"),
]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", default=["det_tile", "mimo_detector"])
    parser.add_argument("--reports", help="folder of LEVEL.json reports, in place of BUILD/signoff/LEVEL/report.json")
    args = parser.parse_args()
    build = Path(args.build)
    failed = 0

    out = build / "signoff_build"
    times = {}
    order = []
    try:
        for line in (out / "times.txt").read_text().splitlines():
            name, seconds = line.split()
            times[name] = int(seconds)
            order.append(name)
    except (OSError, ValueError) as error:
        print(f"steps: unreadable times ({error})")
        failed += 1
    rows = []
    for name in order:
        try:
            status = (out / f"{name}.status").read_text().strip()
        except OSError:
            status = "missing"
        verdict = "pass" if status == "0" else ("missing" if status == "missing" else f"FAIL ({status})")
        failed += verdict != "pass"
        rows.append((name, verdict, f"{times[name] / 60:.1f}"))
    print(table(("Step", "Result", "Minutes"), rows))
    print()

    rows = []
    for level in args.levels:
        try:
            path = Path(args.reports) / f"{level}.json" if args.reports else build / "signoff" / level / "report.json"
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            print(f"{level}: unreadable report ({error})")
            failed += 1
            continue
        checks = report.get("checks", {})
        passed = sum(1 for check in checks.values() if check.get("status") == "pass")
        na = sum(1 for check in checks.values() if check.get("status") == "n/a")
        bad = [name for name, check in checks.items() if check.get("status") not in ("pass", "n/a")]
        failed += report.get("verdict") != "PASS"
        rows.append((level, "verdict", f"{report.get('verdict')} (release bars: {report.get('release')})"))
        rows.append((level, "checks", f"{passed} pass, {na} n/a, {len(bad)} other" + (f": {', '.join(bad)}" if bad else "")))
        figures = report.get("figures", {})
        for key, label, scale, form in FIGURES:
            if key in figures:
                rows.append((level, label, form.format(figures[key] * scale)))
    print(table(("Level", "Figure", "Value"), rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
