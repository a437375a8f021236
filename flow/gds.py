import os
import sys

import klayout.db as db

MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def main():
    def_file, gds_file = sys.argv[1:3]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in MACROS]
    cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    cell_gds += [os.path.join(kit, "sg13g2_sram", "gds", f"{macro}.gds") for macro in MACROS]
    for path in lefs + cell_gds + [def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # DEF WITH EMPTY CELLS
    # The layer map puts pin shapes on datatype 2 beside the drawing on 0, and labels on 25. Cells
    # come in empty, so the kit's own layouts fill them below.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUTS
    for path in cell_gds:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    empty = sorted(name for name in used if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {' '.join(empty[:5])}")

    layout.write(gds_file)
    print(f"gds: {top.name} with {len(used)} cell masters written to {gds_file}")


main()
