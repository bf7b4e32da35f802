#!/usr/bin/env python3
"""Canonical net names for the synthesized netlist."""

# Yosys names the nets that ABC creates in an order that follows the memory
# layout of the run, which changes with the length of the build and temporary
# folder paths. The logic and the cell names stay the same, but placement
# reads the nets in file order, so two builds of one commit placed apart.
# Each such net is therefore named after the cell pin that drives it, and
# attributes, whose place also follows that order, are dropped.

import argparse
import re
import sys

PRIVATE = re.compile(r"^\\?(?:.*\.)?n\d+$")
DECLARATION = re.compile(r"^  wire (\S+) ;$|^  wire (n\d+);$")
CELL_START = re.compile(r"^  (\S+) (\S+)\s+\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
TOKEN = re.compile(r"\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?")


def output_pins(liberty_files):
    outputs = {}
    for name in liberty_files:
        cell = None
        pin = None
        with open(name) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def tokens(expression):
    # Escaped names end at a space; keep it, so that replacements stay exact
    return [match.group(0).strip() for match in TOKEN.finditer(expression + " ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    # Drop attributes
    kept = []
    for line in lines:
        if re.match(r"^\s*\(\*.*\*\)\s*$", line):
            continue
        if "(*" in line:
            sys.exit(f"error: attribute inside a statement: {line.strip()}")
        kept.append(line)
    lines = kept

    # Find the private wires and every wire name
    private = set()
    names = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            name = match.group(1) or match.group(2)
            names.add(name)
            if PRIVATE.match(name):
                private.add(name)
    print(f"canonical netlist: {len(private)} private nets of {len(names)} single wires")

    # Find each private net's driving pin, else its first load
    drivers = {}
    loads = {}
    cell = None
    cell_type = None
    for number, line in enumerate(lines):
        match = CELL_START.match(line)
        if match:
            cell_type, cell = match.group(1), match.group(2)
            if cell_type not in outputs:
                sys.exit(f"error: line {number + 1}: cell type {cell_type} is in no Liberty file")
            continue
        if line.startswith("  );"):
            cell = None
            continue
        match = PIN.match(line)
        if not match:
            continue
        if cell is None:
            sys.exit(f"error: line {number + 1}: pin outside a cell")
        pin, expression = match.groups()
        for index, token in enumerate(tokens(expression)):
            if token not in private:
                continue
            key = (cell.lstrip("\\"), pin, index)
            if pin in outputs[cell_type]:
                drivers.setdefault(token, []).append(key)
            else:
                loads.setdefault(token, []).append(key)

    # Name each net after that pin
    renames = {}
    for name in sorted(private):
        if len(drivers.get(name, [])) > 1:
            sys.exit(f"error: net {name} has {len(drivers[name])} drivers")
        if name in drivers:
            cell_name, pin, index = drivers[name][0]
            suffix = ""
        elif name in loads:
            cell_name, pin, index = min(loads[name])
            suffix = "_load"
        else:
            sys.exit(f"error: net {name} connects to no cell")
        new = f"\\{cell_name}_{pin}{index if index else ''}{suffix}"
        if new in names or new in renames.values():
            sys.exit(f"error: new name {new} for {name} is taken")
        renames[name] = new

    # Rewrite the names and sort the renamed declarations
    def rename_line(line):
        def swap(match):
            token = match.group(0)
            stripped = token.strip()
            if stripped in renames:
                return renames[stripped] + (" " if token.endswith(" ") else "")
            return token
        return TOKEN.sub(swap, line)

    result = []
    declarations = []
    first = None
    for line in lines:
        match = DECLARATION.match(line)
        if match and (match.group(1) or match.group(2)) in renames:
            if first is None:
                first = len(result)
            declarations.append(f"  wire {renames[match.group(1) or match.group(2)]} ;")
            continue
        if PIN.match(line):
            line = rename_line(line)
        result.append(line)
    if first is not None:
        result[first:first] = sorted(declarations)

    # Any private name left is a line this script did not read
    leftover = [line for line in result if any(token in private for token in tokens(line))]
    if leftover:
        sys.exit(f"error: {len(leftover)} lines keep an old net name, first: {leftover[0].strip()}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(result))
    print(f"canonical netlist: {len(renames)} nets renamed, wrote {args.output}")


if __name__ == "__main__":
    main()
