"""Regions of the top's own units in the spine and arms, sized from the synthesized cell area."""

import floorplan_db as fp


# Each unit's place by the data flow, as the zones it takes area from in order, and the end of
# each zone it starts at. Spine zones are filled north or south, arms west or east.
UNIT_PLACES = [
    ("u_fe_io", [("west arm", "west")]),
    ("u_axis_out", [("east arm", "east")]),
    ("u_tap", [("north east strip", "north"), ("north west strip", "north"), ("hub", "north")]),
    ("u_mbist_ctl", [("north east strip", "north"), ("north west strip", "north"), ("hub", "north")]),
    # The register file starts under the AXI4-Lite ports, which enter north of the west strip
    ("u_regs", [("north west strip", "north"), ("hub", "north")]),
    ("u_ifft", [("north channel", "north"), ("south channel", "south"), ("north east strip", "north"),
                ("south west strip", "south"), ("south east strip", "south"), ("north west strip", "north"),
                ("hub", "south")]),
    ("u_fetch", [("hub", "north")]),
    ("u_seq", [("hub", "north")]),
    ("u_clk_rst", [("hub", "north")]),
    ("u_nco", [("hub", "north")]),
    ("u_hub", [("hub", "north")]),
    ("u_ref_lane", [("hub", "north"), ("west arm", "east"), ("east arm", "west")]),
    ("u_norm_coef", [("hub", "north"), ("west arm", "east"), ("east arm", "west")]),
    ("top", [("hub", "north"), ("west arm", "east"), ("east arm", "west")]),
]
TOP_LEVEL = "top"
ARRANGEMENTS = ("R90", "R0")


def unit_of(name):
    """Unit of an instance: the first level of its hierarchical name."""
    return name.split("/", 1)[0] if "/" in name else TOP_LEVEL


def unit_cells(design, block):
    """Standard-cell area in um2 and flip-flops of each unit, counted as floorplan_db.standard_cell_area
    counts."""
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or design.isBuffer(master):
            continue
        unit = cells.setdefault(unit_of(inst.getName()), [0.0, 0])
        unit[0] += master.getWidth() * master.getHeight() / dbu / dbu
        unit[1] += fp.is_flip_flop(master)
    return {name: tuple(value) for name, value in cells.items()}


def grown_areas(cells, growth):
    """Each unit's cell area with the growth of its own cells and flip-flops."""
    return {unit: growth.grown(area, flops) for unit, (area, flops) in cells.items()}


class Geometry:
    """The top region: a full-height spine and two arms, in core coordinates (um)."""

    def __init__(self, core, spine, arms, site_width):
        self.core = core
        self.spine = spine
        self.arms = arms
        self.site_width = site_width

    @classmethod
    def from_partitions(cls, core, partition_boxes, site_width):
        centre_x = (core[0] + core[2]) / 2
        centre_y = (core[1] + core[3]) / 2
        west = [box for box in partition_boxes if box[2] <= centre_x]
        east = [box for box in partition_boxes if box[0] >= centre_x]
        south = [box for box in partition_boxes if box[3] <= centre_y]
        north = [box for box in partition_boxes if box[1] >= centre_y]
        if len(partition_boxes) != 4 or not (len(west) == len(east) == len(south) == len(north) == 2):
            raise fp.FloorplanError("the partitions do not stand two on each side of a spine and arms")
        spine = (max(box[2] for box in west), core[1], min(box[0] for box in east), core[3])
        arm_bottom = max(box[3] for box in south)
        arm_top = min(box[1] for box in north)
        arms = {"west arm": (core[0], arm_bottom, spine[0], arm_top),
                "east arm": (spine[2], arm_bottom, core[2], arm_top)}
        return cls(core, spine, arms, site_width)

    @property
    def spine_width(self):
        return self.spine[2] - self.spine[0]

    def with_spine(self, width):
        """The same region with the spine widened or narrowed, the east arm moving with it."""
        shift = width - self.spine_width
        spine = (self.spine[0], self.spine[1], self.spine[2] + shift, self.spine[3])
        east = self.arms["east arm"]
        arms = {"west arm": self.arms["west arm"],
                "east arm": (east[0] + shift, east[1], east[2] + shift, east[3])}
        core = (self.core[0], self.core[1], self.core[2] + shift, self.core[3])
        return Geometry(core, spine, arms, self.site_width)


