"""Pin tables of the integration notes, written from the top's final DEF."""

import argparse
import os
import re
import sys

EDGES = ("west", "north", "east", "south")

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}


class DefError(Exception):
    pass


def tokens_of(statement):
    return re.findall(r'"[^"]*"|\(|\)|[^\s()]+', statement)


def read_point(tokens, position):
    if tokens[position] != "(" or tokens[position + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[position:position + 4])}'")
    return int(tokens[position + 1]), int(tokens[position + 2]), position + 4


# Header and PINS section
def read_def(path):
    design = None
    units = None
    die = None
    declared = None
    statements = []
    current = None
    ended = False

    with open(path) as stream:
        in_pins = False
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    xs = values[0::2]
                    ys = values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"PINS\s+\d+\s*;", text):
                    declared = int(text.split()[1])
                    in_pins = True
                continue

            if text.startswith("END PINS"):
                ended = True
                break
            if not text:
                continue
            if current is None:
                if not text.startswith("- "):
                    raise DefError(f"line {number}: unexpected '{text}' in PINS")
                current = text
            else:
                current += " " + text
            if current.endswith(";"):
                statements.append(current[:-1])
                current = None

    if design is None or units is None or die is None:
        raise DefError("DESIGN, UNITS or DIEAREA missing before PINS")
    if declared is None:
        raise DefError("no PINS section")
    if not ended or current is not None:
        raise DefError("PINS section not terminated")
    if len(statements) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(statements)} found")
    return design, units, die, [parse_pin(statement) for statement in statements]


def parse_pin(statement):
    tokens = tokens_of(statement)
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None

    def new_port():
        entry = {"shapes": [], "location": None}
        pin["ports"].append(entry)
        return entry

    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise DefError(f"pin {pin['name']}: unparsed '{tokens[position]}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword == "NET":
            position += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[position]
            position += 1
        elif keyword == "USE":
            pin["use"] = tokens[position]
            position += 1
        elif keyword == "PORT":
            port = new_port()
        elif keyword == "LAYER":
            if port is None:
                port = new_port()
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            x1, y1, position = read_point(tokens, position)
            x2, y2, position = read_point(tokens, position)
            port["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = new_port()
            x, y, position = read_point(tokens, position)
            orientation = tokens[position]
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: orientation {orientation}")
            position += 1
            port["location"] = (x, y, orientation)
        else:
            raise DefError(f"pin {pin['name']}: unsupported '+ {keyword}'")

    if not pin["ports"]:
        raise DefError(f"pin {pin['name']} has no port")
    for entry in pin["ports"]:
        if not entry["shapes"] or entry["location"] is None:
            raise DefError(f"pin {pin['name']} has a port without a shape or a location")
    return pin


# Placed shapes, edges and centres
def placed_ports(pin, units, die):
    placed = []
    for entry in pin["ports"]:
        x, y, orientation = entry["location"]
        transform = ORIENTATIONS[orientation]
        boxes = []
        for _layer, x1, y1, x2, y2 in entry["shapes"]:
            corners = [transform(x1, y1), transform(x2, y2)]
            boxes.append((min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                          max(c[0] for c in corners) + x, max(c[1] for c in corners) + y))
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)

        distances = {
            "west": left - die[0],
            "east": die[2] - right,
            "south": bottom - die[1],
            "north": die[3] - top,
        }
        edge = min(EDGES, key=lambda side: distances[side])
        if distances[edge] != 0:
            raise DefError(f"pin {pin['name']} does not reach the die edge "
                           f"({distances[edge] / units:.3f} um from the {edge} edge)")

        layers = []
        for shape in entry["shapes"]:
            if shape[0] not in layers:
                layers.append(shape[0])
        placed.append({
            "name": pin["name"],
            "edge": edge,
            "layers": layers,
            "x": (left + right) / 2 / units,
            "y": (bottom + top) / 2 / units,
            "width": (right - left) / units,
            "height": (top - bottom) / units,
        })
    return placed


def along(entry):
    if entry["edge"] in ("west", "east"):
        return -entry["y"]
    return entry["x"]


def across(entry):
    if entry["edge"] in ("west", "east"):
        return entry["x"]
    return entry["y"]


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Runs of contiguous bus bits at one pitch, one row each
def signal_rows(pins, units, die):
    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        if len(pin["ports"]) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(pin['ports'])} ports")
        if pin["direction"] not in DIRECTIONS:
            raise DefError(f"signal pin {pin['name']} has direction {pin['direction']}")
        entry = placed_ports(pin, units, die)[0]
        if len(entry["layers"]) != 1:
            raise DefError(f"signal pin {pin['name']} has shapes on {', '.join(entry['layers'])}")
        entry["direction"] = DIRECTIONS[pin["direction"]]
        entry["base"], entry["index"] = split_bus(pin["name"])
        by_edge[entry["edge"]].append(entry)

    tolerance = 0.5 / units
    rows = []
    for edge in EDGES:
        runs = []
        for entry in sorted(by_edge[edge], key=along):
            run = runs[-1] if runs else None
            joins = (
                run is not None
                and entry["index"] is not None
                and run[-1]["index"] is not None
                and entry["base"] == run[-1]["base"]
                and entry["direction"] == run[-1]["direction"]
                and abs(across(entry) - across(run[0])) < tolerance
            )
            if joins:
                step = entry["index"] - run[-1]["index"]
                pitch = along(entry) - along(run[-1])
                if len(run) == 1:
                    joins = abs(step) == 1
                else:
                    joins = (
                        step == run[1]["index"] - run[0]["index"]
                        and abs(pitch - (along(run[1]) - along(run[0]))) < tolerance
                    )
                # Two layers may alternate along a run, so every bit has the layer of the bit
                # two places before it
                if joins and len(run) >= 2:
                    joins = entry["layers"] == run[-2]["layers"]
            if joins:
                run.append(entry)
            else:
                runs.append([entry])

        for run in runs:
            first = run[0]
            last = run[-1]
            if len(run) == 1:
                name = first["name"]
                pitch = ""
            else:
                name = f"{first['base']}[{first['index']}:{last['index']}]"
                pitch = f"{abs(along(run[1]) - along(run[0])):.3f}"
            layers = []
            for entry in run:
                if entry["layers"][0] not in layers:
                    layers.append(entry["layers"][0])

            def span(key):
                if abs(first[key] - last[key]) < tolerance:
                    return f"{first[key]:.3f}"
                return f"{first[key]:.3f} to {last[key]:.3f}"

            rows.append([name, str(len(run)), first["direction"], edge, ", ".join(layers),
                         span("x"), span("y"), pitch])
    return rows


