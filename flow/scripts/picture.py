import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    srams + "/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    srams + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
] + sys.argv[5:]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(picture, width, height)
if not os.path.getsize(picture):
    sys.exit("no picture written")
