#!/usr/bin/env python3
"""Cells of each unit from the synthesis report (synth_stat.txt) of one level."""

import argparse
import collections
import re
import signal
import sys

# Buffers and ties are left out of the logic count, as in the specification's cell figures
NOT_LOGIC = re.compile(r"sg13g2_(buf_|tiehi|tielo)")
FLOP = re.compile(r"sg13g2_s?df")


def read_modules(path):
    """Cell counts by type for every module section of the report."""
    modules = collections.OrderedDict()
    module = None
    listing = False
    with open(path) as report:
        for line in report:
            header = re.match(r"=== (\S+)", line)
            if header:
                if header.group(1) == "design":
                    break
                module = header.group(1)
                modules[module] = collections.Counter()
                listing = False
                continue
            if module is None:
                continue
            if re.match(r"\s+\d+\s+\S+\s+cells$", line):
                listing = True
            elif re.match(r"\s+\d+\s+\S+\s+submodules$", line):
                listing = False
            elif listing:
                cell = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+)$", line)
                if cell:
                    modules[module][cell.group(2)] += int(cell.group(1))
    if not modules:
        sys.exit(f"{path}: no module sections")
    return modules


def unit_of(module, depth):
    """The instance path of a module's unit, depth levels below the top."""
    path = module.split("$", 1)[1] if "$" in module else module
    parts = path.split(".")
    if len(parts) == 1:
        return parts[0] + " (own)"
    return ".".join(parts[: depth + 1])


def counts(cells):
    logic = sum(n for name, n in cells.items() if not NOT_LOGIC.match(name))
    flops = sum(n for name, n in cells.items() if FLOP.match(name))
    return logic, sum(cells.values()), flops


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    units = collections.OrderedDict()
    whole = collections.Counter()
    for module, cells in read_modules(args.report).items():
        units.setdefault(unit_of(module, args.depth), collections.Counter()).update(cells)
        whole.update(cells)

    print(f"{'unit':<52} {'logic':>7} {'cells':>7} {'flops':>6}")
    for unit, cells in sorted(units.items(), key=lambda item: -counts(item[1])[0]):
        print(f"{unit:<52} {counts(cells)[0]:>7} {counts(cells)[1]:>7} {counts(cells)[2]:>6}")
    print(f"{'total':<52} {counts(whole)[0]:>7} {counts(whole)[1]:>7} {counts(whole)[2]:>6}")


if __name__ == "__main__":
    main()
