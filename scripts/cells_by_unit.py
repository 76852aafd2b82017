#!/usr/bin/env python3
# Cells and cell area by design unit, for the synthesized netlist and the final layout of a build
#
# python3 scripts/cells_by_unit.py --rtl rtl --lef A.lef B.lef --liberty MACRO.lib --build BUILD --stage 7_eco
#     --run TEXT --out OUT.rst

import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

TOP = "occupancy_monitor"
SYNTH_STAGE = "1_synth"
TOP_ROW = ()

# Clock gates are one cell each and stay in the unit that instantiates them
FOLDED_MODULES = {"clock_gate"}
UNIT_DEPTH = 2

# Cells the flow adds, by the names its tools give them
ADDED_CLASSES = [
    ("port", re.compile(r"(input|output)\d+")),
    ("hold", re.compile(r"(hold|hold_pin_)\d*")),
    ("repair", re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|clone|fanout)\d*|fanout_tree_\d+_\d+_\d+")),
    ("clock", re.compile(r"(clkbuf_|clknet_|delaybuf_|clkload\d).*")),
    ("scan_out", re.compile(r"scan_out_buffer_\d+")),
]
UNIT_CLASSES = ["kept", "scan", "resized", "repair", "hold", "tie"]
GLOBAL_CLASSES = ["clock", "port", "scan_out", "unknown"]
PHYSICAL_CLASSES = ["tap", "filler"]
TITLES = {
    "kept": "as synthesized",
    "scan": "scan flops",
    "resized": "resized",
    "repair": "repair buffers",
    "hold": "hold buffers",
    "tie": "ties",
    "removed": "removed",
    "clock": "clock tree",
    "port": "port buffers",
    "scan_out": "scan-out buffers",
    "unknown": "unknown",
    "tap": "taps",
    "filler": "fillers",
}


def fail(message):
    print("cells_by_unit: " + message, file=sys.stderr)
    sys.exit(1)


# LEF masters
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": 0.0, "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(re.sub(r"\[\d+\]$", "", pin))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        fail("no masters in the LEF files")
    return masters


# RTL hierarchy
def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced parentheses in the RTL")


def identifiers(expression, constants):
    words = re.findall(r"(?<![\w$'])[A-Za-z_]\w*", expression)
    return [word for word in words if word not in constants]


def read_rtl(folder):
    sources = {}
    for path in sorted(Path(folder).glob("*.sv")):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            sources[match.group(1)] = match.group(2)
    if TOP not in sources:
        fail(f"no module {TOP} in {folder}")

    modules = {}
    for name, body in sources.items():
        ports = {}
        for match in re.finditer(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?"
                                 r"((?:\[[^\]]*\]\s*)*)(\w+)", body):
            ports[match.group(3)] = match.group(1)
        constants = set(re.findall(r"\b(?:parameter|localparam|genvar)\s+(?:int\s+|integer\s+)?(\w+)", body))
        constants |= set(re.findall(r"\bgenvar\s+(\w+)", body))

        blocks = [(match.start(), match.group(1), match.group(2))
                  for match in re.finditer(r"\b(begin|end)\b(?:\s*:\s*(\w+))?", body)]
        instances = []
        for match in re.finditer(r"\b(" + "|".join(sorted(sources)) + r")\b\s*(#\s*\()?", body):
            position = balanced(body, match.end() - 1) if match.group(2) else match.end()
            header = re.match(r"\s*(\w+)\s*\(", body[position:])
            if not header:
                continue
            ports_start = position + header.end() - 1
            port_text = body[ports_start + 1:balanced(body, ports_start) - 1]
            connections = {}
            for port in re.finditer(r"\.(\w+)\s*\(", port_text):
                connections[port.group(1)] = port_text[port.end():balanced(port_text, port.end() - 1) - 1]

            # Generate blocks around the instance; a loop's copies share one path
            stack = []
            for block_start, word, label in blocks:
                if block_start > match.start():
                    break
                if word == "end":
                    stack.pop()
                elif label is None:
                    stack.append(None)
                else:
                    before = body[max(0, block_start - 400):block_start]
                    loop = re.search(r"\bfor\s*\((?:[^()]|\([^()]*\))*\)\s*$", before)
                    stack.append(label + "[*]" if loop else label)
            path = tuple(label for label in stack if label) + (header.group(1),)
            instances.append({"module": match.group(1), "path": path, "connections": connections})
        modules[name] = {"ports": ports, "constants": constants, "instances": instances}
    return modules


