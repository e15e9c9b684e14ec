"""Floorplan check of a placed or routed level against the plan's targets.

Run with openroad -python -exit scripts/check_floorplan.py (see --help)."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan"))

import odb  # noqa: E402

import floorplan_db  # noqa: E402
import scan_trace  # noqa: E402
import unit_plan  # noqa: E402


# Band of a routed layout around the target utilization. A placed database is held to it with the
# growth still to come by class, its clock tree by flip-flop and the rest over its placed cells
# (Csardas-SFD specification, Floorplan, Cell growth and the utilization band).
BAND_BELOW = 0.010
BAND_ABOVE = 0.010
CLOCK_TREE_CELLS = re.compile(r"^(clkbuf|clkload|clknet|delaybuf|clkarm|clkdelay|clkfeed)")
CHANNEL_MAX_UM = 40.0
SRAM_HALO_UM = 10.0
SRAM_PREFIX = "RM_IHPSG13_"
LEVELS = {
    "partition": {"chains": 4, "max_routing_layer": "Metal5"},
    "top": {"chains": 20, "max_routing_layer": "TopMetal1"},
}
TOP_PIN_SIDES = [
    (r"fe_", "west"),
    (r"m_axis_", "east"),
    (r"(s_axil_|axil_clk_en$|axil_rst_n$)", "north"),
    (r"(tck|tms|tdi|tdo|trst_n)$", "north"),
    (r"(clk|rst_n)$", "north"),
    (r"scan_(en|in|out)", "north"),
]
# The partitions sit around the spine with their pins toward it and their SRAMs outward
QUADRANT_ORIENT = {("north", "west"): "R0", ("north", "east"): "MY",
                   ("south", "west"): "MX", ("south", "east"): "R180"}
SRAM_ORIENTS = {"R90": {"R90", "MXR90"}, "R0": {"R0", "MX"}}
EXCLUDED_CELLS = re.compile(r"^sg13g2_(fill|decap)_")
FACING = {"east": "west", "west": "east", "north": "south", "south": "north"}


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, item, message):
        self.failures += 1
        print(f"FAIL {item}: {message}")

    def ok(self, item, message):
        print(f"ok   {item}: {message}")

    def info(self, message):
        print(f"     {message}")


def flow_settings(config, names):
    """Values of flow variables as make sees them in the level's config.mk."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as stream:
        stream.write(f"include {os.path.abspath(config)}\n")
        for name in names:
            stream.write(f"$(info SETTING {name}=$({name}))\n")
        stream.write("all: ;\n")
        makefile = stream.name
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", makefile, "all"],
                                capture_output=True, text=True)
    finally:
        os.unlink(makefile)
    if result.returncode != 0:
        raise RuntimeError(f"make cannot read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^SETTING (\w+)=(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def box_um(block, box):
    return tuple(scan_trace.microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def clip(rect, bound):
    x1, y1 = max(rect[0], bound[0]), max(rect[1], bound[1])
    x2, y2 = min(rect[2], bound[2]), min(rect[3], bound[3])
    return (x1, y1, x2, y2) if x2 > x1 and y2 > y1 else None


def overlaps(a, b, tolerance=1e-3):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def union_area(rects):
    rects = [rect for rect in rects if rect]
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def nearest_side(point, box):
    distances = {"west": point[0] - box[0], "east": box[2] - point[0],
                 "south": point[1] - box[1], "north": box[3] - point[1]}
    return min(distances, key=distances.get)


def pin_side(block, inst):
    """Side of a macro's bounding box that holds its signal pins, on average."""
    box = box_um(block, inst.getBBox())
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    dx = dy = 0.0
    count = 0
    for iterm in inst.getITerms():
        if scan_trace.is_supply(iterm):
            continue
        pin = box_um(block, iterm.getBBox())
        dx += (pin[0] + pin[2]) / 2 - centre[0]
        dy += (pin[1] + pin[3]) / 2 - centre[1]
        count += 1
    if count == 0:
        return None
    if abs(dx) > abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def classify(block):
    srams, partitions, cells = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if master.getName().startswith(SRAM_PREFIX):
                srams.append(inst)
            else:
                partitions.append(inst)
        elif master.isCore() and master.getType() != "CORE_WELLTAP" and not EXCLUDED_CELLS.match(master.getName()):
            cells.append(inst)
    return srams, partitions, cells


def check_settings(check, level, settings, block):
    item = "routing layers"
    expected = LEVELS[level]["max_routing_layer"]
    value = settings.get("MAX_ROUTING_LAYER", "")
    if value != expected:
        check.fail(item, f"MAX_ROUTING_LAYER is '{value}', the plan wants {expected}")
        return
    tech = block.getDb().getTech()
    limit = tech.findLayer(expected)
    if limit is None:
        check.fail(item, f"layer {expected} not in the technology")
        return
    highest = None
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0 and \
                    (highest is None or layer.getRoutingLevel() > highest.getRoutingLevel()):
                highest = layer
    if highest is not None and highest.getRoutingLevel() > limit.getRoutingLevel():
        check.fail(item, f"signal wires reach {highest.getName()}, above MAX_ROUTING_LAYER {expected}")
    elif highest is None:
        check.ok(item, f"MAX_ROUTING_LAYER {expected} (not routed yet)")
    else:
        check.ok(item, f"MAX_ROUTING_LAYER {expected}, highest signal wire on {highest.getName()}")


def utilization(level, block, srams, partitions, cells):
    """Cell area and the region's area in um2."""
    core = box_um(block, block.getCoreArea())
    removed = [clip(grow(box_um(block, inst.getBBox()), SRAM_HALO_UM), core) for inst in srams]
    if level == "top":
        removed += [clip(box_um(block, inst.getBBox()), core) for inst in partitions]
        removed += [clip(box_um(block, blockage.getBBox()), core) for blockage in block.getBlockages()
                    if not blockage.isSoft()]
    region = area(core) - union_area(removed)
    cell_area = sum(area(box_um(block, inst.getBBox())) for inst in cells)
    return cell_area, region


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def leaf_name(name):
    # A slash escaped with a backslash is part of a name that the tool made from a net
    return re.split(r"(?<!\\)/", name)[-1]


def utilization_verdict(cell_area, region, flops, routed, growth):
    """Whether the level's utilization, as routed or as it will route, lies in the band, and why.

    growth holds the level's FLOORPLAN_UTILIZATION, FLOORPLAN_FLOP_AREA_AFTER_PLACEMENT and
    FLOORPLAN_PLACED_GROWTH as floats.
    """
    target = growth["FLOORPLAN_UTILIZATION"]
    low, high = target - BAND_BELOW, target + BAND_ABOVE
    band = f"band {low:.1%} to {high:.1%}"
    if region <= 0:
        return False, "the region has no area"
    if routed:
        value = cell_area / region
        message = f"{cell_area:.0f} um2 of cells in {region:.0f} um2 of region, {value:.1%} routed ({band})"
    else:
        # Before the clock tree, hold buffers and later repairs
        tree = flops * growth["FLOORPLAN_FLOP_AREA_AFTER_PLACEMENT"]
        expected = cell_area * growth["FLOORPLAN_PLACED_GROWTH"] + tree
        value = expected / region
        message = (f"{cell_area:.0f} um2 of cells in {region:.0f} um2 of region, {cell_area / region:.1%} placed; "
                   f"with the clock tree of {flops} flip-flops ({tree:.0f} um2) and a growth of "
                   f"{growth['FLOORPLAN_PLACED_GROWTH']} for the rest, {expected:.0f} um2 or {value:.1%} when "
                   f"routed ({band})")
    return low <= value <= high, message


def check_utilization(check, level, block, srams, partitions, cells, settings):
    item = "utilization"
    try:
        growth = {name: float(settings[name]) for name in
                  ("FLOORPLAN_UTILIZATION", "FLOORPLAN_FLOP_AREA_AFTER_PLACEMENT", "FLOORPLAN_PLACED_GROWTH")}
    except (KeyError, ValueError) as error:
        check.fail(item, f"no growth settings in the level's config.mk: {error}")
        return
    routed = is_routed(block)
    tree = [inst.getName() for inst in cells if CLOCK_TREE_CELLS.match(leaf_name(inst.getName()))]
    if tree and not routed:
        check.fail(item, f"{len(tree)} clock tree cells such as {tree[0]} but no signal routing: a database between "
                         f"the clock tree and the detailed route is not an input of this check")
        return
    cell_area, region = utilization(level, block, srams, partitions, cells)
    flops = sum(1 for inst in cells if floorplan_db.is_flip_flop(inst.getMaster()))
    passed, message = utilization_verdict(cell_area, region, flops, routed, growth)
    if passed:
        check.ok(item, message)
    else:
        check.fail(item, message)


def check_keepouts(check, level, block, srams, partitions, cells):
    item = "keep-outs"
    faults = 0
    halos = []
    for inst in srams:
        box = box_um(block, inst.getBBox())
        halo = inst.getHalo()
        widths = [0.0]
        if halo is not None:
            widths = [scan_trace.microns(block, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
        if min(widths) < SRAM_HALO_UM - 1e-3:
            check.fail(item, f"{inst.getName()} has a halo of {min(widths):.1f} um, under {SRAM_HALO_UM:.0f} um")
            faults += 1
        halos.append((inst.getName(), grow(box, SRAM_HALO_UM)))
    intruders = {}
    for inst in cells:
        box = box_um(block, inst.getBBox())
        for name, halo_box in halos:
            if overlaps(box, halo_box):
                intruders.setdefault(name, []).append(inst.getName())
                break
    for name, names in sorted(intruders.items()):
        shown = " ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
        check.fail(item, f"{len(names)} cells in the halo of {name}: {shown}")
        faults += 1
    if level == "top":
        faults += check_channel_blockages(check, block, partitions, cells)
    if not faults:
        check.ok(item, f"{len(srams)} SRAM halos of {SRAM_HALO_UM:.0f} um clear of cells"
                       + (", plain channels blocked and clear" if level == "top" else ""))


def channels(block, partitions):
    """Plain channels: strips between a partition and the die edge with no partition beyond."""
    die = box_um(block, block.getDieArea())
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in partitions}
    found = []
    for name, box in boxes.items():
        for side in ("west", "east", "south", "north"):
            beyond = False
            for other_name, other in boxes.items():
                if other_name == name:
                    continue
                if side in ("west", "east"):
                    span = min(box[3], other[3]) - max(box[1], other[1]) > 0
                    ahead = other[2] <= box[0] if side == "west" else other[0] >= box[2]
                else:
                    span = min(box[2], other[2]) - max(box[0], other[0]) > 0
                    ahead = other[3] <= box[1] if side == "south" else other[1] >= box[3]
                beyond = beyond or (span and ahead)
            if beyond:
                continue
            strip = {"west": (die[0], box[1], box[0], box[3]), "east": (box[2], box[1], die[2], box[3]),
                     "south": (box[0], die[1], box[2], box[1]), "north": (box[0], box[3], box[2], die[3])}[side]
            width = strip[2] - strip[0] if side in ("west", "east") else strip[3] - strip[1]
            found.append((name, side, width, strip))
    return found


def check_channel_blockages(check, block, partitions, cells):
    faults = 0
    core = box_um(block, block.getCoreArea())
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()
                 if not blockage.isSoft()]
    for name, side, width, strip in channels(block, partitions):
        inside = clip(strip, core)
        if inside is None:
            continue
        covered = union_area([clip(blockage, inside) for blockage in blockages])
        if covered < area(inside) - 1.0:
            check.fail("keep-outs", f"channel {side} of {name}: {area(inside) - covered:.0f} um2 inside the core "
                                    f"without a placement blockage")
            faults += 1
        names = [inst.getName() for inst in cells if overlaps(box_um(block, inst.getBBox()), inside)]
        if names:
            shown = " ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
            check.fail("keep-outs", f"{len(names)} cells in the channel {side} of {name}: {shown}")
            faults += 1
    return faults


def check_channels(check, block, partitions):
    item = "channels"
    if len(partitions) != 4:
        check.fail(item, f"{len(partitions)} partitions, expected 4")
        return
    faults = 0
    widths = []
    for name, side, width, _ in channels(block, partitions):
        widths.append(width)
        if width > CHANNEL_MAX_UM + 1e-3:
            check.fail(item, f"the channel {side} of {name} is {width:.1f} um wide, over {CHANNEL_MAX_UM:.0f} um")
            faults += 1
    if not widths:
        check.fail(item, "no plain channel found between a partition and the die edge")
    elif not faults:
        check.ok(item, f"{len(widths)} plain channels, widest {max(widths):.1f} um (limit {CHANNEL_MAX_UM:.0f} um)")


def check_pins(check, level, block):
    item = "pin sides"
    die = box_um(block, block.getDieArea())
    misplaced = {}
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not any(pin.getPlacementStatus() != "NONE" for pin in bterm.getBPins()):
            misplaced.setdefault("not placed", []).append(name)
            continue
        box = box_um(block, bterm.getBBox())
        side = nearest_side(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), die)
        if level == "partition":
            wanted = "east"
        else:
            wanted = next((want for pattern, want in TOP_PIN_SIDES if re.match(pattern, name)), None)
            if wanted is None:
                misplaced.setdefault("without a planned side", []).append(name)
                continue
        count += 1
        if side != wanted:
            misplaced.setdefault(f"on the {side} edge, planned {wanted}", []).append(name)
    for problem, names in sorted(misplaced.items()):
        shown = " ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
        check.fail(item, f"{len(names)} ports {problem}: {shown}")
    if not count and not misplaced:
        check.fail(item, "no signal ports")
    elif not misplaced:
        rule = "every port on the spine (east) edge" if level == "partition" else \
            "fe_ west, m_axis_ east, AXI4-Lite, TAP, clock, resets and scan north"
        check.ok(item, f"{count} ports, {rule}")


def sram_arrangement(srams):
    """R90 or R0, the arrangement that every SRAM's orientation belongs to, or None."""
    orients = {inst.getOrient() for inst in srams}
    return next((name for name, allowed in SRAM_ORIENTS.items() if srams and orients <= allowed), None)


def port_span_faults(heights, outline_height, span_end, clearance):
    """Faults of a partition's port heights (um above its outline's south edge) against the end of their
    span and the clearance from the outer edge that keeps them opposite the top's hub."""
    faults = []
    above = [height for height in heights if height > span_end + 1e-3]
    if above:
        faults.append(f"{len(above)} ports above the end of their span at {span_end:.2f} um, up to {max(above):.2f} um")
    if heights and outline_height - max(heights) < clearance - 1e-3:
        faults.append(f"the highest port is {outline_height - max(heights):.2f} um from the outer edge, under the "
                      f"{clearance:.2f} um past which the top's FFT SRAMs end (outline {outline_height:.2f} um tall)")
    return faults


def check_port_span(check, block, settings):
    item = "port span"
    try:
        span = float(settings["FLOORPLAN_PIN_SPAN"])
        clearance = float(settings["FLOORPLAN_PIN_CLEARANCE"])
    except (KeyError, ValueError) as error:
        check.fail(item, f"no port span settings in the level's config.mk: {error}")
        return
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    heights = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = box_um(block, bterm.getBBox())
        heights.append((box[1] + box[3]) / 2 - die[1])
    if not heights:
        check.fail(item, "no signal ports")
        return
    faults = port_span_faults(heights, die[3] - die[1], core[1] - die[1] + span, clearance)
    for fault in faults:
        check.fail(item, fault)
    if not faults:
        check.ok(item, f"{len(heights)} ports from {min(heights):.2f} to {max(heights):.2f} um, "
                       f"{die[3] - die[1] - max(heights):.2f} um from the outer edge (at least {clearance:.0f} um)")


def check_partition_ports(check, block, srams, partitions):
    """Every partition port must stand opposite the hub between the FFT SRAM pairs."""
    item = "partition ports"
    if not srams or not partitions:
        check.fail(item, "no FFT SRAMs or no partitions")
        return
    geometry, sram_boxes = unit_geometry(block, srams, partitions)
    ports = []
    for inst in partitions:
        for iterm in inst.getITerms():
            if scan_trace.is_supply(iterm) or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            box = box_um(block, iterm.getBBox())
            ports.append(((box[1] + box[3]) / 2, f"{inst.getName()}/{iterm.getMTerm().getName()}"))
    opposite = set(unit_plan.ports_opposite_srams(geometry, sram_boxes, SRAM_HALO_UM, [y for y, _ in ports]))
    names = [name for y, name in ports if y in opposite]
    if names:
        shown = " ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        check.fail(item, f"{len(names)} of {len(ports)} partition ports stand level with an FFT SRAM or its halo, "
                         f"where only the SRAMs' own grid crosses them: {shown}")
    else:
        low = max(box[3] for box in sram_boxes if box[3] < (geometry.core[1] + geometry.core[3]) / 2) + SRAM_HALO_UM
        high = min(box[1] for box in sram_boxes if box[1] > (geometry.core[1] + geometry.core[3]) / 2) - SRAM_HALO_UM
        check.ok(item, f"{len(ports)} partition ports from y {min(y for y, _ in ports):.2f} to "
                       f"{max(y for y, _ in ports):.2f} um, opposite the hub from {low:.2f} to {high:.2f} um")


