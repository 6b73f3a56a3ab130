#!/usr/bin/env python3
"""Short excerpt of a whole sign-off run for a run record.

Reads the report.json that `signoff run` wrote for each revision and prints
each check's status, item count and time, then every item that did not
pass with the command's own text, then the named figures. It judges
nothing: the verdict printed is the one in report.json. A missing file, an
unreadable report or a report without checks is an error (exit 1).

    scripts/run_statuses.py --run runAA \
        --report base build/signoff/cowbird_enc/report.json \
        --report revision build/signoff/cowbird_enc_eco/report.json
"""
import argparse
import json
import sys

FIGURES = (
    "synth_cells", "placed_cells", "utilisation_pct", "power_mw",
    "router_violations", "bench_segment_cycles", "bench_lanes",
)


def excerpt(label, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"error: {path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks or "verdict" not in report:
        raise SystemExit(f"error: {path}: no checks or no verdict")
    lines = [f"{label}, {report.get('name', '?')} (report.json, signoff {report.get('version', '?')},"
             f" release {'yes' if report.get('release') else 'no'})"]
    misses = []
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        count = f"{passed} of {len(items)} items passed" if items else "no items"
        lines.append(f"  {check.get('status', '?').upper():5} {name:12} {count}, {check.get('seconds', 0):.0f} s")
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")
        for item in items:
            if item.get("status") != "pass":
                misses.append(f"  {name}:{item.get('name')}  {item.get('status')}: {item.get('text', '')}")
    lines.append(f"  verdict: {report['verdict']}")
    if report.get("not_run"):
        lines.append(f"  not run: {', '.join(report['not_run'])}")
    lines.append("  items not passed:" if misses else "  items not passed: none")
    lines.extend(misses)
    figures = report.get("figures", {})
    shown = [f"{name} {figures[name]:g}" for name in FIGURES if name in figures]
    if shown:
        lines.append("  figures: " + ", ".join(shown))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="run name for the heading")
    parser.add_argument("--report", nargs=2, action="append", metavar=("LABEL", "REPORT_JSON"), required=True)
    args = parser.parse_args()
    out = [f"Run {args.run}: statuses from each sign-off's report.json (scripts/run_statuses.py)", ""]
    for label, path in args.report:
        out.extend(excerpt(label, path))
        out.append("")
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
