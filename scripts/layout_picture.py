# ============================================================================
# layout_picture.py  Small PNG of a placed or routed layout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py LAYOUT.def OUT.png")
    def_path, png_path = sys.argv[1], sys.argv[2]

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

    # Technology and cell abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
    ]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 600)

    if not os.path.exists(png_path) or os.path.getsize(png_path) == 0:
        sys.exit("no picture written")

main()
