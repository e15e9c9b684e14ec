"""sfd_top floorplan, written as the DEF that the flow's floorplan step starts from."""

import json
import math
import os
import re
import sys

import odb

sys.dont_write_bytecode = True
import floorplan_db as fp  # noqa: E402
import unit_plan  # noqa: E402


# Partition orientation by corner, so that every partition has its SRAMs on the outer edge
PARTITIONS = {
    "u_chan0": ("north", "west", "R0"),
    "u_chan1": ("north", "east", "MY"),
    "u_chan2": ("south", "west", "MX"),
    "u_chan3": ("south", "east", "R180"),
}

# Port groups by edge, in order from west to east (north edge) or south to north (west and east edges)
NORTH_PORTS = [
    ("axil", r"s_axil_"),
    ("tap", r"(tck|tms|tdi|tdo|trst_n)$"),
    ("clock", r"(clk|axil_clk_en|rst_n|axil_rst_n)$"),
    ("scan", r"scan_en$"),
]
SCAN_PORTS = r"scan_(in|out)\[(\d+)\]$"
WEST_PORTS = [("front end", r"fe_")]
EAST_PORTS = [("stream", r"m_axis_")]
ASPECT = 1.5


def main():
    results = fp.setting("RESULTS_DIR")
    design = fp.open_design(f"{results}/1_synth.odb")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    for liberty in fp.setting("SLOW_LIB_FILES").split():
        fp.tcl(design, f"read_liberty {liberty}")

    utilization = fp.setting("FLOORPLAN_UTILIZATION", float)
    growth = fp.Growth.from_settings()
    sram_halo = fp.setting("FLOORPLAN_SRAM_HALO", float)
    sram_channel = fp.setting("FLOORPLAN_SRAM_CHANNEL", float)
    edge_channel = fp.setting("FLOORPLAN_EDGE_CHANNEL", float)
    arm = fp.setting("FLOORPLAN_ARM_HEIGHT", float)
    partition_halo = fp.setting("FLOORPLAN_PARTITION_HALO", float)
    partition_name = fp.setting("FLOORPLAN_PARTITION_MASTER")
    sram_name = fp.setting("SRAM_MASTER")

    site = fp.find_site(block, fp.setting("PLACE_SITE"))
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu

    # Partitions and SRAMs by master
    partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == partition_name}
    if sorted(partitions) != sorted(PARTITIONS):
        raise fp.FloorplanError(f"expected {' '.join(PARTITIONS)} of {partition_name}, found {' '.join(sorted(partitions))}")
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == sram_name),
                   key=lambda inst: fp.natural_key(inst.getName()))
    if len(srams) != 4:
        raise fp.FloorplanError(f"expected 4 instances of {sram_name}, found {len(srams)}")
    partition_master = next(iter(partitions.values())).getMaster()
    partition_width = partition_master.getWidth() / dbu
    partition_height = partition_master.getHeight() / dbu
    sram_master = srams[0].getMaster()
    sram_size = (sram_master.getWidth() / dbu, sram_master.getHeight() / dbu)

    # Outline: 3:2, with the partitions in the corners, the spine taking the width between them and
    # the arms the height. The height is the least at which every unit of the top has its region in
    # the spine and arms at the target utilization (unit plan), for each SRAM arrangement, with an
    # arm of at least FLOORPLAN_ARM_HEIGHT. Every gap other than the spine and the arms is a plain
    # channel.
    sizes = (partition_width, partition_height, edge_channel, site_width, row_height)
    unit_cells = unit_plan.unit_cells(design, block)
    cell_areas = unit_plan.grown_areas(unit_cells, growth)
    port_heights = partition_port_heights(partition_master, dbu)
    least = fp.snap_up(2 * partition_height + arm + 2 * edge_channel, row_height)
    solved = {}
    for arrangement in unit_plan.ARRANGEMENTS:
        height = least
        while height <= 2 * least and not unit_fit(arrangement, height, sizes, sram_size, sram_channel, sram_halo,
                                                   cell_areas, utilization):
            height += row_height
        if height > 2 * least:
            print(f"  outline for {arrangement} SRAMs: none, the units do not fit at {utilization:.0%} up to a "
                  f"height of {2 * least:.2f} um")
            continue
        opposite = ports_opposite(arrangement, height, sizes, sram_size, sram_channel, sram_halo, port_heights)
        solved[arrangement] = (height, opposite)
        boxes = outline(height, sizes)[3]
        print(f"  outline for {arrangement} SRAMs: height {height:.2f} um, arms "
              f"{boxes['u_chan0'][1] - boxes['u_chan2'][3]:.2f} um, {opposite} of {4 * len(port_heights)} partition "
              f"ports level with the FFT SRAMs")

    # Only Metal5 crosses the FFT SRAMs, and their grid's vias take many of its tracks, so a partition
    # port opposite a pair is reached round it (the overflow of run top-route-1). Of the arrangements
    # that leave every port facing the hub, the one with the lower outline is built, and R90 pairs on
    # a tie, since their supply pins cross the TopMetal1 straps.
    usable = [arrangement for arrangement in solved if solved[arrangement][1] == 0]
    if not usable:
        raise fp.FloorplanError("no SRAM arrangement holds the units with every partition port facing the hub")
    built = min(usable, key=lambda arrangement: (solved[arrangement][0], arrangement != "R90"))
    height = solved[built][0]
    die, core, spine_x, boxes = outline(height, sizes)
    arm = boxes["u_chan0"][1] - boxes["u_chan2"][3]
    width = die[2]
    spine = spine_x[1] - spine_x[0]
    fp.tcl(design, f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
                   f"-core_area {{{' '.join(map(str, core))}}} -site {site.getName()}")
    fp.tcl(design, f"source {fp.setting('MAKE_TRACKS')}")

    # Partitions in the corners, a plain channel to each die edge
    partition_boxes = {}
    for name, (row, column, orient) in PARTITIONS.items():
        x, y = boxes[name][:2]
        place_fixed(partitions[name], orient, x, y, partition_halo, dbu)
        partition_boxes[name] = boxes[name]
        blockages = plain_channels(partition_boxes[name], row, column, die)
        for box in blockages:
            odb.dbBlockage_create(block, *[round(value * dbu) for value in box])
        print(f"  {name} {orient} at ({x:.2f}, {y:.2f}), channels {len(blockages)}")

    # FFT SRAMs: a pair at the north and at the south end of the spine, pins facing across each pair's
    # channel, R90 pairs side by side and R0 pairs one above the other
    geometry = unit_plan.Geometry.from_partitions(core, list(partition_boxes.values()), site_width)
    sram_boxes = unit_plan.sram_boxes(geometry, built, sram_size, sram_channel)
    faces = {"R90": [("R90", "east"), ("MXR90", "west")], "R0": [("MX", "north"), ("R0", "south")]}[built]
    for index, (inst, box) in enumerate(zip(srams, sram_boxes)):
        orient, side = faces[index % 2]
        place_fixed(inst, orient, box[0], box[1], sram_halo, dbu)
        if fp.pin_side(inst) != side:
            raise fp.FloorplanError(f"{inst.getName()} {orient} has its pins {fp.pin_side(inst)}, not {side}")
        print(f"  {inst.getName()} {orient} at ({box[0]:.2f}, {box[1]:.2f}), pins {side}")

    fp.tcl(design, f"cut_rows -halo_width_x {max(sram_halo, partition_halo)} -halo_width_y {max(sram_halo, partition_halo)}")

    # Ports
    arm_centre = boxes["u_chan2"][3] + arm / 2
    _, _, flops = fp.standard_cell_area(design, block)
    scan_x = scan_columns(block, partition_boxes, spine_x, flops, fp.setting("DFT_PARTITION_CHAINS"))
    # The register bus enters over the strip west of the north SRAM pair, where the register file
    # starts, and the TAP, clock and scan enable ports over the strip east of it, where the TAP is
    # planned. Spread over the whole spine, 127 of the 156 north ports stood over the north FFT SRAM,
    # which their nets cross only on TopMetal1 between its 12 um straps, and the top's detailed route
    # of run signoff-6 ended with 36 violations, all over that SRAM on those nets. The scan ports
    # stay above their columns.
    north_pair = [box for box in sram_boxes if (box[1] + box[3]) / 2 > (core[1] + core[3]) / 2]
    west_strip = (spine_x[0], min(box[0] for box in north_pair) - sram_halo)
    east_strip = (max(box[2] for box in north_pair) + sram_halo, spine_x[1])
    north_spans = {"axil": west_strip, "tap": east_strip, "clock": east_strip, "scan": east_strip}
    placed = place_edge(design, block, die, "north", NORTH_PORTS, (spine_x[0], spine_x[1]), ["Metal4"], scan_x,
                        north_spans)
    placed += place_edge(design, block, die, "west", WEST_PORTS, (arm_centre, arm_centre), ["Metal3", "Metal5"])
    placed += place_edge(design, block, die, "east", EAST_PORTS, (arm_centre, arm_centre), ["Metal3", "Metal5"])
    unplaced = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
    if unplaced:
        raise fp.FloorplanError(f"ports in no group: {' '.join(unplaced[:10])}")

    # Top region utilization, the spine and arms less the SRAMs and their halos
    cell_area, buffers, flops = fp.standard_cell_area(design, block)
    grown_area = sum(cell_areas.values())
    region = width * height - sum(area(box) for box in partition_boxes.values())
    region -= sum(area(box) for name, box in partition_boxes.items()
                  for box in plain_channels(box, PARTITIONS[name][0], PARTITIONS[name][1], die))
    blocked = fp.union_area([fp.clip(fp.grow(box, sram_halo), core) for box in sram_boxes])
    free = region - blocked
    print(f"sfd_top floorplan: die {width:.2f} x {height:.2f} um ({width * height / 1e6:.2f} mm2), "
          f"spine {spine:.2f} um, arms {arm:.2f} um")
    print(f"  standard cells {cell_area:.0f} um2 without {buffers} synthesis buffers, {flops} flip-flops, "
          f"{growth.describe()}: {grown_area:.0f} um2")
    print(f"  top region free area {free:.0f} um2, utilization {cell_area / free:.1%} as synthesized, "
          f"{grown_area / free:.1%} with growth, target {utilization:.0%}")

    # Unit plan of the spine and arms, for the SRAMs placed above and for the other arrangement in the
    # same outline
    results = unit_plan.compare(geometry, built, sram_boxes, sram_size, sram_channel, sram_halo, cell_areas,
                                utilization)
    lines = []
    for arrangement in unit_plan.ARRANGEMENTS:
        unit_plan.report_result(arrangement, results[arrangement], lines)
    print("\n".join(lines))
    others = "".join(f", against {solved[other][0]:.2f} um for {other} pairs with {solved[other][1]} ports opposite"
                     for other in solved if other != built)
    print(f"  SRAM arrangement: {built} pairs, in a height of {height:.2f} um{others}")
    problem = unit_plan.shortfall(results[built])
    if problem:
        raise fp.FloorplanError(problem)

    # Tracks come again from the flow's floorplan step
    for grid in list(block.getTrackGrids()):
        odb.dbTrackGrid_destroy(grid)

    # Only the macros go into the DEF: the flow's floorplan step drops dead registers before it
    # reads the file, and a component it no longer has stops the DEF reader.
    for inst in list(block.getInsts()):
        if not inst.getMaster().isBlock():
            odb.dbInst_destroy(inst)

    def_path = fp.setting("FLOORPLAN_DEF")
    os.makedirs(os.path.dirname(def_path), exist_ok=True)
    fp.tcl(design, f"write_def {def_path}.tmp")
    os.replace(f"{def_path}.tmp", def_path)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def outline(height, sizes):
    """Die, core, spine and partition boxes of a 3:2 outline of the given height, in um."""
    partition_width, partition_height, edge_channel, site_width, row_height = sizes
    width = fp.snap_up(ASPECT * height, site_width)
    margin_x = 10 * site_width
    margin_y = row_height
    die = (0.0, 0.0, width, height)
    core = (margin_x, margin_y, width - margin_x, fp.snap_down(height - margin_y - margin_y, row_height) + margin_y)
    spine_x = (edge_channel + partition_width, width - edge_channel - partition_width)
    boxes = {}
    for name, (row, column, _) in PARTITIONS.items():
        x = edge_channel if column == "west" else width - edge_channel - partition_width
        y = edge_channel if row == "south" else height - edge_channel - partition_height
        x = fp.snap_down(x, site_width)
        y = fp.snap_down(y, row_height)
        boxes[name] = (x, y, x + partition_width, y + partition_height)
    return die, core, spine_x, boxes


