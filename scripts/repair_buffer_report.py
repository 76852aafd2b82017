"""Tables of the repair buffer census: by kind and stage, cause, unit and net class, with their power, the
repair lines of the stage logs and the buffers that synthesis had placed on the same nets."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

STAGES = ["3_3_place", "4_cts", "5_1_grt", "7_1_eco", "7_2_eco", "7_eco"]
KINDS = ["load_slew", "wire", "rebuffer", "split", "fanout", "fanout_tree"]
VERDICTS = ["over a limit", "margin only", "within limits"]
LOG_LINES = {
    "RSZ-0034": ("slew", r"Found (\d+) slew violations"),
    "RSZ-0035": ("fanout", r"Found (\d+) fanout violations"),
    "RSZ-0036": ("capacitance", r"Found (\d+) capacitance violations"),
    "RSZ-0037": ("long wires", r"Found (\d+) long wires"),
    "RSZ-0038": ("design buffers", r"Inserted (\d+) buffers in \d+ nets"),
    "RSZ-0040": ("timing buffers", r"Inserted (\d+) buffers"),
    "RSZ-0045": ("timing buffers", r"Inserted (\d+) buffers"),
    "RSZ-0059": ("removed", r"Removed (\d+) buffers"),
}


def fail(message):
    print(f"repair_buffer_report: FAIL {message}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{1e3 * value:.3f}"


# Stage logs
def log_counts(logs):
    counts = {}
    for stage in STAGES + ["7_3_eco"]:
        path = logs / f"{stage}.log"
        if not path.is_file():
            fail(f"no log {path}")
        found = collections.Counter()
        wire_length = ""
        for line in path.read_text(errors="replace").splitlines():
            match = re.search(r"\[INFO (RSZ-\d+)\] (.*)", line)
            if not match:
                continue
            code, text = match.groups()
            if code == "RSZ-0058":
                wire_length = text
            if code in LOG_LINES:
                field, pattern = LOG_LINES[code]
                number = re.search(pattern, text)
                if number:
                    found[field] += int(number.group(1))
        counts[stage] = (found, wire_length)
    return counts


# Synthesis netlist: pin connections and the nets that feed a buffer
def synthesis(netlist):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    text = netlist.read_text()
    pins = {}
    buffer_inputs = collections.defaultdict(list)
    buffer_outputs = {}
    buffers = collections.Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.strip().lstrip("\\").replace(" ", "")
                       for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        pins[name] = connections
        if master.startswith("BUF"):
            buffers[master] += 1
            buffer_inputs[connections.get("A", "")].append(name)
            buffer_outputs[name] = connections.get("Y", "")
    if not buffers and not pins:
        fail(f"no cells read from {netlist}")
    return pins, buffer_inputs, buffer_outputs, buffers


def synthesis_tree(net, buffer_inputs, buffer_outputs):
    count = 0
    pending = [net]
    while pending:
        for name in buffer_inputs.get(pending.pop(), []):
            count += 1
            pending.append(buffer_outputs[name])
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--census", type=Path, required=True, help="reports folder of the census session")
    parser.add_argument("--power", type=Path, required=True, help="per-instance power of the final layout")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--logs", type=Path, required=True, help="log folder of the build")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    buffers = read_tsv(options.census / "repair_buffers.tsv")
    nets = {row["net"]: row for row in read_tsv(options.census / "repair_nets.tsv")}
    if not buffers or not nets:
        fail("census tables are empty")

    # Power of each buffer
    power = {}
    if not options.power.is_file():
        fail(f"no power table {options.power}")
    with options.power.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = row
    total_power = sum(float(row["total_w"]) for row in power.values())
    for row in buffers:
        if row["buffer"] not in power:
            fail(f"no power for {row['buffer']}")
        entry = power[row["buffer"]]
        row["total"] = float(entry["total_w"])
        row["own"] = float(entry["internal_w"]) + float(entry["leakage_w"])
        net = nets.get(row["root"])
        if net is None:
            fail(f"buffer {row['buffer']} on net {row['root']}, which the census does not list")
        for field in ("unit", "class", "limit", "serves", "fanout", "wire_um"):
            row[field] = net[field]
        # Setup repair's buffers serve timing, whatever the net's limits say
        if row["kind"] in ("rebuffer", "split"):
            row["cause"] = "setup repair"
        else:
            row["cause"] = f"{net['limit']}, {net['serves']}"

    # Synthesis
    pins, buffer_inputs, buffer_outputs, synthesis_buffers = synthesis(options.netlist)
    for net in nets.values():
        driver = net["driver"]
        if "/" in driver:
            instance, pin = driver.rsplit("/", 1)
            synthesis_net = pins.get(instance, {}).get(pin)
        else:
            synthesis_net = driver
        net["in_synthesis"] = synthesis_net is not None
        net["synthesis_buffers"] = synthesis_tree(synthesis_net, buffer_inputs, buffer_outputs) if synthesis_net else 0

    out = []
    total = len(buffers)
    out.append(f"Repair buffers: {total} on {len(nets)} nets, "
               f"{milliwatts(sum(row['total'] for row in buffers))} mW of the block's {milliwatts(total_power)} mW")

    # Kind and stage
    rows = []
    for kind in KINDS:
        chosen = [row for row in buffers if row["kind"] == kind]
        if not chosen:
            continue
        by_stage = collections.Counter(row["stage"] for row in chosen)
        rows.append([kind] + [by_stage.get(stage, 0) for stage in STAGES] + [len(chosen),
                    milliwatts(sum(row["total"] for row in chosen))])
    by_stage = collections.Counter(row["stage"] for row in buffers)
    rows.append(["total"] + [by_stage.get(stage, 0) for stage in STAGES] + [total,
                milliwatts(sum(row["total"] for row in buffers))])
    out += ["", "By kind and stage", table(["kind"] + STAGES + ["total", "mW"], rows)]

    # Stage logs
    counts = log_counts(options.logs)
    rows = []
    for stage in STAGES + ["7_3_eco"]:
        found, wire_length = counts[stage]
        rows.append([stage, found["slew"], found["capacitance"], found["fanout"], found["long wires"],
                     found["design buffers"], found["timing buffers"], found["removed"],
                     wire_length or "none"])
    out += ["", "Repair lines of the stage logs",
            table(["stage", "slew", "cap", "fanout", "long wires", "design buffers", "timing buffers",
                   "removed", "RSZ-0058"], rows)]
    place_found = counts["3_3_place"][0]
    expected = place_found["design buffers"] + place_found["timing buffers"] - place_found["removed"]
    out.append(f"3_3_place log: {expected} repair buffers left after the stage's repairs")

    # Cause
    def group_rows(key, order=None, chosen_rows=None):
        groups = collections.defaultdict(list)
        for row in chosen_rows if chosen_rows is not None else buffers:
            groups[key(row)].append(row)
        names = order or sorted(groups, key=lambda name: -len(groups[name]))
        result = []
        for name in names:
            chosen = groups.get(name, [])
            if not chosen:
                continue
            net_count = len({row["root"] for row in chosen})
            verdicts = collections.Counter(row["limit"] for row in chosen)
            result.append([name, net_count, len(chosen)] + [verdicts.get(verdict, 0) for verdict in VERDICTS] +
                          [milliwatts(sum(row["total"] for row in chosen)),
                           milliwatts(sum(row["own"] for row in chosen))])
        return result

    headers = ["nets", "buffers", "over a limit", "margin only", "within limits", "mW", "mW own"]
    out += ["", "By cause (net with its buffers removed at the final layout, slow corner)",
            table(["limit, serves"] + headers,
                  group_rows(lambda row: row["cause"]))]
    out += ["", "By kind and cause", table(["kind"] + headers, group_rows(lambda row: row["kind"], KINDS))]
    design = [row for row in buffers if row["kind"] in ("load_slew", "wire")]
    out += ["", "By stage and cause, load_slew and wire only",
            table(["stage"] + headers, group_rows(lambda row: row["stage"], STAGES, design))]
    out += ["", "By unit", table(["unit"] + headers, group_rows(lambda row: row["unit"]))]
    out += ["", "By net class", table(["class"] + headers, group_rows(lambda row: row["class"]))]

    # Fanout and wire of the nets by verdict
    rows = []
    for verdict in VERDICTS:
        chosen = [net for net in nets.values() if net["limit"] == verdict]
        if not chosen:
            continue
        fanouts = sorted(int(net["fanout"]) for net in chosen)
        wires = sorted(float(net["wire_um"]) for net in chosen)
        per_net = sorted(int(net["buffers"]) for net in chosen)
        rows.append([verdict, len(chosen), statistics.median(fanouts), fanouts[int(0.9 * (len(fanouts) - 1))],
                     f"{statistics.median(wires):.0f}", f"{wires[int(0.9 * (len(wires) - 1))]:.0f}",
                     statistics.median(per_net), max(per_net)])
    out += ["", "Nets by verdict",
            table(["verdict", "nets", "fanout p50", "fanout p90", "wire um p50", "wire um p90",
                   "buffers p50", "buffers max"], rows)]

    # Drive strength of the drivers of the nets over a limit
    over = [net for net in nets.values() if net["limit"] == "over a limit"]
    strengths = collections.Counter()
    for net in over:
        match = re.search(r"x(\d+p\d+|\d+)\w*_ASAP7", net["driver_master"])
        strengths[f"x{match.group(1)}" if match else net["driver_master"]] += 1
    out += ["", "Drive strength of the drivers of the nets over a limit (final masters)",
            table(["strength", "nets"], [[name, count] for name, count in strengths.most_common(8)])]

    # Largest nets
    rows = []
    for net in sorted(nets.values(), key=lambda net: -int(net["buffers"]))[:12]:
        rows.append([net["source"] or net["driver"], net["class"], net["fanout"], net["wire_um"], net["buffers"],
                     net["limit"]])
    out += ["", "Nets with the most repair buffers",
            table(["source", "class", "fanout", "wire um", "buffers", "verdict"], rows)]

    # Synthesis
    place = [row for row in buffers if row["stage"] == "3_3_place"]
    on_buffered = [row for row in place if nets[row["root"]]["synthesis_buffers"] > 0]
    buffered_nets = {row["root"] for row in on_buffered}
    outside = [net for net in nets.values() if not net["in_synthesis"]]
    out += ["", "Synthesis",
            "buffers in the netlist: " + ", ".join(f"{master} {count}" for master, count in
                                                   synthesis_buffers.most_common()),
            f"3_3_place repair buffers on nets that synthesis had buffered: {len(on_buffered)} of {len(place)}, "
            f"on {len(buffered_nets)} nets, which held "
            f"{sum(nets[name]['synthesis_buffers'] for name in buffered_nets)} synthesis buffers",
            f"nets whose driver is not in the netlist: {len(outside)}"]
    verdicts = collections.Counter(row["limit"] for row in on_buffered)
    out.append("their verdicts: " + ", ".join(f"{verdict} {verdicts.get(verdict, 0)}" for verdict in VERDICTS))

    options.out.write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
