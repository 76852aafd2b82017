#!/usr/bin/env python3
"""Record of a release sign-off run: verdict, checks, figures and checksums of the hand-off views."""

import argparse
import hashlib
import json
import pathlib
import sys

# Hand-off views by role
VIEW_FILES = [
    ("layout", "{design}.gds"),
    ("abstract", "{design}.lef"),
    ("timing model, slow", "{design}_SS.lib"),
    ("timing model, typical", "{design}_TT.lib"),
    ("timing model, fast", "{design}_FF.lib"),
    ("early timing model, slow", "{design}_SS_early.lib"),
    ("early timing model, typical", "{design}_TT_early.lib"),
    ("early timing model, fast", "{design}_FF_early.lib"),
    ("netlist", "{design}.v"),
    ("parasitics, slow", "{design}_SS.spef"),
    ("parasitics, typical", "{design}_TT.spef"),
    ("parasitics, fast", "{design}_FF.spef"),
    ("constraints, functional", "{design}.sdc"),
    ("constraints, scan shift", "{design}_shift.sdc"),
    ("macro map", "{design}_macros.rst"),
]

# Figures of the record, with their unit and scale from sign-off's own unit
FIGURES = [
    ("setup_slack_func_SS_ns", "setup slack, func, slow", "ps", 1000),
    ("setup_slack_func_TT_ns", "setup slack, func, typical", "ps", 1000),
    ("setup_slack_func_FF_ns", "setup slack, func, fast", "ps", 1000),
    ("hold_slack_func_SS_ns", "hold slack, func, slow", "ps", 1000),
    ("hold_slack_func_TT_ns", "hold slack, func, typical", "ps", 1000),
    ("hold_slack_func_FF_ns", "hold slack, func, fast", "ps", 1000),
    ("setup_slack_shift_SS_ns", "setup slack, shift, slow", "ps", 1000),
    ("hold_slack_shift_FF_ns", "hold slack, shift, fast", "ps", 1000),
    ("clock_latency_ns", "clock insertion, core_clk, slow", "ps", 1000),
    ("clock_skew_ns", "clock skew", "ps", 1000),
    ("port_skew_ns", "port register skew", "ps", 1000),
    ("clock_slew_ps", "worst register clock pin slew", "ps", 1),
    ("power_mw", "power", "mW", 1),
    ("ir_drop_pct", "IR drop", "%", 1),
    ("logic_cells", "logic cells", "", 1),
    ("placed_cells", "placed cells", "", 1),
    ("die_area_um2", "die area", "um2", 1),
    ("die_aspect_ratio", "die aspect ratio", "", 1),
    ("utilisation_pct", "utilization", "%", 1),
    ("drc_violations", "DRC violations", "", 1),
    ("router_violations", "router violations", "", 1),
    ("bench_event_latency_cycles", "event latency", "cycles", 1),
    ("bench_spread_deltas_per_cycle", "spread throughput", "deltas a cycle", 1),
    ("bench_hot_queue_deltas_per_cycle", "hot-queue throughput", "deltas a cycle", 1),
    ("lines_percent", "line coverage", "%", 1),
    ("branches_percent", "branch coverage", "%", 1),
    ("mutants_percent", "mutants caught", "%", 1),
]


def fail(message):
    sys.exit(f"release_record: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    if float(value).is_integer() and abs(value) >= 100:
        return f"{int(value):,}"
    return f"{value:.4g}" if abs(value) < 10 else f"{value:,.1f}"


def table(heading, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--views", required=True, help="folder of the built hand-off views")
    parser.add_argument("--design", default="occupancy_monitor")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True, help="how the run was made, for the record's heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = json.loads(pathlib.Path(args.report).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    for key in ("verdict", "release", "checks", "figures", "inputs"):
        if key not in report:
            fail(f"{args.report} has no '{key}'")
    if report["release"] is not True:
        fail(f"{args.report} is not from a run with the release bars")

    # Checks by status
    by_status = {}
    for name, check in report["checks"].items():
        by_status.setdefault(check.get("status", "missing"), []).append(name)
    if "missing" in by_status:
        fail(f"checks without a status: {by_status['missing']}")

    # Figures
    figure_rows = []
    for key, title, unit, scale in FIGURES:
        if key not in report["figures"]:
            fail(f"{args.report} has no figure {key}")
        figure_rows.append((title, number(report["figures"][key] * scale), unit, f"``{key}``"))

    # Views
    views = pathlib.Path(args.views)
    view_rows = []
    for role, pattern in VIEW_FILES:
        path = views / pattern.format(design=args.design)
        if not path.is_file():
            fail(f"no view {path}")
        view_rows.append((role, f"``{path.name}``", f"{path.stat().st_size:,}", f"``{sha256(path)}``"))

    # Inputs that sign-off hashed and that are built views, which must be the ones checksummed above
    for name, digest in report["inputs"].items():
        built = pathlib.Path(name)
        if built.parent.name == "views" and built.parent.parent.name == args.design:
            match = [row for row in view_rows if row[1] == f"``{built.name}``"]
            if match and match[0][3] != f"``{digest}``":
                fail(f"{built.name} changed after the sign-off run read it")

    lines = [
        f".. Generated by scripts/release_record.py from the sign-off report and the views of {args.run}.",
        "",
        f"Release sign-off of ``{report['top']}``",
        "=" * (len(report["top"]) + 24),
        "",
        f"Sign-off {report['version']} with the release bars, on {args.run} at commit ``{args.commit}``:"
        f" SIGNOFF {report['verdict']}.",
        "",
    ]
    order = {"pass": 0, "fail": 1}
    for status in sorted(by_status, key=lambda name: (order.get(name, 2), name)):
        names = ", ".join(sorted(by_status[status]))
        lines.append(f"Checks {status.replace('_', ' ')} ({len(by_status[status])}): {names}.")
        lines.append("")
    if report.get("not_run"):
        lines += [f"Not run: {', '.join(report['not_run'])}.", ""]
    lines += ["Figures", "-------", "", ".. table::", ""]
    lines += ["   " + line for line in table(("figure", "value", "unit", "sign-off name"), figure_rows)]
    lines += ["", "Hand-off views", "--------------", "", "SHA-256 of the views that the release build wrote.", "",
              ".. table::", ""]
    lines += ["   " + line for line in table(("view", "file", "bytes", "SHA-256"), view_rows)]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"release_record: SIGNOFF {report['verdict']}, {len(view_rows)} views, written to {args.out}")
    return 0 if report["verdict"] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