def unit_fit(arrangement, height, sizes, sram_size, channel, halo, cell_areas, utilization):
    """Whether every unit has its region at the utilization in the outline of this height."""
    _, core, _, boxes = outline(height, sizes)
    geometry = unit_plan.Geometry.from_partitions(core, list(boxes.values()), sizes[3])
    srams = unit_plan.sram_boxes(geometry, arrangement, sram_size, channel)
    try:
        return unit_plan.plan_units(arrangement, geometry, srams, halo, cell_areas, utilization).fits
    except fp.FloorplanError:
        # A spine narrower than an SRAM pair with its halos
        return False


def partition_port_heights(master, dbu):
    """Heights of the partition's signal pins above its south edge, as drawn (R0), in um."""
    heights = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = mterm.getBBox()
        heights.append((box.yMin() + box.yMax()) / 2 / dbu)
    if not heights:
        raise fp.FloorplanError(f"{master.getName()} has no signal pins")
    return heights


def ports_opposite(arrangement, height, sizes, sram_size, channel, halo, port_heights):
    """Partition ports level with an FFT SRAM pair or its halos, in the outline of this height."""
    _, core, _, boxes = outline(height, sizes)
    geometry = unit_plan.Geometry.from_partitions(core, list(boxes.values()), sizes[3])
    srams = unit_plan.sram_boxes(geometry, arrangement, sram_size, channel)
    ports = []
    for name, (row, _, _) in PARTITIONS.items():
        box = boxes[name]
        # MX and R180 turn the partition's south edge to the north
        ports += [box[1] + value if row == "north" else box[3] - value for value in port_heights]
    return len(unit_plan.ports_opposite_srams(geometry, srams, halo, ports))