def sram_boxes(geometry, arrangement, sram_size, channel):
    """FFT SRAMs as pin-facing pairs at the north and south ends of the spine, centred on it.

    R90 pairs stand side by side (R90 and MXR90), R0 pairs one above the other (MX and R0).
    sram_size is the macro's width and height as R0.
    """
    length, depth = sram_size
    spine = geometry.spine
    core = geometry.core
    boxes = []
    if arrangement == "R90":
        pair_width = 2 * depth + channel
        pair_x = fp.snap_down((spine[0] + spine[2] - pair_width) / 2, geometry.site_width)
        for y in (core[3] - length, core[1]):
            for member in range(2):
                x = pair_x + member * (depth + channel)
                boxes.append((x, y, x + depth, y + length))
    elif arrangement == "R0":
        pair_x = fp.snap_down((spine[0] + spine[2] - length) / 2, geometry.site_width)
        for bottom in (core[3] - 2 * depth - channel, core[1]):
            for member in range(2):
                y = bottom + member * (depth + channel)
                boxes.append((pair_x, y, pair_x + length, y + depth))
    else:
        raise fp.FloorplanError(f"SRAM arrangement {arrangement} is neither R90 nor R0")
    return boxes


def zones(geometry, srams, halo):
    """Free rectangles of the top region around the two SRAM pairs, by name."""
    spine = geometry.spine
    centre_y = (spine[1] + spine[3]) / 2
    found = dict(geometry.arms)
    blocks = {}
    for end in ("north", "south"):
        pair = [box for box in srams if ((box[1] + box[3]) / 2 > centre_y) == (end == "north")]
        if len(pair) != 2:
            raise fp.FloorplanError(f"expected an SRAM pair at the {end} end of the spine, found {len(pair)} SRAMs")
        halos = [fp.clip(fp.grow(box, halo), geometry.core) for box in pair]
        block = (min(box[0] for box in halos), min(box[1] for box in halos),
                 max(box[2] for box in halos), max(box[3] for box in halos))
        if block[0] < spine[0] or block[2] > spine[2]:
            raise fp.FloorplanError(f"the {end} SRAM pair with its halos is wider than the spine")
        blocks[end] = block
        found[f"{end} west strip"] = (spine[0], block[1], block[0], block[3])
        found[f"{end} east strip"] = (block[2], block[1], spine[2], block[3])
        first, second = sorted(halos)
        if first[2] <= second[0]:
            found[f"{end} channel"] = (first[2], block[1], second[0], block[3])
        else:
            low, high = sorted(halos, key=lambda box: box[1])
            found[f"{end} channel"] = (block[0], low[3], block[2], high[1])
    found["hub"] = (spine[0], blocks["south"][3], spine[2], blocks["north"][1])
    return {name: box for name, box in found.items() if box[2] > box[0] and box[3] > box[1]}


class Zone:
    """A free rectangle handed out in bands from either end of its long side."""

    def __init__(self, name, box):
        self.name = name
        self.box = box
        self.along_x = name.endswith("arm")
        self.low, self.high = (box[0], box[2]) if self.along_x else (box[1], box[3])
        self.span = (box[3] - box[1]) if self.along_x else (box[2] - box[0])

    def take(self, wanted, end):
        """A band of at most the wanted area from the given end, and its area."""
        depth = min(wanted / self.span, self.high - self.low)
        if depth < 1e-6:
            return None, 0.0
        if end in ("west", "south"):
            start, self.low = self.low, self.low + depth
            stop = self.low
        else:
            stop, self.high = self.high, self.high - depth
            start = self.high
        if self.along_x:
            band = (start, self.box[1], stop, self.box[3])
        else:
            band = (self.box[0], start, self.box[2], stop)
        return band, depth * self.span


