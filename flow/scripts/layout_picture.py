"""Picture of a placed or routed DEF, for runs/.

Usage: layout_picture.py DESIGN.def OUTPUT.png
Needs the klayout module ($PYTHON_EXE) and PDK_ROOT.
"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, f"{name}.lef") for name in macros]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
view.zoom_fit()
view.save_image(sys.argv[2], 1500, 1000)