def place_fixed(inst, orient, x, y, halo, dbu):
    inst.setOrient(orient)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("FIRM")
    margin = round(halo * dbu)
    odb.dbBox_create(inst, margin, margin, margin, margin)


def plain_channels(box, row, column, die):
    """The two channels between a corner partition and the die edges."""
    x1, y1, x2, y2 = box
    if column == "west":
        side = (die[0], y1, x1, y2)
    else:
        side = (x2, y1, die[2], y2)
    if row == "north":
        end = (min(x1, side[0]), y2, max(x2, side[2]), die[3])
    else:
        end = (min(x1, side[0]), die[1], max(x2, side[2]), y1)
    return [side, end]


def scan_columns(block, partition_boxes, spine_x, flops, partition_report):
    """x of each scan chain's port pair, above the spine column that its chain takes.

    The stitch (flow/dft/chain_order.py) runs every chain as a U through a column of the
    spine: the chains of the west partitions in the western columns, the top's own chains
    in the middle and those of the east partitions in the east, each column as wide as its
    share of the top's registers. Chains have one length, so an own chain takes L
    registers and a segment L less its partition chain."""
    with open(partition_report) as stream:
        partition_lengths = {chain["scan_in"]: chain["length"] for chain in json.load(stream)["chains"]}
    middle = (spine_x[0] + spine_x[1]) / 2
    chains = {}
    for bterm in block.getBTerms():
        match = re.match(SCAN_PORTS, bterm.getName())
        if not match or match.group(1) != "in":
            continue
        index = int(match.group(2))
        side, length = "own", 0
        for iterm in bterm.getNet().getITerms() if bterm.getNet() else []:
            inst = iterm.getInst()
            if inst.getName() in partition_boxes:
                box = partition_boxes[inst.getName()]
                side = "west" if (box[0] + box[2]) / 2 < middle else "east"
                length = partition_lengths[iterm.getMTerm().getName()]
        chains[index] = (side, length)
    if not chains:
        raise fp.FloorplanError("no scan_in ports")
    chain_length = (flops + sum(length for _, length in chains.values())) / len(chains)
    order = sorted(chains, key=lambda index: (("west", "own", "east").index(chains[index][0]), index))
    shares = [max(chain_length - chains[index][1], 1.0) for index in order]
    positions = {}
    done = 0.0
    for index, share in zip(order, shares):
        positions[index] = spine_x[0] + (spine_x[1] - spine_x[0]) * (done + share / 2) / sum(shares)
        done += share
    return positions