def check_sram_orientation(check, block, srams, settings, level):
    item = "macro orientation"
    if not srams:
        if level == "partition":
            check.fail(item, "no SRAMs in the partition")
            return 1
        return 0

    # The partition's arrangement is a setting, the top's the generator's choice
    if level == "partition":
        setting = settings.get("FLOORPLAN_SRAM_ORIENT", "")
        if setting not in SRAM_ORIENTS:
            check.fail(item, f"FLOORPLAN_SRAM_ORIENT is '{setting}', expected R90 or R0")
            return 1
    else:
        setting = sram_arrangement(srams)
        if setting is None:
            shown = ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in srams)
            check.fail(item, f"the FFT SRAMs are neither all R90 and MXR90 nor all R0 and MX: {shown}")
            return 1
        settings = dict(settings, FLOORPLAN_SRAM_ORIENT=setting)
    faults = 0
    for inst in srams:
        if inst.getOrient() not in SRAM_ORIENTS[setting]:
            check.fail(item, f"{inst.getName()} is {inst.getOrient()}, {setting} plan allows "
                             f"{' or '.join(sorted(SRAM_ORIENTS[setting]))}")
            faults += 1

    # Pin-facing pairs: the next SRAM on the side an SRAM's pins face shows its pins back
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in srams}
    sides = {inst.getName(): pin_side(block, inst) for inst in srams}
    for name, box in boxes.items():
        side = sides[name]
        ahead = []
        for other, other_box in boxes.items():
            if other == name:
                continue
            if side in ("east", "west"):
                span = min(box[3], other_box[3]) - max(box[1], other_box[1]) > 0
                gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
            else:
                span = min(box[2], other_box[2]) - max(box[0], other_box[0]) > 0
                gap = other_box[1] - box[3] if side == "north" else box[1] - other_box[3]
            if span and gap >= 0:
                ahead.append((gap, other))
        if not ahead:
            check.fail(item, f"{name} has its pins {side}, toward no other SRAM")
            faults += 1
            continue
        gap, partner = min(ahead)
        if sides[partner] != FACING[side]:
            check.fail(item, f"{name} (pins {side}) faces {partner}, whose pins are {sides[partner]}")
            faults += 1
    return faults


