"""Power of the clock network and of the rest of the block, from the per-instance table of sign-off's power check."""

import argparse
import csv
import sys
from pathlib import Path

GROUPS = (
    ("clock buffers", lambda name, cell: name.startswith(("clkbuf", "delaybuf")) and not cell.startswith("ICG")),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock dummy loads", lambda name, cell: name.startswith("clkload")),
    ("registers", lambda name, cell: cell.startswith(("SDF", "DFF", "DHL", "DLL"))),
    ("memory macros", lambda name, cell: cell.startswith("fakeregfile")),
    ("hold cells", lambda name, cell: name.startswith("hold")),
    ("repair buffers", lambda name, cell: name.startswith(("load_slew", "wire", "rebuffer", "split"))),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="instances.tsv of sign-off's power check")
    arguments = parser.parse_args()
    if not arguments.table.is_file():
        sys.exit(f"clock_power: FAIL cannot read {arguments.table}")

    totals = {}
    counts = {}
    with arguments.table.open() as source:
        reader = csv.DictReader(source, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"clock_power: FAIL {arguments.table} lacks the columns {sorted(missing)}")
        for row in reader:
            name, cell = row["instance"], row["cell"]
            group = next((label for label, test in GROUPS if test(name, cell)), "other logic")
            totals[group] = totals.get(group, 0.0) + float(row["total_w"])
            counts[group] = counts.get(group, 0) + 1
    if not counts.get("clock buffers"):
        sys.exit("clock_power: FAIL no clock buffers in the table")

    order = [label for label, _ in GROUPS] + ["other logic"]
    for group in order:
        print(f"{group:18s} {counts.get(group, 0):8d} cells {1e3 * totals.get(group, 0.0):8.3f} mW")
    network = sum(totals.get(group, 0.0) for group in ("clock buffers", "clock gates", "clock dummy loads"))
    print(f"{'clock network':18s} {'':14s} {1e3 * network:8.3f} mW")
    print(f"{'total':18s} {sum(counts.values()):8d} cells {1e3 * sum(totals.values()):8.3f} mW")


if __name__ == "__main__":
    main()
