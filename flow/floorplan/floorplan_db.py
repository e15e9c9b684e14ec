"""Database access and geometry shared by the floorplan generators."""

import os
import re
import sys

import odb
from openroad import Design, Tech


# Flip-flops of the kit, plain and scan
FLIP_FLOP = re.compile(r"^sg13g2_s?df")


class FloorplanError(Exception):
    pass


def setting(name, convert=str):
    if name not in os.environ or os.environ[name] == "":
        raise FloorplanError(f"flow variable {name} is not set")
    return convert(os.environ[name])


_tech = []


def open_design(odb_path):
    # The design lives only as long as its Tech object, so keep that for the whole run
    _tech.append(Tech())
    design = Design(_tech[-1])
    design.readDb(odb_path)
    return design


def tcl(design, command):
    # evalTclString returns the result and raises nothing, so catch errors in Tcl
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{return \"ERROR: $message\"}} else {{return $message}}")
    if result.startswith("ERROR: "):
        raise FloorplanError(f"{command.split()[0]}: {result[7:]}")
    return result


def find_site(block, name):
    for lib in block.getDb().getLibs():
        site = lib.findSite(name)
        if site:
            return site
    raise FloorplanError(f"site {name} not found")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_up(value, grid):
    return _snap(value, grid, up=True)


def snap_down(value, grid):
    return _snap(value, grid, up=False)


def _snap(value, grid, up):
    # Work in nanometres so that the grids of 0.48 and 0.42 um stay exact
    value_nm = round(value * 1000)
    grid_nm = round(grid * 1000)
    steps = -(-value_nm // grid_nm) if up else value_nm // grid_nm
    return steps * grid_nm / 1000


def union_area(rects):
    """Area covered by a list of (x1, y1, x2, y2) rectangles."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, bound):
    x1, y1 = max(rect[0], bound[0]), max(rect[1], bound[1])
    x2, y2 = min(rect[2], bound[2]), min(rect[3], bound[3])
    if x2 <= x1 or y2 <= y1:
        return None
    return (x1, y1, x2, y2)


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def standard_cell_area(design, block):
    """Area of the standard cells in um2 without the buffers that synthesis inserted, the number of
    those buffers, and the number of flip-flops."""
    dbu = block.getDbUnitsPerMicron()
    area = 0.0
    buffers = 0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        if design.isBuffer(master):
            buffers += 1
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
        flops += is_flip_flop(master)
    return area, buffers, flops


def is_flip_flop(master):
    return FLIP_FLOP.match(master.getName()) is not None


class Growth:
    """Cell area that the flow adds after synthesis, by class.

    Scan flops and the clock tree grow with the flip-flops (flop_area, um2 each), and ties, repair,
    port and SRAM input buffers, the stitch, hold buffers and diodes with the synthesized area
    (factor). The settings are derived in the specification (Cell growth and the utilization band).
    """

    def __init__(self, factor, flop_area):
        self.factor = factor
        self.flop_area = flop_area

    @classmethod
    def from_settings(cls):
        return cls(setting("FLOORPLAN_CELL_GROWTH", float), setting("FLOORPLAN_FLOP_AREA", float))

    def grown(self, area, flops):
        return area * self.factor + flops * self.flop_area

    def describe(self):
        return f"growth {self.factor} and {self.flop_area} um2 a flip-flop"


def pin_side(inst):
    """Side of the instance's bounding box that holds its signal pins."""
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    centre_y = (box.yMin() + box.yMax()) / 2
    sums = [0.0, 0.0]
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        sums[0] += (pin_box.xMin() + pin_box.xMax()) / 2 - centre_x
        sums[1] += (pin_box.yMin() + pin_box.yMax()) / 2 - centre_y
        count += 1
    dx, dy = sums[0] / count, sums[1] / count
    if abs(dx) > abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def run(main):
    try:
        main()
    except FloorplanError as error:
        print(f"[ERROR FLOORPLAN] {error}", file=sys.stderr)
        sys.exit(1)
