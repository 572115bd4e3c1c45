import os

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", os.environ["SRAM_MACRO"] + ".lef")]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["LANE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LANE_PICTURE"], 1600, 1700)