def check_orientation(check, level, block, srams, partitions, settings):
    item = "macro orientation"
    faults = check_sram_orientation(check, block, srams, settings, level)
    if level == "partition":
        core = box_um(block, block.getCoreArea())
        for inst in srams:
            box = box_um(block, inst.getBBox())
            if core[3] - box[3] > SRAM_HALO_UM + 1.0:
                check.fail(item, f"{inst.getName()} is {core[3] - box[3]:.1f} um below the outer (north) core edge")
                faults += 1
    else:
        die = box_um(block, block.getDieArea())
        centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        for inst in partitions:
            box = box_um(block, inst.getBBox())
            quadrant = ("north" if (box[1] + box[3]) / 2 > centre[1] else "south",
                        "east" if (box[0] + box[2]) / 2 > centre[0] else "west")
            wanted = QUADRANT_ORIENT[quadrant]
            if inst.getOrient() != wanted:
                check.fail(item, f"{inst.getName()} in the {' '.join(quadrant)} quadrant is {inst.getOrient()}, "
                                 f"planned {wanted}")
                faults += 1
            side = pin_side(block, inst)
            toward_spine = "west" if quadrant[1] == "east" else "east"
            if side != toward_spine:
                check.fail(item, f"{inst.getName()} has its pins {side}, away from the spine")
                faults += 1
    if not faults:
        arrangement = settings.get("FLOORPLAN_SRAM_ORIENT", "") if level == "partition" else sram_arrangement(srams)
        parts = [f"{len(srams)} SRAMs {arrangement} in pin-facing pairs"] if srams else []
        if level == "top":
            parts.append(f"{len(partitions)} partitions R0/MY/MX/R180 by quadrant, pins toward the spine")
        check.ok(item, ", ".join(parts))


