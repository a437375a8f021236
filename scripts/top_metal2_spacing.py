import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(text):
    print(f"FAIL tm2_spacing: {text}")
    sys.exit(1)


def load(path, lefs, layer_map):
    for needed in [path] + lefs + ([layer_map] if lefs else []):
        if not os.path.isfile(needed):
            fail(f"cannot read {needed}")
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        if not lefs:
            fail("a DEF needs --lef files")
        options.lefdef_config.map_file = layer_map
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="GDS, or DEF with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--write-region", help="write the TopMetal2 drawing alone to this GDS")
    args = parser.parse_args()

    layout = load(args.layout, args.lef, args.map)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.layout} has {len(tops)} top cells")
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        fail(f"{args.layout} has no TopMetal2 drawing ({TOP_METAL2[0]}/{TOP_METAL2[1]})")
    metal = db.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{args.layout} has no TopMetal2 shapes")
    if args.write_region:
        copy = db.Layout()
        copy.dbu = layout.dbu
        copy.create_cell(tops[0].name).shapes(copy.layer(*TOP_METAL2)).insert(metal)
        copy.write(args.write_region)

    # Parts of lines wider than 5 um survive shrinking by half that width and growing back.
    half = int(round(WIDTH_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)

    # Facing edges under 5 um apart with a common run over 50 um, kept where the middle of either
    # edge lies on a wide line. The middle is used because a narrow strap may end on a wide pad.
    close = metal.space_check(int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Projection, None,
                              int(round(RUN_UM / layout.dbu)) + 1, None)
    faults = []
    for pair in close.each():
        sides = [db.Region(db.Box(edge.bbox().center(), edge.bbox().center()).enlarged(1, 1))
                 for edge in (pair.first, pair.second)]
        if any(not wide.interacting(side).is_empty() for side in sides):
            faults.append(pair)

    lines = metal.count()
    wide_count = wide.count()
    if faults:
        where = "; ".join(f"{pair.distance() * layout.dbu:.2f} um at "
                          f"({pair.bbox().center().x * layout.dbu:.1f}, {pair.bbox().center().y * layout.dbu:.1f})"
                          for pair in faults[:4])
        print(f"FAIL tm2_spacing: {len(faults)} places where a TopMetal2 line over {WIDTH_UM:g} um wide runs over "
              f"{RUN_UM:g} um within {SPACE_UM:g} um of another: {where} in {args.layout}")
        return 1
    print(f"PASS tm2_spacing: {lines} TopMetal2 shapes, {wide_count} wider than {WIDTH_UM:g} um, {close.count()} "
          f"pairs under {SPACE_UM:g} um with a run over {RUN_UM:g} um, none beside a wide line, in {args.layout}")
    return 0


sys.exit(main())
