"""sfd_chan floorplan, written as the DEF that the flow's floorplan step starts from."""

import os
import re
import sys

import odb

sys.dont_write_bytecode = True
import floorplan_db as fp  # noqa: E402


# Port groups on the spine edge, from the south end (nearest the spine centre) to the north end.
# All of them stand within FLOORPLAN_PIN_SPAN of the south end, the part of the edge that faces the
# top's hub between its FFT SRAM pairs: the rest of the edge faces those SRAMs, over which only
# Metal5 runs across, and ports there overflowed the top's global route (run top-route-1).
PORT_GROUPS = [
    ("drain", r"drain_"),
    ("dwell", r"dwell_"),
    ("norm", r"norm_"),
    ("clock", r"(clk|rst_n)$"),
    ("adc", r"adc_"),
    ("lo", r"lo_"),
    ("test", r"(scan_en|test_mode|scan_in|scan_out)(\[|$)"),
    ("bist", r"bist_"),
]
PIN_LAYER = "Metal3"
PIN_SIZE = (1.0, 0.2)
GROUP_GAP_PITCHES = 4


def main():
    results = fp.setting("RESULTS_DIR")
    design = fp.open_design(f"{results}/1_synth.odb")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    for liberty in fp.setting("SLOW_LIB_FILES").split():
        fp.tcl(design, f"read_liberty {liberty}")

    utilization = fp.setting("FLOORPLAN_UTILIZATION", float)
    growth = fp.Growth.from_settings()
    halo = fp.setting("FLOORPLAN_SRAM_HALO", float)
    channel = fp.setting("FLOORPLAN_SRAM_CHANNEL", float)
    orient = fp.setting("FLOORPLAN_SRAM_ORIENT")
    depth_ratio = fp.setting("FLOORPLAN_EAST_TO_SOUTH", float)
    sram_name = fp.setting("SRAM_MASTER")

    site = fp.find_site(block, fp.setting("PLACE_SITE"))
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu

    # SRAMs by master
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == sram_name),
                   key=lambda inst: fp.natural_key(inst.getName()))
    others = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst not in srams]
    if len(srams) != 4:
        raise fp.FloorplanError(f"expected 4 instances of {sram_name}, found {len(srams)}")
    if others:
        raise fp.FloorplanError(f"unexpected hard macros: {' '.join(others)}")
    master = srams[0].getMaster()
    length = master.getWidth() / dbu
    depth = master.getHeight() / dbu

    # Cell area and the free area it needs
    cell_area, buffers, flops = fp.standard_cell_area(design, block)
    grown_area = growth.grown(cell_area, flops)
    free_needed = grown_area / utilization

    # SRAM row, drawn as u_chan0 (R0, north-west) sees it: on the north edge from the west corner,
    # pins facing across each pair's channel, logic south and east, ports on the east (spine) edge
    if orient == "R90":
        sram_width, sram_height = depth, length
        row_width = 4 * sram_width + 2 * channel + 2 * halo
        row_height_um = sram_height
    elif orient == "R0":
        sram_width, sram_height = length, depth
        row_width = 2 * sram_width + 2 * halo
        row_height_um = 2 * sram_height + channel
    else:
        raise fp.FloorplanError(f"FLOORPLAN_SRAM_ORIENT must be R90 or R0, not {orient}")

    def sram_boxes(core):
        boxes = []
        top = core[3]
        for index in range(4):
            if orient == "R90":
                pair, member = divmod(index, 2)
                x = core[0] + pair * (2 * sram_width + channel + 2 * halo) + member * (sram_width + channel)
                y = top - sram_height
            else:
                column, member = divmod(index, 2)
                x = core[0] + column * (sram_width + 2 * halo)
                y = top - sram_height - member * (sram_height + channel)
            boxes.append((x, y, x + sram_width, y + sram_height))
        return boxes

    def free_area(core):
        blocked = [fp.clip(fp.grow(box, halo), core) for box in sram_boxes(core)]
        return (core[2] - core[0]) * (core[3] - core[1]) - fp.union_area(blocked)

    def core_for(south_depth):
        width = fp.snap_up(row_width + halo + depth_ratio * south_depth, site_width)
        height = fp.snap_up(row_height_um + halo + south_depth, row_height)
        return (0.0, 0.0, width, height)

    def least(make_core):
        low, high = 0.0, 2000.0
        if free_area(make_core(high)) < free_needed:
            raise fp.FloorplanError("no outline up to 2 mm of logic depth holds the cells")
        while high - low > 0.1:
            middle = (low + high) / 2
            if free_area(make_core(middle)) >= free_needed:
                high = middle
            else:
                low = middle
        return make_core(high)

    # Smallest core whose free area holds the grown cells
    core_size = least(core_for)

    # In the top, the FFT SRAM pairs reach FLOORPLAN_PIN_CLEARANCE past the partition's outer edge,
    # and the ports must stand beyond them, opposite the hub. So the ports' span is a lower bound on
    # the height, and where it binds the logic east of the SRAMs is made shallower to suit.
    margin_y = row_height
    pin_span = fp.setting("FLOORPLAN_PIN_SPAN", float)
    clearance = fp.setting("FLOORPLAN_PIN_CLEARANCE", float)
    least_height = fp.snap_up(pin_span + clearance - margin_y, row_height)
    if core_size[3] < least_height:
        print(f"  core height {core_size[3]:.2f} um raised to {least_height:.2f} um for the ports")
        core_size = least(lambda east_depth: (0.0, 0.0, fp.snap_up(row_width + halo + east_depth, site_width),
                                              least_height))
    else:
        print(f"  core height {core_size[3]:.2f} um, at least {least_height:.2f} um for the ports")

    # A frozen outline: the top is floorplanned around the partition, so a later synthesis of the
    # partition keeps the core that the top was built for, as long as it still holds the cells
    frozen = os.environ.get("FLOORPLAN_CORE_SIZE", "")
    if frozen:
        width, height = (float(value) for value in frozen.split())
        if free_area((0.0, 0.0, width, height)) < free_needed:
            raise fp.FloorplanError(f"the frozen core {width} x {height} um no longer holds the cells")
        if height < least_height:
            raise fp.FloorplanError(f"the frozen core {width} x {height} um is lower than the {least_height:.2f} um "
                                    f"that the ports need")
        print(f"  core frozen at {width} x {height} um, derived {core_size[2]:.2f} x {core_size[3]:.2f} um")
        core_size = (0.0, 0.0, width, height)

    # Die with a margin for port escape, core corners on the track grid
    margin_x = 10 * site_width
    core = (margin_x, margin_y, margin_x + core_size[2], margin_y + core_size[3])
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
    fp.tcl(design, f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
                   f"-core_area {{{' '.join(map(str, core))}}} -site {site.getName()}")
    fp.tcl(design, f"source {fp.setting('MAKE_TRACKS')}")

    # SRAM placement
    place_srams(srams, sram_boxes(core), orient, halo, dbu)
    fp.tcl(design, f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

    # Ports on the spine edge
    place_ports(design, block, die, core, dbu)

    free = free_area(core)
    print(f"sfd_chan floorplan: {len(srams)} x {sram_name} {orient}, halo {halo} um, channel {channel} um")
    print(f"  standard cells {cell_area:.0f} um2 without {buffers} synthesis buffers, {flops} flip-flops, "
          f"{growth.describe()}: {grown_area:.0f} um2")
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um")
    print(f"  free area {free:.0f} um2, utilization {cell_area / free:.1%} as synthesized, "
          f"{grown_area / free:.1%} with growth")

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


def place_srams(srams, boxes, orient, halo, dbu):
    # Member 0 of each pair is the west (R90) or upper (R0) one, and member 1 faces it
    faces = {"R90": [("R90", "east"), ("MXR90", "west")], "R0": [("R0", "south"), ("MX", "north")]}[orient]
    for index, (inst, box) in enumerate(zip(srams, boxes)):
        wanted_orient, wanted_side = faces[index % 2]
        inst.setOrient(wanted_orient)
        inst.setLocation(round(box[0] * dbu), round(box[1] * dbu))
        inst.setPlacementStatus("FIRM")
        placed = inst.getBBox()
        if (placed.xMin(), placed.yMin()) != (round(box[0] * dbu), round(box[1] * dbu)):
            raise fp.FloorplanError(f"{inst.getName()} landed at {placed.xMin()}, {placed.yMin()}")
        side = fp.pin_side(inst)
        if side != wanted_side:
            raise fp.FloorplanError(f"{inst.getName()} {wanted_orient} has its pins {side}, not {wanted_side}")
        # A halo box holds the distances from the instance's edges
        margin = round(halo * dbu)
        odb.dbBox_create(inst, margin, margin, margin, margin)
        print(f"  {inst.getName()} {wanted_orient} at ({box[0]:.2f}, {box[1]:.2f}), pins {side}")


def place_ports(design, block, die, core, dbu):
    groups = {name: [] for name, _ in PORT_GROUPS}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = next((group for group, pattern in PORT_GROUPS if re.match(pattern, name)), None)
        if group is None:
            raise fp.FloorplanError(f"port {name} belongs to no port group")
        groups[group].append(name)

    ordered = [(group, sorted(groups[group], key=fp.natural_key)) for group, _ in PORT_GROUPS if groups[group]]
    slots = sum(len(names) for _, names in ordered) + GROUP_GAP_PITCHES * (len(ordered) - 1)
    track = layer_pitch(block, PIN_LAYER)
    span = (core[1] + 10.0, min(core[3] - 10.0, core[1] + fp.setting("FLOORPLAN_PIN_SPAN", float)))
    pitch = fp.snap_down((span[1] - span[0]) / slots, track)
    if pitch < 2 * track:
        raise fp.FloorplanError(f"{slots} pin slots do not fit in {span[1] - span[0]:.1f} um of the spine edge")

    y = fp.snap_up(span[0], track)
    for group, names in ordered:
        print(f"  ports {group}: {len(names)} from y {y:.2f}")
        for name in names:
            fp.tcl(design, f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                           f"-location {{{die[2] - PIN_SIZE[0] / 2} {y:.3f}}} -pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}}")
            y += pitch
        y += GROUP_GAP_PITCHES * pitch


def layer_pitch(block, layer_name):
    layer = block.getDb().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise fp.FloorplanError(f"no tracks on {layer_name}")
    origin, count, step = grid.getGridPatternY(0)
    return step / block.getDbUnitsPerMicron()


fp.run(main)
