"""Standard-cell area by flow stage and cell class, over the synthesized area that the floorplan grows.

Run with openroad -python -exit scripts/utilization_growth.py (see --help)."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan"))

import odb  # noqa: E402

import check_floorplan  # noqa: E402
import floorplan_db  # noqa: E402

# Cells the flow adds, by the name it gives them (last level of the hierarchical name)
ADDED = [
    ("diodes", r"^(ANTENNA|antenna|partition_antenna)"),
    ("ECO", r"^eco_"),
    ("clock tree", r"^(clkbuf|clkload|clknet|delaybuf|clkarm|clkdelay|clkfeed|max_length)"),
    ("hold", r"^hold\d"),
    ("scan stitch", r"^scan_lockup"),
    ("SRAM input buffers", r"^sram_input_buffer_"),
    ("port buffers", r"^(input|output)\d"),
    ("repair", r"^(rebuffer|split|wire|max_cap|place|fanout|gain|load_slew|buffer)\d"),
]
PER_FLOP = ["scan swap", "clock tree"]
GROUPS = ["logic", "flip-flops", "scan swap", "resizing", "synthesis buffers", "synthesis inverters", "tie"] + \
    [name for name, _ in ADDED] + ["other added"]


def cell_kinds(synth_db, liberty):
    """Kind of every library master, and each synthesized instance's master, from the netlist."""
    design = floorplan_db.open_design(synth_db)
    floorplan_db.tcl(design, f"read_liberty {liberty}")
    block = design.getBlock()
    kinds = {}
    for lib in block.getDb().getLibs():
        for master in lib.getMasters():
            name = master.getName()
            if name.startswith("sg13g2_tie"):
                kinds[name] = "tie"
            elif design.isBuffer(master):
                kinds[name] = "buffer"
            elif design.isInverter(master):
                kinds[name] = "inverter"
            elif design.isSequential(master):
                kinds[name] = "sequential"
            else:
                kinds[name] = "logic"
    synthesized = {inst.getName(): inst.getMaster() for inst in block.getInsts() if inst.getMaster().isCore()}
    base, _, flops = floorplan_db.standard_cell_area(design, block)
    return kinds, {name: master.getName() for name, master in synthesized.items()}, base, flops


def master_area(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def stage_areas(path, level, kinds, synthesized, region=None):
    """Cell area by class as the floorplan check counts cells, and the check's region."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    srams, partitions, cells = check_floorplan.classify(block)
    if region is None:
        _, region = check_floorplan.utilization(level, block, srams, partitions, cells)
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    areas = dict.fromkeys(GROUPS, 0.0)
    unknown = {}
    for inst in cells:
        name = inst.getName()
        master = inst.getMaster()
        value = master_area(block, master)
        if name in synthesized:
            original = synthesized[name]
            kind = kinds.get(original, "logic")
            first = master_area(block, masters[original]) if original in masters else value
            if kind == "tie":
                areas["tie"] += value
                continue
            group = {"buffer": "synthesis buffers", "inverter": "synthesis inverters",
                   "sequential": "flip-flops"}.get(kind, "logic")
            areas[group] += first
            if master.getName() != original:
                scan = kind == "sequential" and master.getName().startswith("sg13g2_sdf") and \
                    not original.startswith("sg13g2_sdf")
                areas["scan swap" if scan else "resizing"] += value - first
            continue
        # A slash escaped with a backslash is part of a name that the tool made from a net
        leaf = re.split(r"(?<!\\)/", name)[-1]
        group = next((label for label, pattern in ADDED if re.match(pattern, leaf)), None)
        if group is None and kinds.get(master.getName()) == "tie":
            group = "tie"
        if group is None:
            unknown.setdefault(re.sub(r"\d+", "#", leaf), []).append(value)
            group = "other added"
        areas[group] += value
    odb.dbDatabase.destroy(db)
    return areas, region, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--synth-db", required=True, help="1_synth.odb of the run")
    parser.add_argument("--liberty", required=True, help="a standard-cell Liberty, to tell buffers")
    parser.add_argument("--db", nargs="+", required=True, metavar="STAGE=ODB",
                        help="placed or routed databases of the run, in flow order")
    args = parser.parse_args()

    stages = [item.split("=", 1) for item in args.db]
    if any(len(stage) != 2 for stage in stages):
        print("utilization_growth: give each database as STAGE=ODB")
        return 1
    for path in [args.synth_db, args.liberty] + [path for _, path in stages]:
        if not os.path.isfile(path):
            print(f"utilization_growth: {path} not found")
            return 1
    kinds, synthesized, base, flops = cell_kinds(args.synth_db, args.liberty)

    # The synthesized netlist has no region yet, so it takes the first placed database's
    columns = []
    for label, path in stages:
        areas, region, unknown = stage_areas(path, args.level, kinds, synthesized)
        columns.append((label, areas, region))
        for leaf, values in sorted(unknown.items()):
            print(f"{label}: {len(values)} cells named {leaf} ({sum(values):.0f} um2) counted as other added")
    synth_areas, _, _ = stage_areas(args.synth_db, args.level, kinds, synthesized, region=columns[0][2])
    columns.insert(0, ("synthesis", synth_areas, columns[0][2]))

    print(f"synthesized area without synthesis buffers (the floorplan's base): {base:.0f} um2, {flops} flip-flops")
    print(f"{'class (um2)':22s}" + "".join(f"{label:>12s}" for label, _, _ in columns))
    for group in GROUPS:
        print(f"{group:22s}" + "".join(f"{areas[group]:12.0f}" for _, areas, _ in columns))
    totals = [sum(areas.values()) for _, areas, _ in columns]
    print(f"{'total':22s}" + "".join(f"{total:12.0f}" for total in totals))
    print(f"{'growth over base':22s}" + "".join(f"{total / base:12.3f}" for total in totals))
    print(f"{'region':22s}" + "".join(f"{region:12.0f}" for _, _, region in columns))
    print(f"{'utilization':22s}" + "".join(f"{total / region:12.1%}" for total, (_, _, region)
                                           in zip(totals, columns)))

    # The floorplan's growth settings: scan flops and the tree by flip-flop, the rest over the base
    print(f"{'by class':22s}" + "".join(f"{label:>12s}" for label, _, _ in columns))
    for group in PER_FLOP:
        print(f"{group + ' a flop':22s}" + "".join(f"{areas[group] / flops:12.2f}" for _, areas, _ in columns))
    rest = [total - base - sum(areas[group] for group in PER_FLOP) for total, (_, areas, _) in zip(totals, columns)]
    print(f"{'rest over base':22s}" + "".join(f"{value / base:12.3f}" for value in rest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