def cell_units(cells, macros):
    """Unit of every placed cell. Cells that the flow added take the unit of what they drive, else of
    what drives them, through chains of such cells."""
    units = {inst.getName(): unit_plan.unit_of(inst.getName()) for inst in macros}
    pending = []
    for inst in cells:
        if "/" in inst.getName():
            units[inst.getName()] = unit_plan.unit_of(inst.getName())
        else:
            pending.append(inst)
    while pending:
        left = []
        for inst in pending:
            unit = neighbour_unit(inst, units, "OUTPUT") or neighbour_unit(inst, units, "INPUT")
            if unit:
                units[inst.getName()] = unit
            else:
                left.append(inst)
        if len(left) == len(pending):
            break
        pending = left
    for inst in pending:
        units[inst.getName()] = unit_plan.TOP_LEVEL
    return {inst.getName(): units[inst.getName()] for inst in cells}


def neighbour_unit(inst, units, direction):
    """The unit most of the cells on the nets of the instance's pins of one direction belong to."""
    counts = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or scan_trace.is_supply(iterm) or iterm.getIoType() != direction:
            continue
        for other in net.getITerms():
            unit = units.get(other.getInst().getName())
            if other.getInst() != inst and unit:
                counts[unit] = counts.get(unit, 0) + 1
    return max(counts, key=counts.get) if counts else None