class Plan:
    def __init__(self, arrangement, geometry, srams, zones, utilization, cell_areas):
        self.arrangement = arrangement
        self.geometry = geometry
        self.srams = srams
        self.zones = zones
        self.utilization = utilization
        self.cell_areas = cell_areas
        self.regions = {}
        self.short = {}

    @property
    def free_area(self):
        return sum(area(box) for box in self.zones.values())

    @property
    def cell_area(self):
        return sum(self.cell_areas.values())

    @property
    def fits(self):
        return not self.short

    def region_area(self, unit):
        return sum(area(box) for _, box in self.regions[unit])


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def plan_units(arrangement, geometry, srams, halo, cell_areas, utilization):
    """Each unit's region at the given utilization, taken from its zones in the order of UNIT_PLACES.

    cell_areas holds each unit's cell area with growth. A unit that its zones cannot hold is
    listed in Plan.short with the area it still lacks.
    """
    known = {unit for unit, _ in UNIT_PLACES}
    unknown = sorted(set(cell_areas) - known)
    if unknown:
        raise fp.FloorplanError(f"units with no place in the plan: {' '.join(unknown)}")

    free = {name: Zone(name, box) for name, box in zones(geometry, srams, halo).items()}
    plan = Plan(arrangement, geometry, srams, {name: zone.box for name, zone in free.items()}, utilization,
                cell_areas)
    for unit, places in UNIT_PLACES:
        if unit not in cell_areas:
            continue
        wanted = cell_areas[unit] / utilization
        bands = []
        for zone_name, end in places:
            if wanted <= 1e-6 or zone_name not in free:
                continue
            band, taken = free[zone_name].take(wanted, end)
            if band is not None:
                bands.append((zone_name, band))
                wanted -= taken
        plan.regions[unit] = bands
        if wanted > 1e-6 * cell_areas[unit] / utilization + 1e-6:
            plan.short[unit] = wanted
    return plan


def fitting_utilization(arrangement, geometry, srams, halo, cell_areas):
    """The lowest utilization at which every unit has its region, or None above 100%."""
    if not plan_units(arrangement, geometry, srams, halo, cell_areas, 1.0).fits:
        return None
    low = sum(cell_areas.values()) / sum(area(box) for box in zones(geometry, srams, halo).values())
    high = 1.0
    if plan_units(arrangement, geometry, srams, halo, cell_areas, low).fits:
        return low
    while high - low > 1e-4:
        middle = (low + high) / 2
        if plan_units(arrangement, geometry, srams, halo, cell_areas, middle).fits:
            high = middle
        else:
            low = middle
    return high


def needed_spine(arrangement, geometry, sram_size, channel, halo, cell_areas, utilization):
    """The narrowest spine, on the site grid, at which every unit fits at the utilization, or None."""
    def fits(width):
        trial = geometry.with_spine(width)
        try:
            srams = sram_boxes(trial, arrangement, sram_size, channel)
            return plan_units(arrangement, trial, srams, halo, cell_areas, utilization).fits
        except fp.FloorplanError:
            return False

    low = 0.0
    high = geometry.spine_width
    while not fits(high):
        low, high = high, high * 1.5

        # Units held to the arms alone gain nothing from a wider spine
        if high > 8 * geometry.spine_width:
            return None
    while high - low > geometry.site_width:
        middle = (low + high) / 2
        if fits(middle):
            high = middle
        else:
            low = middle
    return fp.snap_up(high, geometry.site_width)


def ports_opposite_srams(geometry, srams, halo, heights):
    """The partition port heights that stand level with an SRAM or its halo, rather than with the hub."""
    blocks = [fp.clip(fp.grow(box, halo), geometry.core) for box in srams]
    return [height for height in heights if any(block[1] <= height <= block[3] for block in blocks if block)]


