#!/usr/bin/env python3
"""Cut an OpenSTA SDF of hunza_div down to the cells of the OCC probes' fan-in cone, for Icarus."""
import sys


def unescape(name):
    return name.replace("\\", "")


def for_icarus(line):
    # Icarus splits instance paths at every dot, so escaped dots become colons as in the netlist copy
    return line.replace("\\.", "\\:")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sdf_cone.py WRITTEN_SDF CONE OUTPUT_SDF")
    written, cone_file, output = sys.argv[1:4]
    with open(cone_file) as handle:
        cone = {line.split()[0] for line in handle if line.strip()}

    with open(written) as handle:
        lines = handle.read().split("\n")

    # Blocks: the header up to the first CELL, then one block per CELL
    starts = [index for index, line in enumerate(lines) if line == " (CELL"]
    if not starts:
        sys.exit(f"sdf_cone: no CELL in {written}")
    header = lines[:starts[0]]
    blocks = [lines[start:end] for start, end in zip(starts, starts[1:] + [len(lines)])]
    blocks[-1] = [line for line in blocks[-1] if line != ")" and line.strip()]

    kept = []
    counts = {"cells": 0, "iopath": 0, "cond": 0, "interconnect": 0}
    found = set()
    for block in blocks:
        instance = next((line.strip()[len("(INSTANCE"):-1].strip() for line in block
                         if line.strip().startswith("(INSTANCE")), None)
        if instance is None:
            sys.exit("sdf_cone: CELL without INSTANCE")

        # Top level: wires that end on a cone cell
        if instance == "":
            body = []
            for line in block:
                if line.strip().startswith("(INTERCONNECT"):
                    load = unescape(line.split()[2])
                    if load.rpartition(".")[0] in cone:
                        body.append(line)
                        counts["interconnect"] += 1
                else:
                    body.append(line)
            kept.append(body)
            continue

        if unescape(instance) not in cone:
            continue
        found.add(unescape(instance))
        counts["cells"] += 1

        # Icarus has no timing checks, so the TIMINGCHECK group is left out
        body = []
        in_check = False
        for line in block:
            stripped = line.strip()
            if stripped == "(TIMINGCHECK":
                in_check = True
                continue
            if in_check:
                if stripped == ")":
                    in_check = False
                continue
            if stripped.startswith("(COND"):
                counts["cond"] += 1
            elif stripped.startswith("(IOPATH"):
                counts["iopath"] += 1
            body.append(line)
        kept.append(body)

    missing = sorted(cone - found)
    if missing:
        sys.exit(f"sdf_cone: {len(missing)} cone cells have no CELL entry, first {missing[0]}")

    with open(output, "w") as handle:
        for line in header:
            handle.write(for_icarus(line) + "\n")
        for block in kept:
            for line in block:
                handle.write(for_icarus(line) + "\n")
        handle.write(")\n")
    print(f"cone SDF: {counts['cells']} cells, {counts['iopath']} IOPATH of which {counts['cond']} with COND, "
          f"{counts['interconnect']} INTERCONNECT")


if __name__ == "__main__":
    main()
