#!/usr/bin/env python3
"""Power, cells and setup slack of hunza_div by unit and by cell class, as reStructuredText tables."""

import argparse
import collections
import json
import os
import re
import sys


def fail(message):
    print(f"BREAKDOWN FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in read_lines(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
            if found and cell is not None and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    if "/" in name and name.startswith("u_"):
        return name.split("/", 1)[0]
    return None


FLOP = re.compile(r"^sg13g2_s?df|^sg13g2_dll|^sg13g2_dlh")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
REPAIR = re.compile(r"^(place|hold|fanout|wire|load_slew|max_cap|input|output|rebuffer|split|memory_detour)\d+$")
TRUNK = re.compile(r"^clkbuf_(\d+)_\d+_")


def clock_level(leaf_name):
    if leaf_name.startswith("clkbuf_leaf_"):
        return "leaf buffers (clkbuf_leaf_*)"
    if leaf_name.startswith("delaybuf_"):
        return "delay chains (delaybuf_*)"
    if leaf_name.startswith(("clkbuf_regs_", "clkbuf_0_")):
        return "root buffers (clkbuf_0_*, clkbuf_regs_*)"
    found = TRUNK.match(leaf_name)
    if found:
        level = int(found.group(1))
        return f"trunk level {level} (clkbuf_{level}_*)"
    if leaf_name.startswith("clkbuf_"):
        fail(f"clock buffer {leaf_name} fits no tree level")
    return None


def read_power(path, areas):
    lines = read_lines(path)
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {lines[0]!r}")
    cells = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields in {line!r}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed power in {line!r}")
        if cell not in areas:
            fail(f"{path}:{number}: no Liberty area for {cell}")
        cells.append((name, cell, internal, switching, leakage, total))
    return cells


def classify(name, cell):
    leaf_name = name.rsplit("/", 1)[-1]
    level = clock_level(leaf_name)
    if level:
        return "clock", level
    if PHYSICAL.match(cell):
        return "physical", "fill and antenna cells"
    if cell.startswith("RM_IHPSG13"):
        return "memory", "memories"
    if FLOP.match(cell):
        return "flop", "flip-flops"
    if REPAIR.match(leaf_name):
        return "repair", "repair and hold buffers"
    return "logic", "logic"


def read_synth_netlist(path):
    """Standard cells of every module of 1_synth.v, keyed by the module's unit."""
    per_unit = collections.defaultdict(collections.Counter)
    module = None
    for line in read_lines(path):
        found = re.match(r"^module\s+\\?([^\s(]+)", line)
        if found:
            name = found.group(1)
            if name == "hunza_div":
                module = "top"
            else:
                path_match = re.search(r"\$hunza_div\.(u_[A-Za-z0-9_]+)", name)
                if not path_match:
                    fail(f"{path}: module {name} names no unit")
                module = path_match.group(1)
            continue
        if line.startswith("endmodule"):
            module = None
            continue
        found = re.match(r"^\s+(sg13g2_\w+|RM_IHPSG13\w+)\s+\S+\s*\($", line)
        if found:
            if module is None:
                fail(f"{path}: cell outside a module: {line!r}")
            per_unit[module][found.group(1)] += 1
    if not per_unit:
        fail(f"{path}: no cells parsed")
    return per_unit


def gate_counts(path):
    data = json.load(open(path)) if os.path.isfile(path) else fail(f"missing input {path}")
    counts = collections.Counter()
    for module, stat in data["modules"].items():
        name = module.lstrip("\\")
        if name.startswith("sg13g2_") or name.startswith("RM_IHPSG13"):
            continue
        if name == "hunza_div":
            unit = "top"
        else:
            found = re.search(r"\$hunza_div\.(u_[A-Za-z0-9_]+)", name)
            if not found:
                fail(f"{path}: module {name} names no unit")
            unit = found.group(1)
        for kind, number in stat["num_cells_by_type"].items():
            if kind.startswith("$_") and "FF" not in kind and "LATCH" not in kind and kind != "$_BUF_":
                counts[unit] += number
    return counts


def read_slack(path):
    lines = read_lines(path)
    if lines[0].split("\t") != ["endpoint", "launch", "capture", "slack_ns"]:
        fail(f"{path}: unexpected header {lines[0]!r}")
    ends = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: {len(fields)} fields in {line!r}")
        try:
            slack = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack in {line!r}")
        ends.append((fields[0], fields[1], fields[2], slack))
    return ends


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the run's build folder")
    parser.add_argument("--work", required=True, help="outputs of unit_slack.tcl and arith_share.tcl")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        libraries.append(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib"))
    areas = liberty_areas(libraries)

    power_dir = os.path.join(arguments.build, "signoff", "hunza_div", "power")
    report = os.path.join(arguments.build, "signoff", "hunza_div", "report.json")
    cells = read_power(os.path.join(power_dir, "instances.tsv"), areas)
    signed_power = json.load(open(report))["figures"]["power_mw"] if os.path.isfile(report) else fail(f"missing {report}")
    total_power = sum(cell[5] for cell in cells) * 1e3
    if abs(total_power - signed_power) > 0.001 * signed_power:
        fail(f"instances sum to {total_power:.3f} mW, the sign-off reports {signed_power:.3f} mW")

    # Operator shares per unit, from the coarse netlist
    all_gates = gate_counts(os.path.join(arguments.work, "gates_all.json"))
    shares = {}
    for kind in ("adder", "multiplier", "mux"):
        without = gate_counts(os.path.join(arguments.work, f"gates_{kind}.json"))
        for unit, number in all_gates.items():
            shares.setdefault(unit, {})[kind] = (number - without[unit]) / number if number else 0.0
    for unit in shares:
        if min(shares[unit].values()) < 0 or sum(shares[unit].values()) > 1.0001:
            fail(f"operator shares of {unit} do not add up: {shares[unit]}")

    # By unit and by class on the final netlist
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_class = collections.defaultdict(lambda: collections.Counter())
    for name, cell, internal, switching, leakage, total in cells:
        group, label = classify(name, cell)
        unit = unit_of(name)
        if group == "clock":
            unit = "clock tree"
        elif unit is None:
            unit = "top"
        if group != "physical":
            by_unit[unit]["cells"] += 1
            by_unit[unit]["area"] += areas[cell]
        by_unit[unit]["power"] += total * 1e3
        if group == "logic":
            share = shares.get(unit)
            if share is None:
                fail(f"no operator share for the unit of {name}")
            for kind, label_kind in (("adder", "adders (estimate)"), ("multiplier", "multipliers (estimate)"),
                                     ("mux", "multiplexers and shifters (estimate)")):
                by_class[label_kind]["cells"] += share[kind]
                by_class[label_kind]["area"] += share[kind] * areas[cell]
                by_class[label_kind]["power"] += share[kind] * total * 1e3
            rest = 1.0 - sum(share.values())
            label = "other logic (estimate)"
            by_class[label]["cells"] += rest
            by_class[label]["area"] += rest * areas[cell]
            by_class[label]["power"] += rest * total * 1e3
        else:
            by_class[label]["cells"] += 1
            by_class[label]["area"] += areas[cell]
            by_class[label]["power"] += total * 1e3
            if group == "flop":
                by_class["flip-flops, of which internal"]["power"] += internal * 1e3

    # Setup slack per unit and capture clock, same-domain paths and crossings apart
    ends = read_slack(os.path.join(arguments.work, "slack.tsv"))
    worst = {}
    crossing = {}
    domains = collections.defaultdict(collections.Counter)
    for endpoint, launch, capture, slack in ends:
        unit = unit_of(endpoint) or ("top (ports)" if "/" not in endpoint else "top")
        if capture == "none":
            continue
        if launch == capture:
            key = (unit, capture)
            domains[unit][capture] += 1
            worst[key] = min(worst.get(key, slack), slack)
        else:
            crossing[unit] = min(crossing.get(unit, slack), slack)

    # Logic cells of the synthesized netlist, counted as the first synthesis counted them
    synth = read_synth_netlist(os.path.join(arguments.build, "hunza_div", "1_synth.v"))

    print(f"Read {len(cells)} instances ({total_power:.2f} mW, sign-off {signed_power:.2f} mW), "
          f"{len(ends)} setup endpoints\n")

    units = sorted(set(by_unit) | set(synth) | set(domains), key=lambda unit: -by_unit[unit]["power"])
    rows = []
    for unit in units:
        clocks = sorted(domains[unit], key=lambda clock: -domains[unit][clock])
        slack_text = ", ".join(f"{clock} {worst[(unit, clock)]:+.3f}" for clock in clocks) or "none"
        cross_text = f"{crossing[unit]:+.3f}" if unit in crossing else ""
        rows.append([unit, slack_text, cross_text, f"{by_unit[unit]['cells']:,}", f"{by_unit[unit]['area']:,.0f}",
                     f"{by_unit[unit]['power']:.2f}"])
    rows.append(["total", "", "", f"{sum(u['cells'] for u in by_unit.values()):,}",
                 f"{sum(u['area'] for u in by_unit.values()):,.0f}", f"{total_power:.2f}"])
    table("Power and cells by unit (7_eco, workload, typical) and setup slack (slow, func)",
          ["Unit", "Worst setup slack in domain (ns)", "Worst crossing (ns)", "Cells", "Area (um2)", "Power (mW)"], rows)

    order = [label for label in by_class if label.startswith(("root", "trunk", "leaf", "delay"))]
    order = sorted(order, key=lambda label: (not label.startswith("root"), label.startswith("leaf"),
                                             label.startswith("delay"), label))
    order += ["flip-flops", "flip-flops, of which internal", "memories", "repair and hold buffers", "adders (estimate)",
              "multipliers (estimate)", "multiplexers and shifters (estimate)", "other logic (estimate)",
              "fill and antenna cells"]
    rows = []
    for label in order:
        if label not in by_class:
            fail(f"class {label} is empty")
        entry = by_class[label]
        count = f"{entry['cells']:,.0f}" if entry["cells"] else ""
        area = f"{entry['area']:,.0f}" if entry["area"] else ""
        rows.append([label, count, area, f"{entry['power']:.2f}"])
    table("Power and cells by class (7_eco, workload, typical)", ["Class", "Cells", "Area (um2)", "Power (mW)"], rows)

    rows = []
    totals = collections.Counter()
    for unit in sorted(synth, key=lambda unit: -sum(synth[unit].values())):
        counts = synth[unit]
        standard = sum(number for cell, number in counts.items() if cell.startswith("sg13g2_"))
        buffers = sum(number for cell, number in counts.items() if cell.startswith("sg13g2_buf_"))
        ties = sum(number for cell, number in counts.items() if cell.startswith("sg13g2_tie"))
        flops = sum(number for cell, number in counts.items() if FLOP.match(cell))
        area = sum(number * areas[cell] for cell, number in counts.items() if cell.startswith("sg13g2_"))
        logic = standard - buffers - ties
        totals.update(standard=standard, logic=logic, flops=flops, area=area)
        share = shares.get(unit, {"adder": 0, "multiplier": 0, "mux": 0})
        rows.append([unit, f"{standard:,}", f"{logic:,}", f"{flops:,}", f"{area:,.0f}",
                     f"{share['adder'] * 100:.0f} / {share['multiplier'] * 100:.0f} / {share['mux'] * 100:.0f}"])
    rows.append(["total", f"{totals['standard']:,}", f"{totals['logic']:,}", f"{totals['flops']:,}",
                 f"{totals['area']:,.0f}", ""])
    table("Cells by unit in 1_synth.v", ["Unit", "Standard cells", "Logic cells", "Flip-flops", "Area (um2)",
                                          "Adders / multipliers / muxes (% of gates, estimate)"], rows)


if __name__ == "__main__":
    main()