class Hierarchy:
    def __init__(self, modules):
        self.modules = modules
        self.nodes = {TOP_ROW: {"module": TOP, "parent": None, "connections": {}}}
        self.children = collections.defaultdict(list)
        self.rows = [TOP_ROW]
        self.expand(TOP, TOP_ROW, 1)
        self.row_set = set(self.rows)
        self.longest = max(map(len, self.nodes))
        self.cache = {}

    def expand(self, module, prefix, depth):
        for instance in self.modules[module]["instances"]:
            path = prefix + instance["path"]
            connections = instance["connections"]
            self.nodes[path] = {"module": instance["module"], "parent": prefix, "connections": connections}
            self.children[prefix].append(path)
            if instance["module"] not in FOLDED_MODULES and depth <= UNIT_DEPTH:
                self.rows.append(path)
            self.expand(instance["module"], path, depth + 1)

    def row_of(self, path):
        while path not in self.row_set:
            path = self.nodes[path]["parent"] if path in self.nodes else path[:-1]
        return path

    def common(self, paths):
        paths = [self.row_of(path) for path in paths]
        common = paths[0]
        for path in paths[1:]:
            length = 0
            while length < min(len(common), len(path)) and common[length] == path[length]:
                length += 1
            common = common[:length]
        return self.row_of(common)

    def driven_in(self, scope, signal):
        """Instances in scope whose outputs drive signal; when none does, the owners of signal in scope."""
        key = (scope, signal)
        if key not in self.cache:
            self.cache[key] = {scope}
            found = set()
            constants = self.modules[self.nodes[scope]["module"]]["constants"]
            for child in self.children[scope]:
                ports = self.modules[self.nodes[child]["module"]]["ports"]
                for port, expression in self.nodes[child]["connections"].items():
                    if ports.get(port) == "output" and signal in identifiers(expression, constants):
                        found.add(child)
            self.cache[key] = found or self.owners(scope, signal)
        return self.cache[key]

    def owners(self, node, signal):
        """A register named after a unit's input port belongs to whichever unit drives that port."""
        module = self.nodes[node]["module"]
        if node == TOP_ROW or self.modules[module]["ports"].get(signal) != "input":
            return {node}
        parent = self.nodes[node]["parent"]
        constants = self.modules[self.nodes[parent]["module"]]["constants"]
        found = set()
        for word in identifiers(self.nodes[node]["connections"].get(signal, ""), constants):
            found |= self.driven_in(parent, word)
        return found or {parent}

    def row_by_name(self, name):
        """Row of a cell whose name keeps its RTL path, or None for a generated name."""
        if re.fullmatch(r"_\d+_", name):
            return None
        parts = [re.sub(r"\[\d+\]$", "[*]", part) for part in name.split(".")]
        for length in range(min(len(parts) - 1, self.longest), -1, -1):
            node = tuple(parts[:length])
            if node not in self.nodes:
                continue
            signal = re.match(r"[A-Za-z_]\w*", parts[length])
            if length == len(parts) - 1 and signal:
                if node == TOP_ROW:
                    return self.common(self.driven_in(TOP_ROW, signal.group(0)))
                return self.common(self.owners(node, signal.group(0)))
            return self.row_of(node)
        return None

    def copies(self, row, names):
        if not any(part.endswith("[*]") for part in row):
            return 1
        pattern = re.compile(r"\.".join(re.escape(part).replace(r"\[\*\]", r"\[(\d+)\]") for part in row) + r"\.")
        return len({match.groups() for match in map(pattern.match, names) if match})


