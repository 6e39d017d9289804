#!/usr/bin/env python3
"""Hierarchical reference of the one netlist cell that matches a cell type and an instance path."""
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            header = MODULE.match(line)
            if header:
                current = header.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            if line.lstrip().startswith("endmodule"):
                current = None
                continue
            body = INSTANCE.match(line)
            if body and body.group(1) not in KEYWORDS:
                modules[current].append((body.group(1), body.group(2)))
    return modules


def walk(modules, module, trail, found):
    for cell, name in modules.get(module, []):
        if cell in modules:
            walk(modules, cell, trail + [name], found)
        else:
            found.append((cell, trail + [name]))


def reference(trail):
    # An escaped identifier ends at white space, so it keeps a space before the next dot
    return ".".join(name + " " if name.startswith("\\") else name for name in trail)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: netlist_path.py NETLIST TOP CELL_REGEX PATH_REGEX PREFIX")
    netlist, top, cell_pattern, path_pattern, prefix = sys.argv[1:6]
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"netlist_path: module {top} not found in {netlist}")

    found = []
    walk(modules, top, [], found)
    cell_regex = re.compile(cell_pattern)
    path_regex = re.compile(path_pattern)
    matches = [trail for cell, trail in found
               if cell_regex.fullmatch(cell) and path_regex.search(".".join(t.lstrip("\\") for t in trail))]

    if len(matches) != 1:
        names = ", ".join(".".join(t) for t in matches) or "none"
        sys.exit(f"netlist_path: {len(matches)} instances of {cell_pattern} match {path_pattern}: {names}")
    print(prefix + "." + reference(matches[0]))


if __name__ == "__main__":
    main()
