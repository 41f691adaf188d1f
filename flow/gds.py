# ----------------------------------------------------------------------
# gds.py: stream the routed DEF to GDS with the cells' own layouts
# ----------------------------------------------------------------------
#
# Usage: python3 flow/gds.py ROUTED.def OUT.gds
#
# The DEF is read with the technology and cell LEFs and the layer map of
# the kit's KLayout technology. Standard cells take their layout from the
# kit's GDS libraries and stay instances. The memory macros have no layout
# in the kit and stay empty cells, as black boxes: their LEF pins are
# 24 nm squares, narrower than the M4 width rule, so drawing them would
# only add rule markers. The script fails if any other cell is left
# without a layout.

import os
import sys

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                       "platforms", "asap7"))
MACRO_MASTERS = ["fakeram_256x128", "fakeram7_64x256",
                 "fakeregfile_64x64", "fakeregfile_32x46"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds",
            "asap7sc7p5t_28_SL_220121a.gds"]
CELL_LEF = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"


def main(def_path, gds_path):
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(PLATFORM, "lef")
    config.lef_files = [os.path.join(lef_dir, name) for name in
                        [TECH_LEF] + CELL_LEF + [m + ".lef" for m in MACRO_MASTERS]]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False

    # The kit's cell layouts stand in for the LEF abstracts of the cells
    cells = []
    for name in CELL_GDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, "gds", name))
        cells.append(library)
    config.macro_layouts = cells
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("gds: no top cell in %s" % def_path)

    # The reader leaves the macros as ghost cells, which would not be
    # written; they become empty cells
    for master in MACRO_MASTERS:
        target = layout.cell(master)
        if target is not None:
            target.ghost_cell = False

    # Every master in the top but the memory macros must have a layout
    library_names = set()
    for library in cells:
        library_names.update(c.name for c in library.each_cell())
    missing = []
    counts = {}
    for inst in top.each_inst():
        name = inst.cell.name
        counts[name] = counts.get(name, 0) + 1
    for name in sorted(counts):
        cell = layout.cell(name)
        base = name.split("$")[0]
        if base.startswith("VIA_"):
            if cell.is_empty():
                missing.append(name)
            continue
        if base in MACRO_MASTERS:
            continue
        if base not in library_names or cell.is_empty():
            missing.append(name)
    if missing:
        sys.exit("gds: cells without a layout: %s" % ", ".join(missing[:20]))

    top.name = "pwc_top"
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_path, save)
    print("gds: %s, top %s, %d instances of %d masters, %d of them memory macros"
          % (gds_path, top.name, sum(counts.values()), len(counts),
             sum(n for c, n in counts.items() if c.split("$")[0] in MACRO_MASTERS)))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py ROUTED.def OUT.gds")
    main(sys.argv[1], sys.argv[2])
