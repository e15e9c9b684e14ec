"""A level's LEF abstract against its final layout: every pin's shapes, and obstructions over all metal.

Run as: openroad -python -exit -threads 1 scripts/check_handoff_lef.py --db LEVEL.odb --lef LEVEL.lef
"""

import argparse
import sys

import odb


def rect_text(layer, rect):
    return f"{layer} ({rect[0]} {rect[1]}) ({rect[2]} {rect[3]})"


def box_rect(box, dx=0, dy=0):
    return (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def layer_name(box):
    layer = box.getTechLayer()
    return layer.getName() if layer else None


def covered(shape, rects):
    """Whether the union of rects covers shape, all as (x0, y0, x1, y1). Rects come largest first,
    since nearly every shape lies inside one obstruction."""
    x0, y0, x1, y1 = shape
    if x0 >= x1 or y0 >= y1:
        return True
    for r in rects:
        if r[0] <= x0 and r[1] <= y0 and r[2] >= x1 and r[3] >= y1:
            return True
    near = [r for r in rects if r[0] < x1 and r[2] > x0 and r[1] < y1 and r[3] > y0]
    xs = sorted({x0, x1, *[min(max(r[0], x0), x1) for r in near], *[min(max(r[2], x0), x1) for r in near]})
    ys = sorted({y0, y1, *[min(max(r[1], y0), y1) for r in near], *[min(max(r[3], y0), y1) for r in near]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if left == right or bottom == top:
                continue
            if not any(r[0] <= left and r[2] >= right and r[1] <= bottom and r[3] >= top for r in near):
                return False
    return True


def via_boxes(via, x, y):
    """(layer, rect) of each box of a via placed at (x, y)."""
    return [(layer_name(box), box_rect(box, x, y)) for box in via.getBoxes()]


def placed_via(shape):
    """A wire's via, placed so that its boxes fill the shape's bounding box."""
    via = shape.getTechVia() or shape.getVia()
    boxes = via.getBoxes()
    x = shape.xMin() - min(box.xMin() for box in boxes)
    y = shape.yMin() - min(box.yMin() for box in boxes)
    return via_boxes(via, x, y)


class Metal:
    """Each shape of the layout on a routing layer, held to the abstract's rectangles on that layer
    as it is found. Sources are named only for the first uncovered shapes."""

    def __init__(self, routing, blocked):
        self.routing = routing
        self.blocked = {layer: sorted(rects, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True)
                        for layer, rects in blocked.items()}
        self.counts = {}
        self.uncovered = {}
        self.examples = []

    def add(self, layer, rect, kind, source):
        if layer not in self.routing:
            return
        self.counts[layer] = self.counts.get(layer, 0) + 1
        if not covered(rect, self.blocked.get(layer, [])):
            self.uncovered[layer] = self.uncovered.get(layer, 0) + 1
            if len(self.examples) < 20:
                self.examples.append(f"{rect_text(layer, rect)} of {kind} {source.getName()} is not covered in the LEF")

    def add_box(self, box, kind, source, transform=None):
        if box.isVia():
            x, y = box.getViaXY()
            boxes = via_boxes(box.getTechVia() or box.getBlockVia(), x, y)
        else:
            boxes = [(layer_name(box), box_rect(box))]
        for layer, rect in boxes:
            if transform is not None:
                corners = [odb.Point(rect[0], rect[1]), odb.Point(rect[2], rect[3])]
                for point in corners:
                    transform.apply(point)
                xs = sorted(point.x() for point in corners)
                ys = sorted(point.y() for point in corners)
                rect = (xs[0], ys[0], xs[1], ys[1])
            self.add(layer, rect, kind, source)


def scan_layout(block, metal):
    for net in block.getNets():
        # Supply grid and any other special wiring
        for swire in net.getSWires():
            for box in swire.getWires():
                metal.add_box(box, "special net", net)

        # Signal and clock wires
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    for layer, rect in placed_via(shape):
                        metal.add(layer, rect, "net", net)
                else:
                    metal.add(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                              "net", net)

    # Cells and macros, each master's pins and obstructions where the instance sits
    for instance in block.getInsts():
        master = instance.getMaster()
        transform = instance.getTransform()
        for term in master.getMTerms():
            for pin in term.getMPins():
                for box in pin.getGeometry():
                    metal.add_box(box, "instance", instance, transform)
        for box in master.getObstructions():
            metal.add_box(box, "instance", instance, transform)

    # Block pins
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                metal.add_box(box, "pin", term)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    tech = database.getTech()
    design = block.getName()
    routing = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}

    # The abstract goes into its own library in this session; the database file is not written
    masters_before = {master.getName() for library in database.getLibs() for master in library.getMasters()}
    library = odb.read_lef(database, args.lef)
    if library is None:
        raise ValueError(f"{args.lef} cannot be read")
    abstract = library.findMaster(design)
    if abstract is None or design in masters_before:
        raise ValueError(f"{args.lef} has no macro {design} of its own")

    failures = []
    lines = []

    # Size: the abstract's origin is the die's lower left corner
    die = block.getDieArea()
    if (abstract.getWidth(), abstract.getHeight()) != (die.dx(), die.dy()):
        failures.append(f"size {abstract.getWidth()} x {abstract.getHeight()} against the die's {die.dx()} x {die.dy()}")
    dx, dy = die.xMin(), die.yMin()

    # Pins: names, directions and shapes
    layout_pins = {}
    for term in block.getBTerms():
        shapes = set()
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.add((layer_name(box), box_rect(box)))
        layout_pins[term.getName()] = (term.getSigType(), term.getIoType(), shapes)
    abstract_pins = {}
    for term in abstract.getMTerms():
        shapes = set()
        for pin in term.getMPins():
            for box in pin.getGeometry():
                shapes.add((layer_name(box), box_rect(box, dx, dy)))
        abstract_pins[term.getName()] = (term.getSigType(), term.getIoType(), shapes)

    for name in sorted(set(layout_pins) - set(abstract_pins)):
        failures.append(f"pin {name} is in the layout and not in the LEF")
    for name in sorted(set(abstract_pins) - set(layout_pins)):
        failures.append(f"pin {name} is in the LEF and not in the layout")
    supply_shapes = 0
    for name in sorted(set(layout_pins) & set(abstract_pins)):
        layout_kind, layout_direction, layout_shapes = layout_pins[name]
        lef_kind, lef_direction, lef_shapes = abstract_pins[name]
        if (layout_kind, layout_direction) != (lef_kind, lef_direction):
            failures.append(f"pin {name}: {lef_kind} {lef_direction} in the LEF, {layout_kind} {layout_direction} in the layout")
        if not layout_shapes and layout_kind not in ("POWER", "GROUND"):
            failures.append(f"pin {name} has no shape in the layout")
        if not lef_shapes:
            failures.append(f"pin {name} has no shape in the LEF")
        if layout_kind in ("POWER", "GROUND"):
            # Supply pins of the abstract may be drawn from the grid's own wires, so each
            # LEF shape must lie on metal of that net and every pin shape of the layout
            # must be in the LEF
            net = block.findNet(name)
            grid = {}
            for swire in (net.getSWires() if net else []):
                for box in swire.getWires():
                    if not box.isVia():
                        grid.setdefault(layer_name(box), []).append(box_rect(box))
            for shape in layout_shapes:
                grid.setdefault(shape[0], []).append(shape[1])
            for layer, rect in sorted(lef_shapes, key=str):
                if not covered(rect, grid.get(layer, [])):
                    failures.append(f"pin {name}: LEF shape {rect_text(layer, rect)} is not on the net's metal")
            for layer, rect in sorted(layout_shapes - lef_shapes, key=str):
                failures.append(f"pin {name}: layout shape {rect_text(layer, rect)} is not in the LEF")
            supply_shapes += len(lef_shapes)
            continue
        for layer, rect in sorted(layout_shapes - lef_shapes, key=str):
            failures.append(f"pin {name}: layout shape {rect_text(layer, rect)} is not in the LEF")
        for layer, rect in sorted(lef_shapes - layout_shapes, key=str):
            failures.append(f"pin {name}: LEF shape {rect_text(layer, rect)} is not in the layout")
    signal_pins = sum(1 for kind, _, _ in layout_pins.values() if kind not in ("POWER", "GROUND"))
    lines.append(f"pins: {len(layout_pins)} in the layout ({signal_pins} signal), {len(abstract_pins)} in the LEF, "
                 f"{supply_shapes} supply pin shapes")

    # Obstructions with the pins cover every shape on every routing layer
    blocked = {}
    for box in abstract.getObstructions():
        if box.isVia():
            continue
        blocked.setdefault(layer_name(box), []).append(box_rect(box, dx, dy))
    for _, _, shapes in abstract_pins.values():
        for layer, rect in shapes:
            blocked.setdefault(layer, []).append(rect)

    metal = Metal(routing, blocked)
    scan_layout(block, metal)
    for layer in sorted(metal.counts):
        lines.append(f"  {layer}: {metal.counts[layer]} shapes, {len(metal.blocked.get(layer, []))} LEF rectangles, "
                     f"{metal.uncovered.get(layer, 0)} uncovered")
    failures.extend(metal.examples)
    hidden = sum(metal.uncovered.values()) - len(metal.examples)
    if hidden > 0:
        failures.append(f"{hidden} more uncovered shapes")
    if not metal.counts:
        failures.append("the layout has no metal on any routing layer")
    pin_layers = {shape[0] for _, _, shapes in abstract_pins.values() for shape in shapes}
    for layer in sorted(set(blocked) - set(metal.counts) - pin_layers):
        lines.append(f"  {layer}: obstruction over no metal of the layout")

    summary = [f"{design}: {args.lef} against {args.db}"] + lines + [f"FAIL {failure}" for failure in failures]
    summary.append("FAIL" if failures else "PASS")
    with open(args.report, "w") as report:
        report.write("\n".join(summary) + "\n")
    print("\n".join(summary[:40]))
    if len(summary) > 40:
        print(f"... {len(summary) - 40} more lines in {args.report}")
    return 1 if failures else 0


try:
    status = main()
except (OSError, ValueError, AttributeError, TypeError) as error:
    print(f"check_handoff_lef: {error}", file=sys.stderr)
    status = 1
sys.exit(status)