def supply_rows(pins, units, die):
    rows = []
    for pin in pins:
        for entry in placed_ports(pin, units, die):
            rows.append([pin["name"], entry["edge"], ", ".join(entry["layers"]),
                         f"{entry['x']:.3f}", f"{entry['y']:.3f}",
                         f"{entry['width']:.3f} x {entry['height']:.3f}"])
    rows.sort(key=lambda row: (row[0], EDGES.index(row[1]), float(row[3])))
    return rows


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_tables(design, pins, units, die, run):
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND") and not pin["special"]]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND") or pin["special"]]
    if not signals or not supplies:
        raise DefError(f"{len(signals)} signal and {len(supplies)} supply pins in {design}")

    lines = [
        f".. Generated by scripts/pin_table.py from the routed DEF of {design} (run {run}). "
        "Do not edit: make pin-table writes it again.",
        "",
        ".. pins: signal",
        "",
    ]
    lines += simple_table(["Port", "Bits", "Dir", "Edge", "Layer", "x (um)", "y (um)", "Pitch (um)"],
                          signal_rows(signals, units, die))
    lines += ["", ".. end: signal", "", ".. pins: supply", ""]
    lines += simple_table(["Net", "Edge", "Layer", "x (um)", "y (um)", "Size (um)"],
                          supply_rows(supplies, units, die))
    lines += ["", ".. end: supply"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the top")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        print(f"FAIL {arguments.def_file} not found")
        return 1

    try:
        design, units, die, pins = read_def(arguments.def_file)
        text = write_tables(design, pins, units, die, arguments.run)
    except DefError as error:
        print(f"FAIL {arguments.def_file}: {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"FAIL {arguments.def_file}: unparsed PINS statement ({error})")
        return 1

    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"{len(pins)} pins of {design} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