# Netlists
def read_netlist(path, masters):
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        master = match.group(1)
        if master not in masters:
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            fail(f"{path}: master {master} is in none of the LEF files")
        name = match.group(2).lstrip("\\")
        # A macro's bus pins take a concatenation of nets
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)", match.group(3)):
            for net in nets.strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if net and "'" not in net:
                    pins.append((pin, net))
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_def_components(path):
    if not Path(path).is_file():
        fail(f"no layout {path}")
    components = {}
    expected = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif expected is not None:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if expected is None:
        fail(f"no COMPONENTS in {path}")
    if len(components) != expected:
        fail(f"{path}: {len(components)} components read, {expected} declared")
    return components


# Units by connectivity
def neighbours(cells, masters):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        outputs = masters[master]["outputs"]
        for pin, net in pins:
            (drivers if pin in outputs else loads)[net].append(name)
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, sources in drivers.items():
        for source in sources:
            fanout[source].update(loads.get(net, ()))
            for load in loads.get(net, ()):
                fanin[load].add(source)
    return fanout, fanin


def nearest(seeds, open_cells, step):
    """Rows of the nearest seeds that each open cell reaches by step."""
    found = {name: {row} for name, row in seeds.items()}
    frontier = list(seeds)
    while frontier:
        reached = collections.defaultdict(set)
        for name in frontier:
            for other in step[name]:
                if other in open_cells and other not in found:
                    reached[other] |= found[name]
        found.update(reached)
        frontier = list(reached)
    return {name: found[name] for name in open_cells if name in found}


def attribute(hierarchy, cells, masters, seeds, open_cells):
    """A generated cell goes to the unit of the nearest named cells it drives. Where they lie in more than one
    unit and the nearest named cells that drive it lie in just one of those, it goes there, and otherwise to the
    units' common parent. A cell that drives no named cell goes by its drivers alone."""
    fanout, fanin = neighbours(cells, masters)
    loads = nearest(seeds, open_cells, fanin)
    sources = nearest(seeds, open_cells, fanout)
    rows = dict(seeds)
    how = dict.fromkeys(seeds, "name")
    for name in open_cells:
        by_load = loads.get(name, set())
        by_source = sources.get(name, set())
        if len(by_load) == 1:
            rows[name], how[name] = next(iter(by_load)), "load"
        elif by_load and len(by_load & by_source) == 1:
            rows[name], how[name] = next(iter(by_load & by_source)), "both"
        elif by_load:
            rows[name], how[name] = hierarchy.common(by_load), "common"
        elif by_source:
            rows[name], how[name] = hierarchy.common(by_source), "source"
        else:
            rows[name], how[name] = TOP_ROW, "none"
    return rows, how


# Classes in the final layout
def final_class(name, master, synth_cells, masters):
    kind = masters[master]["class"]
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "filler"
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if name in synth_cells:
        before = synth_cells[name][0]
        if before == master:
            return "kept"
        if before.startswith("DFF") and master.startswith("SDF"):
            return "scan"
        return "resized"
    for kind, pattern in ADDED_CLASSES:
        if pattern.fullmatch(name):
            return kind
    return "unknown"


# Flow reports
def report_value(path, key):
    if not Path(path).is_file():
        fail(f"no report {path}")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == key:
            return float(words[1])
    fail(f"no '{key}' in {path}")


def synth_stat(path):
    if not Path(path).is_file():
        fail(f"no synthesis statistics {path}")
    text = Path(path).read_text()
    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", text, re.M)
    chip = re.search(r"^\s*Chip area for module .*?:\s*([\d.]+)", text, re.M)
    if not cells or not chip:
        fail(f"no cell count or chip area in {path}")
    return int(cells.group(1)), float(chip.group(1))


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


