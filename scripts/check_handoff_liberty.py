#!/usr/bin/env python3
"""A level's timing model against the timing of its netlist at the same ports and corner.

Clock-to-output arcs of either edge are read at the SDC's output load and compared with the
latest arrival at each output, and setup and recovery arcs with each input's window, both
from scripts/handoff_port_timing.tcl. Hold arcs are not compared.
"""

import argparse
import bisect
import pathlib
import re
import sys


def blocks(text, keyword):
    """(argument, body) of each 'keyword(argument) { body }' group at any depth."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        at = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if brace is None:
                raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        yield match.group(1), text[match.end():at - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def table_value(body, names, load):
    """The larger of the tables that the arc has among names (rise and fall), read at the load."""
    found = [(name, table) for name in names for _, table in blocks(body, name)]
    if not found:
        raise ValueError(f"arc without {' or '.join(names)}")
    return max(one_table(name, table, load) for name, table in found)


def one_table(name, table, load):
    """A table of one variable, or a scalar, at the load."""
    values = numbers(re.search(r"values\s*\(([^)]*)\)", table).group(1))
    index = re.search(r"index_1\s*\(([^)]*)\)", table)
    if index is None:
        if len(values) != 1:
            raise ValueError(f"{name} has no index and {len(values)} values")
        return values[0]
    points = numbers(index.group(1))
    if len(points) != len(values) or len(points) < 2:
        raise ValueError(f"{name} has {len(points)} index points and {len(values)} values")
    at = min(max(bisect.bisect_left(points, load), 1), len(points) - 1)
    low, high = points[at - 1], points[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def read_model(path, load):
    """{(kind, port, clock port, edge): value} for clocked output arcs and setup and recovery arcs of either edge."""
    arcs = {}
    for port, body in blocks(path.read_text(), "pin"):
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if kind is None or related is None:
                continue
            if kind.group(1) in ("rising_edge", "falling_edge"):
                value = table_value(timing, ("cell_rise", "cell_fall"), load)
                edge = "rise" if kind.group(1) == "rising_edge" else "fall"
                arcs[("output", port, related.group(1), edge)] = value
            elif kind.group(1) in ("setup_rising", "recovery_rising", "setup_falling", "recovery_falling"):
                value = table_value(timing, ("rise_constraint", "fall_constraint"), load)
                edge = "rise" if kind.group(1).endswith("_rising") else "fall"
                key = ("input", port, related.group(1), edge)
                arcs[key] = max(value, arcs.get(key, value))
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, type=pathlib.Path)
    parser.add_argument("--ports", required=True, type=pathlib.Path, help="from handoff_port_timing.tcl")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    timed = {}
    load = None
    for number, line in enumerate(args.ports.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("load", "output", "input"):
            raise ValueError(f"{args.ports}:{number}: cannot read {line!r}")
        kind, port, clock, edge, value = fields
        if kind == "load":
            load = float(value)
        else:
            key = (kind, port, clock, edge)
            timed[key] = max(float(value), timed.get(key, float("-inf")))
    if load is None or not timed:
        raise ValueError(f"{args.ports}: no load or no port timing")
    model = read_model(args.model, load)

    failures = []
    lines = []
    largest = {}
    for key in sorted(set(timed) | set(model)):
        kind, port, clock, edge = key
        if key not in model:
            failures.append(f"{kind} {port}: timed from the {edge} edge of {clock} in the netlist, no arc in the model")
            continue
        if key not in timed:
            failures.append(f"{kind} {port}: arc from the {edge} edge of {clock} in the model, no such path in the netlist")
            continue
        difference = (model[key] - timed[key]) * 1000
        if abs(difference) > abs(largest.get(kind, (0.0,))[0]):
            largest[kind] = (difference, port)
        lines.append(f"{kind:<7}{port:<22}{clock:<6}{edge:<5}{model[key]:>10.4f}{timed[key]:>10.4f}{difference:>9.1f}")
        if abs(difference) > args.tolerance_ps:
            failures.append(f"{kind} {port}: model {model[key]:.4f} ns, netlist {timed[key]:.4f} ns")

    summary = [f"{args.model.name}: {len(lines)} arcs against the netlist at {load:g} pF, tolerance {args.tolerance_ps:g} ps"]
    for kind in ("output", "input"):
        count = sum(1 for line in lines if line.startswith(kind))
        difference, port = largest.get(kind, (0.0, "-"))
        summary.append(f"  {kind}s: {count}, largest difference {difference:.1f} ps at {port}")
    summary.extend(f"FAIL {failure}" for failure in failures)
    summary.append("FAIL" if failures else "PASS")
    header = f"{'kind':<7}{'port':<22}{'clock':<6}{'edge':<5}{'model':>10}{'netlist':>10}{'diff ps':>9}"
    args.report.write_text("\n".join(summary + ["", header] + lines) + "\n")
    print("\n".join(summary[:20]))
    if len(failures) > 17:
        print(f"... {len(failures) - 17} more in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_handoff_liberty: {error}", file=sys.stderr)
        sys.exit(1)