def compare(geometry, built, built_srams, sram_size, channel, halo, cell_areas, utilization):
    """The plan of each SRAM arrangement, with the built one taken from the placed SRAMs."""
    results = {}
    for arrangement in ARRANGEMENTS:
        if arrangement == built:
            results[arrangement] = evaluate(arrangement, geometry, built_srams, sram_size, channel, halo, cell_areas,
                                            utilization)
            continue

        # The other arrangement's pairs may not fit this spine at all
        try:
            srams = sram_boxes(geometry, arrangement, sram_size, channel)
            results[arrangement] = evaluate(arrangement, geometry, srams, sram_size, channel, halo, cell_areas,
                                            utilization)
        except fp.FloorplanError as error:
            results[arrangement] = {"error": str(error)}
    return results


def distance(result, target):
    """How far an arrangement is from the target with every unit in place.

    Where the units fit at the target, what is left empty counts; where they do not, the
    utilization they need counts.
    """
    plan = result["plan"]
    if plan.fits:
        return target - plan.cell_area / plan.free_area
    if result["fitting"] is None:
        return float("inf")
    return result["fitting"] - target


def shortfall(result):
    """Why the units do not fit at the plan's utilization, or None where they do."""
    plan = result["plan"]
    if plan.fits:
        return None
    fitting = f"{result['fitting']:.1%}" if result["fitting"] is not None else "no utilization up to 100%"
    spine = f"{result['spine']:.2f} um" if result["spine"] is not None else "no spine width"
    return (f"the units do not fit the spine and arms at {plan.utilization:.0%}, with {', '.join(sorted(plan.short))} "
            f"short and {plan.cell_area / plan.free_area:.1%} of {plan.free_area:.0f} um2 taken with growth. "
            f"Every unit is in place at {fitting}, and at {plan.utilization:.0%} the units need a spine of {spine} "
            f"against {plan.geometry.spine_width:.2f} um")


def evaluate(arrangement, geometry, srams, sram_size, channel, halo, cell_areas, utilization):
    """One arrangement's plan at the utilization, the utilization that holds every unit, and the spine
    the units need."""
    return {
        "plan": plan_units(arrangement, geometry, srams, halo, cell_areas, utilization),
        "fitting": fitting_utilization(arrangement, geometry, srams, halo, cell_areas),
        "spine": needed_spine(arrangement, geometry, sram_size, channel, halo, cell_areas, utilization),
    }


def describe(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"


def report_result(arrangement, result, lines):
    """Lines on one arrangement's evaluation by compare."""
    if "error" in result:
        lines.append(f"  unit plan {arrangement}: none, {result['error']}")
        return lines
    return report(result["plan"], result["fitting"], result["spine"], lines)


def report(plan, fitting, spine, lines):
    """Lines on one arrangement's plan: each unit's region, and the spine that the units need."""
    geometry = plan.geometry
    lines.append(f"  unit plan {plan.arrangement}: {plan.cell_area:.0f} um2 of cells with growth, "
                 f"{plan.free_area:.0f} um2 left to the units, {plan.cell_area / plan.free_area:.1%} of the top region")
    for unit, _ in UNIT_PLACES:
        if unit not in plan.regions:
            continue
        region = plan.region_area(unit)
        planned = f"{plan.cell_areas[unit] / region:.1%}" if region > 0 else "no region"
        zones_used = ", ".join(f"{zone} {describe(box)}" for zone, box in plan.regions[unit])
        short = f", short of {plan.short[unit]:.0f} um2" if unit in plan.short else ""
        lines.append(f"    {unit:12s} {plan.cell_areas[unit]:9.0f} um2 in {region:9.0f} um2, "
                     f"{planned}{short}: {zones_used or 'no room'}")
    fitting_text = f"{fitting:.1%}" if fitting is not None else "none up to 100%"
    spine_text = f"{spine:.2f} um" if spine is not None else "none (the arms are too short)"
    lines.append(f"    every unit in place at {fitting_text}; at {plan.utilization:.0%} the units need a spine of "
                 f"{spine_text}, the spine between the partitions is {geometry.spine_width:.2f} um")
    return lines
