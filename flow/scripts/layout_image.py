# -----------------------------------------------------------------------------
# layout_image.py : PNG picture of a placed or routed DEF
# -----------------------------------------------------------------------------
"""python3 flow/scripts/layout_image.py DEF PNG [LEF ...]

Draws the DEF with the ASAP7 technology, cell and SRAM LEFs of the platform
and any further LEFs (a hardened block's view), zoomed to fit.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]

lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeregfile_128x64.lef",
)] + [os.path.abspath(name) for name in sys.argv[3:]]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 660)