def unit_geometry(block, srams, partitions):
    core = box_um(block, block.getCoreArea())
    rows = block.getRows()
    if not rows:
        raise floorplan_db.FloorplanError("the database has no rows")
    site_width = scan_trace.microns(block, rows[0].getSite().getWidth())
    geometry = unit_plan.Geometry.from_partitions(core, [box_um(block, inst.getBBox()) for inst in partitions],
                                                  site_width)
    return geometry, [box_um(block, inst.getBBox()) for inst in srams]


def synthesized_unit_cells(synth_db, liberty):
    design = floorplan_db.open_design(synth_db)
    floorplan_db.tcl(design, f"read_liberty {liberty}")
    return unit_plan.unit_cells(design, design.getBlock())


def check_unit_plan(check, result, halo, placed):
    """The unit plan against the target, and each unit's placed cells against its planned region.

    result is the built arrangement's evaluation by unit_plan, and placed maps each unit to its placed
    cells as (box, area). The plan fences no unit, so only its fit at the target is held to a bar.
    """
    item = "unit plan"
    plan = result["plan"]
    problem = unit_plan.shortfall(result)
    if problem is None:
        check.ok(item, f"{len(plan.regions)} units fit the spine and arms at {plan.utilization:.0%}, "
                       f"{plan.cell_area / plan.free_area:.1%} of {plan.free_area:.0f} um2 with growth")
    else:
        check.fail(item, problem)
        if result["fitting"] is not None:
            plan = unit_plan.plan_units(plan.arrangement, plan.geometry, plan.srams, halo, plan.cell_areas,
                                        result["fitting"])
            check.info(f"the regions below are planned at {result['fitting']:.1%}, where every unit is in place")

    for unit, _ in unit_plan.UNIT_PLACES:
        cells = placed.get(unit, [])
        rects = [box for _, box in plan.regions.get(unit, [])]
        if not cells and not rects:
            continue
        region = sum(area(box) for box in rects)
        cell_area = sum(value for _, value in cells)
        inside = sum(1 for box, _ in cells if any(contains(rect, centre(box)) for rect in rects))
        density = f"{cell_area / region:.1%}" if region > 0 else "no region"
        share = f"{inside / len(cells):.0%}" if cells else "none"
        middle = ""
        if cells:
            x = sum(centre(box)[0] for box, _ in cells) / len(cells)
            y = sum(centre(box)[1] for box, _ in cells) / len(cells)
            middle = f", centred at ({x:.0f}, {y:.0f})"
        check.info(f"{unit}: {len(cells)} cells, {cell_area:.0f} um2 over a planned {region:.0f} um2 ({density}), "
                   f"{share} of the cells inside{middle}")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def contains(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def check_units(check, block, srams, partitions, cells, settings, synth_db, liberty):
    item = "unit plan"
    try:
        utilization = float(settings["FLOORPLAN_UTILIZATION"])
        growth = floorplan_db.Growth(float(settings["FLOORPLAN_CELL_GROWTH"]), float(settings["FLOORPLAN_FLOP_AREA"]))
        halo = float(settings["FLOORPLAN_SRAM_HALO"])
        channel = float(settings["FLOORPLAN_SRAM_CHANNEL"])
        arrangement = sram_arrangement(srams)
        if arrangement is None:
            raise floorplan_db.FloorplanError("the FFT SRAMs are neither all R90 and MXR90 nor all R0 and MX")
        master = srams[0].getMaster()
        sram_size = (scan_trace.microns(block, master.getWidth()), scan_trace.microns(block, master.getHeight()))
        geometry, sram_boxes = unit_geometry(block, srams, partitions)
        cell_areas = unit_plan.grown_areas(synthesized_unit_cells(synth_db, liberty), growth)
        result = unit_plan.evaluate(arrangement, geometry, sram_boxes, sram_size, channel, halo, cell_areas,
                                    utilization)
    except (KeyError, ValueError, floorplan_db.FloorplanError) as error:
        check.fail(item, f"no plan: {error}")
        return

    units = cell_units(cells, srams)
    placed = {}
    for inst in cells:
        box = box_um(block, inst.getBBox())
        placed.setdefault(units[inst.getName()], []).append((box, area(box)))
    check_unit_plan(check, result, halo, placed)


def check_chains(check, level, block):
    item = "scan chains"
    chains = scan_trace.trace_chains(block)
    expected = LEVELS[level]["chains"]
    complete = [index for index, chain in chains.items()
                if not chain["faults"] and chain["scan_out"] == f"scan_out[{index}]" and chain["elements"]]
    if len(chains) != expected:
        check.fail(item, f"{len(chains)} scan_in ports, expected {expected}")
    elif len(complete) != expected:
        broken = sorted(set(chains) - set(complete))
        check.fail(item, f"chains {broken} are not stitched from scan_in[i] to scan_out[i]")
    else:
        check.ok(item, f"{expected} chains stitched")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--synth-db", help="the top's synthesized database (1_synth.odb beside --db)")
    parser.add_argument("--liberty", help="a standard-cell Liberty, to tell buffers (top only)")
    args = parser.parse_args()

    check = Check()
    inputs = [args.db, args.config]
    if args.level == "top":
        args.synth_db = args.synth_db or os.path.join(os.path.dirname(os.path.abspath(args.db)), "1_synth.odb")
        if not args.liberty:
            check.fail("inputs", "the top's unit plan needs --liberty")
        inputs += [args.synth_db] + ([args.liberty] if args.liberty else [])
    for path in inputs:
        if not os.path.isfile(path):
            check.fail("inputs", f"{path} not found")
    if check.failures:
        return 1
    try:
        settings = flow_settings(args.config, ["MAX_ROUTING_LAYER", "FLOORPLAN_SRAM_ORIENT", "FLOORPLAN_UTILIZATION",
                                               "FLOORPLAN_CELL_GROWTH", "FLOORPLAN_FLOP_AREA",
                                               "FLOORPLAN_FLOP_AREA_AFTER_PLACEMENT", "FLOORPLAN_PLACED_GROWTH",
                                               "FLOORPLAN_SRAM_HALO", "FLOORPLAN_SRAM_CHANNEL",
                                               "FLOORPLAN_PIN_SPAN", "FLOORPLAN_PIN_CLEARANCE"])
        block = scan_trace.read_block(args.db)
    except (RuntimeError, scan_trace.TraceError, OSError) as error:
        check.fail("inputs", str(error))
        return 1

    srams, partitions, cells = classify(block)
    unplaced = [inst.getName() for inst in cells + srams + partitions if not inst.isPlaced()]
    if unplaced:
        check.fail("inputs", f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
        return 1
    print(f"check_floorplan: {block.getName()} as {args.level}, {len(cells)} cells, {len(srams)} SRAMs, "
          f"{len(partitions)} partitions")

    check_utilization(check, args.level, block, srams, partitions, cells, settings)
    if args.level == "top":
        check_channels(check, block, partitions)
        check_units(check, block, srams, partitions, cells, settings, args.synth_db, args.liberty)
    check_keepouts(check, args.level, block, srams, partitions, cells)
    check_pins(check, args.level, block)
    if args.level == "partition":
        check_port_span(check, block, settings)
    else:
        check_partition_ports(check, block, srams, partitions)
    check_orientation(check, args.level, block, srams, partitions, settings)
    check_chains(check, args.level, block)
    check_settings(check, args.level, settings, block)

    if check.failures:
        print(f"check_floorplan: {check.failures} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
