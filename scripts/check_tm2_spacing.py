"""Rule TM2.bR of the SG13G2 OpenSource Layout Rules on the flattened TopMetal2 of a GDS."""

import argparse
import os
import sys
import time

import klayout.db as db

TOPMETAL2 = db.LayerInfo(134, 0)
INDUCTOR = db.LayerInfo(27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# Spacings up to this distance are searched for the closest parallel run, which is reported even
# when it is legal.
SEARCH_UM = 100.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def check(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")

    # Load TopMetal2 and the inductor marker only
    layer_map = db.LayerMap()
    layer_map.map(TOPMETAL2, 0)
    layer_map.map(INDUCTOR, 1)
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"expected one top cell, found {len(tops)}")
    top = tops[0]
    dbu = layout.dbu

    def to_dbu(value_um):
        return int(round(value_um / dbu))

    def box_um(box):
        corners = (box.left, box.bottom, box.right, box.top)
        return "({:.3f}, {:.3f}; {:.3f}, {:.3f})".format(*(value * dbu for value in corners))

    shapes = db.Region(top.begin_shapes_rec(layout.layer(TOPMETAL2)))
    if shapes.is_empty():
        fail(f"no TopMetal2 ({TOPMETAL2}) shapes under {top.name}")
    inductors = db.Region(top.begin_shapes_rec(layout.layer(INDUCTOR)))
    metal = (shapes - inductors).merged()

    # Shrinking and regrowing by 2.5 um keeps the parts of lines wider than 5 um, because a line
    # of 5 um or less vanishes in the shrink.
    half_width = to_dbu(WIDE_UM / 2)
    wide = metal.sized(-half_width).sized(half_width) & metal

    # Every TopMetal2 edge facing a wide part, measured square to the edges and kept only where
    # their overlap is over 50 um. Shielding is off because the wide parts lie on the metal
    # itself and would hide every pair of wide lines.
    def facing(distance_um):
        return metal.separation_check(
            wide, to_dbu(distance_um), shielded=False, metrics=db.Region.Projection,
            min_projection=to_dbu(RUN_UM) + 1)

    print(f"{path}")
    print(f"top cell {top.name}, {shapes.count()} TopMetal2 shapes in {metal.count()} polygons, "
          f"{inductors.count()} inductor markers")
    print(f"wide TopMetal2 lines (over {WIDE_UM:g} um): {wide.count()}")

    nearby = facing(SEARCH_UM)
    closest = min(nearby.each(), key=lambda pair: pair.distance(), default=None)
    if closest is None:
        print(f"closest spacing at a wide line with parallel run over {RUN_UM:g} um: "
              f"none within {SEARCH_UM:g} um")
    else:
        print(f"closest spacing at a wide line with parallel run over {RUN_UM:g} um: "
              f"{closest.distance() * dbu:.3f} um at {box_um(closest.bbox())}")

    # Both directions of a pair of wide lines are found, so the gaps are merged into markers
    pairs = facing(SPACE_UM)
    markers = pairs.polygons().merged()
    print(f"violations (space under {SPACE_UM:g} um, run over {RUN_UM:g} um): {markers.count()}")
    for marker in markers.each():
        inside = [pair.distance() for pair in pairs.each() if pair.bbox().inside(marker.bbox())]
        print(f"  TM2.bR space {min(inside) * dbu:.3f} um at {box_um(marker.bbox())}")
    return markers.is_empty()


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR)")
    parser.add_argument("gds")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        passed = check(args.gds)
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
    print(f"run time {time.monotonic() - start:.1f} s")
    print("PASS" if passed else "FAIL TM2.bR")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