# reStructuredText
def table(header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]

    def line(row):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(header), rule] + [line(row) for row in lines] + [rule])


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def cells_text(count):
    return number(count) + (" cell" if count == 1 else " cells")


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=115)


def row_title(path):
    return TOP + ", top level" if path == TOP_ROW else ".".join(path)


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area by design unit")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the macros' views, for their Liberty area")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="7_eco")
    parser.add_argument("--run", required=True, help="the run that made the build, as the table names it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    stage = arguments.stage
    masters = read_lefs(arguments.lef)
    hierarchy = Hierarchy(read_rtl(arguments.rtl))

    # Synthesized netlist
    synth_cells = read_netlist(build / f"{SYNTH_STAGE}.v", masters)
    named = {}
    for name in synth_cells:
        row = hierarchy.row_by_name(name)
        if row is not None:
            named[name] = row
    synth_rows, synth_how = attribute(hierarchy, synth_cells, masters, named, set(synth_cells) - set(named))

    # Final layout: instances from the DEF, connections from the netlist, which leaves out taps and fillers
    components = read_def_components(build / f"{stage}.def")
    final_cells = read_netlist(build / f"{stage}.v", masters)
    for name, master in components.items():
        if master not in masters:
            fail(f"{stage}.def: master {master} is in none of the LEF files")
    for name, (master, _) in final_cells.items():
        if components.get(name) != master:
            fail(f"{name} is {master} in {stage}.v but {components.get(name)} in {stage}.def")
    classes = {name: final_class(name, master, synth_cells, masters) for name, master in components.items()}
    missing = [name for name, kind in classes.items() if kind not in ("tap", "filler") and name not in final_cells]
    if missing:
        fail(f"{len(missing)} cells of {stage}.def are not in {stage}.v, such as {missing[0]}")

    # Each tie carries the name of the cell it holds
    seeds = {}
    for name, kind in classes.items():
        if name in synth_rows:
            seeds[name] = synth_rows[name]
        elif kind == "tie":
            seeds[name] = hierarchy.row_by_name(name) or TOP_ROW
    # Port buffers pass the units on to the hold buffers ahead of them, but stay out of the units
    open_cells = {name for name, kind in classes.items() if kind in ("repair", "hold", "port")}
    final_rows, final_how = attribute(hierarchy, final_cells, masters, seeds, open_cells)

    # Tallies
    synth_count = collections.Counter()
    synth_area = collections.Counter()
    for name, (master, _) in synth_cells.items():
        synth_count[synth_rows[name]] += 1
        synth_area[synth_rows[name]] += masters[master]["area"]
    final_count = collections.Counter()
    final_area = collections.Counter()
    by_class = collections.defaultdict(collections.Counter)
    global_count = collections.Counter()
    global_area = collections.Counter()
    for name, master in components.items():
        kind = classes[name]
        if kind in UNIT_CLASSES:
            row = final_rows[name]
            final_count[row] += 1
            final_area[row] += masters[master]["area"]
            by_class[row][kind] += 1
        else:
            global_count[kind] += 1
            global_area[kind] += masters[master]["area"]
    for name in synth_cells:
        if name not in components:
            by_class[synth_rows[name]]["removed"] += 1
    totals = collections.Counter()
    for counts in by_class.values():
        totals.update(counts)
    unknown = sorted(name for name, kind in classes.items() if kind == "unknown")

    # Agreement with the flow's own counts
    flow_synth, flow_synth_area = synth_stat(build / "synth_stat.txt")
    macro_liberty = liberty_areas(arguments.liberty)
    synth_liberty_area = 0.0
    for master, _ in synth_cells.values():
        if masters[master]["class"].startswith("BLOCK"):
            if master not in macro_liberty:
                fail(f"no Liberty area for the macro {master}")
            synth_liberty_area += macro_liberty[master]
        else:
            synth_liberty_area += masters[master]["area"]
    flow_cells = int(report_value(build / "reports" / f"{stage}.txt", "cells"))
    flow_area = report_value(build / "reports" / f"{stage}.txt", "cell_area_um2")
    core = [master for master in components.values() if masters[master]["class"] == "CORE"]
    core_area = sum(masters[master]["area"] for master in core)
    macros = sum(1 for master in components.values() if masters[master]["class"].startswith("BLOCK"))
    problems = []
    if len(synth_cells) != flow_synth:
        problems.append(f"synthesis: {len(synth_cells)} cells here, {flow_synth} in the synthesis statistics")
    if abs(synth_liberty_area - flow_synth_area) > 0.05 + 1e-6 * flow_synth_area:
        problems.append(f"synthesis: {synth_liberty_area:.1f} um2 here with the macros' Liberty area, "
                        f"{flow_synth_area:.1f} um2 in the synthesis statistics")
    if len(core) != flow_cells:
        problems.append(f"{stage}: {len(core)} cells here, {flow_cells} in the stage report")
    if abs(core_area - flow_area) > 0.05 + 1e-6 * flow_area:
        problems.append(f"{stage}: {core_area:.1f} um2 here, {flow_area:.1f} um2 in the stage report")
    if sum(synth_count.values()) != len(synth_cells):
        problems.append("the synthesis rows do not add up to the netlist")
    if sum(final_count.values()) + sum(global_count.values()) != len(components):
        problems.append(f"the {stage} rows do not add up to the layout")
    for row, counts in by_class.items():
        if synth_count[row] != counts["kept"] + counts["scan"] + counts["resized"] + counts["removed"]:
            problems.append(f"{row_title(row)}: the synthesized cells do not add up")

    # Tables
    unit_lines = []
    origin_lines = []
    for row in hierarchy.rows:
        unit_lines.append([row_title(row), hierarchy.copies(row, synth_cells), number(synth_count[row]),
                           area(synth_area[row]), number(final_count[row]), area(final_area[row])])
        origin_lines.append([row_title(row)] + [number(by_class[row][kind]) for kind in UNIT_CLASSES + ["removed"]])
    for kind in GLOBAL_CLASSES:
        unit_lines.append([TITLES[kind], "", "0", "0.0", number(global_count[kind]), area(global_area[kind])])
    logic_count = sum(final_count.values()) + sum(global_count[kind] for kind in GLOBAL_CLASSES)
    logic_area = sum(final_area.values()) + sum(global_area[kind] for kind in GLOBAL_CLASSES)
    unit_lines.append(["total without taps and fillers", "", number(len(synth_cells)),
                       area(sum(synth_area.values())), number(logic_count), area(logic_area)])
    for kind in PHYSICAL_CLASSES:
        unit_lines.append([TITLES[kind], "", "0", "0.0", number(global_count[kind]), area(global_area[kind])])
    physical_area = sum(global_area[kind] for kind in PHYSICAL_CLASSES)
    unit_lines.append(["total", "", number(len(synth_cells)), area(sum(synth_area.values())),
                       number(len(components)), area(logic_area + physical_area)])
    if logic_count != len(final_cells):
        problems.append(f"{logic_count} cells without taps and fillers, {len(final_cells)} in {stage}.v")
    origin_lines.append(["total"] + [number(totals[kind]) for kind in UNIT_CLASSES + ["removed"]])
    agreement = table(
        ["figure", "this file", "flow", "flow's source"],
        [["synthesized cells", number(len(synth_cells)), number(flow_synth), "synthesis statistics"],
         ["synthesized area (um2)", area(sum(synth_area.values())), area(flow_synth_area), "synthesis statistics"],
         [f"{stage} cells", number(len(core)), number(flow_cells), f"stage report of {stage}"],
         [f"{stage} area (um2)", area(core_area), area(flow_area), f"stage report of {stage}"]])

    # Placement of each cell in its unit
    placed_synth = collections.Counter(synth_how.values())
    placed_final = collections.Counter(how for name, how in final_how.items()
                                       if classes.get(name) in ("repair", "hold", "tie") and name not in synth_cells)
    placement = table(
        ["cells placed", "synthesized", "added by the flow"],
        [[text, number(placed_synth[how]), number(placed_final[how])] for how, text in [
            ("name", "by name"),
            ("load", "by the named cells they drive"),
            ("both", "by their named drivers, among several such units"),
            ("common", "in the common parent of several such units"),
            ("source", "by their named drivers alone"),
            ("none", "at the top level, with no named neighbour")]])

    if unknown:
        unknown_text = (f"{cells_text(len(unknown))} of the layout fit no known class, such as "
                        + ", ".join(f"``{name}``" for name in unknown[:5]) + ".")
    else:
        unknown_text = "No cell of the layout is of an unknown class."

    introduction = paragraph(f"""This file is generated by ``scripts/cells_by_unit.py`` with ``make cells-table``
        from {arguments.run}. It compares the synthesized netlist (``{SYNTH_STAGE}.v``) with the final layout of
        stage ``{stage}`` (``{stage}.def`` and ``{stage}.v``). Edits are lost when it is generated again.""")
    units = paragraph(f"""The units are the RTL instances of ``{TOP}`` and the units inside them, with the
        copies of a generate loop in one row. A unit's row counts the cells outside its sub-units, and the top
        level counts the cells of no unit. Areas are LEF footprints in um2.""")
    method = paragraph("""Synthesis flattens the design. Flops, clock gates and macros keep their RTL path, so
        they go to their unit by name. A flop named after a unit's input port goes to the unit that drives the
        port, and a flop named after a top-level signal to the unit that drives the signal. The logic gates get
        generated names, and each of them goes to the unit of the nearest named cells it drives. Where those lie
        in several units, the gate goes to the one among them that also holds its nearest named drivers, or else
        to the units' common parent. In the layout, the cells kept from synthesis stay in their unit and each
        tie goes with the cell it holds, whose name it carries. The repair and hold buffers are placed like the
        generated gates, and the port buffers pass the units on to the hold buffers ahead of them.""")
    origin = paragraph("""A scan flop is a synthesized flop that the scan stage swapped for its scan twin, and a
        resized cell is one that has another size or threshold voltage than synthesis chose. The removed cells are
        the synthesized buffers, which the scan stage takes out ahead of placement, and the synthesized tie
        cells, whose loads each get a tie of their own at placement.""")
    footer = paragraph(f"""The synthesis statistics take the macros' Liberty area, which is
        {area(sum(synth_area.values()) - synth_liberty_area)} um2 less in all than their LEF footprint. The stage
        report counts only the standard cells of LEF class CORE, so it leaves out
        the {number(macros)} macros, the {number(totals['tie'])} ties, the {number(global_count['tap'])} taps and
        the {number(global_count['filler'])} fillers of the {number(len(components))} cells of the layout.""")

    text = f"""Cells by design unit
====================

{introduction}

{units}

Cells and area
--------------

{table(["unit", "copies", "synthesized", "area", stage, "area"], unit_lines)}

{paragraph("The clock tree, the port and scan-out buffers, the taps and the fillers belong to no unit. "
           + unknown_text)}

Origin of the final cells
-------------------------

{origin}

{table(["unit"] + [TITLES[kind] for kind in UNIT_CLASSES + ["removed"]], origin_lines)}

Units of the generated cells
----------------------------

{method}

{placement}

Agreement with the flow
-----------------------

{agreement}

{footer}
"""
    if problems:
        fail("; ".join(problems) + f"; {arguments.out} not written")
    Path(arguments.out).write_text(text)
    print(f"cells_by_unit: wrote {arguments.out}")


if __name__ == "__main__":
    main()