def place_edge(design, block, die, edge, groups, span, layers, pairs=None, group_spans=None):
    """Ports of the given groups along one die edge, inside span, or centred on it if span is a point.

    Neighbouring ports alternate between the given layers and keep two tracks apart on each layer.
    Scan port pairs in pairs (chain index to position) take the two slots nearest their position.
    A group named in group_spans takes only slots inside its own span, which the slot pitch is then
    made to hold with the scan pairs that fall in it.
    """
    pairs = pairs or {}
    group_spans = group_spans or {}
    names = {group: [] for group, _ in groups}
    for bterm in block.getBTerms():
        name = bterm.getName()
        group = next((group for group, pattern in groups if re.match(pattern, name)), None)
        if group is not None:
            names[group].append(name)
    ordered = [(group, sorted(names[group], key=fp.natural_key)) for group, _ in groups if names[group]]
    if not ordered:
        return []

    vertical = edge in ("north", "south")
    grid = block.findTrackGrid(block.getDb().getTech().findLayer(layers[0]))
    step = (grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0))[2] / block.getDbUnitsPerMicron()
    count = sum(len(group_names) for _, group_names in ordered) + 2 * len(pairs) + 4 * (len(ordered) - 1)
    least_pitch = 2 * step / len(layers)
    if span[1] - span[0] < count * least_pitch:
        centre = (span[0] + span[1]) / 2
        span = (centre - count * least_pitch / 2, centre + count * least_pitch / 2)
    pitch = (span[1] - span[0]) / count

    # Each group span holds its groups, the gaps between them and the scan pairs inside it
    for own in sorted(set(group_spans.values())):
        members = [group_names for group, group_names in ordered if group_spans.get(group) == own]
        wanted = sum(len(group_names) for group_names in members) + 4 * (len(members) - 1) + \
            2 * sum(1 for position in pairs.values() if own[0] <= position <= own[1]) + 1
        pitch = min(pitch, (own[1] - own[0]) / wanted)
    if pitch < least_pitch - 1e-6:
        raise fp.FloorplanError(f"the {edge} edge's port spans need a pitch of {pitch:.2f} um, "
                                f"under {least_pitch:.2f} um")
    pitch = fp.snap_down(pitch, step / len(layers))
    first = fp.snap_up(span[0] + pitch / 2, step)
    count = max(count, int((span[1] - first) / pitch) + 1)

    # Scan pairs first, then the groups in order in the slots left, four slots apart
    slots = [None] * count
    for index in sorted(pairs, key=pairs.get):
        wanted = min(count - 2, max(0, round((pairs[index] - first) / pitch - 0.5)))
        free = [slot for slot in range(count - 1) if slots[slot] is None and slots[slot + 1] is None]
        if not free:
            raise fp.FloorplanError(f"no room on the {edge} edge for scan chain {index}")
        slot = min(free, key=lambda slot: abs(slot - wanted))
        slots[slot], slots[slot + 1] = f"scan_in[{index}]", f"scan_out[{index}]"
    position = 0
    own_span = None
    for number, (group, group_names) in enumerate(ordered):
        if group_spans.get(group) != own_span:
            own_span = group_spans.get(group)
            position = 0 if own_span is None else max(0, math.ceil((own_span[0] - first) / pitch))
        elif number > 0:
            gap = 0
            while gap < 4 and position < count:
                gap += slots[position] is None
                position += 1
        for name in group_names:
            while position < count and slots[position] is not None:
                position += 1
            if position >= count or (own_span is not None and first + position * pitch > own_span[1]):
                raise fp.FloorplanError(f"no room on the {edge} edge for {name} inside its span")
            slots[position] = name
    placed = [name for name in slots if name is not None]
    for group, group_names in ordered:
        print(f"  ports {group}: {len(group_names)} on the {edge} edge from "
              f"{first + slots.index(group_names[0]) * pitch:.2f} to "
              f"{first + slots.index(group_names[-1]) * pitch:.2f}, pitch {pitch:.2f} um")
    for index in sorted(pairs, key=pairs.get):
        print(f"  scan_in[{index}] at {first + slots.index(f'scan_in[{index}]') * pitch:.2f} "
              f"for a column centred at {pairs[index]:.2f}")

    for index, name in enumerate(slots):
        if name is None:
            continue
        position = first + index * pitch
        layer = layers[index % len(layers)]
        if edge == "north":
            location, size = (position, die[3] - 0.5), (0.2, 1.0)
        elif edge == "west":
            location, size = (die[0] + 0.5, position), (1.0, 0.2)
        else:
            location, size = (die[2] - 0.5, position), (1.0, 0.2)
        fp.tcl(design, f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                       f"-pin_size {{{size[0]} {size[1]}}}")
    return placed


fp.run(main)
