import glob
import os

import pya

# klayout -zz -r flow/lib/placed_picture.py -rd def=DEF -rd png=PNG -rd lefs="BLOCK.lef ..."
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "asap7_tech_1x_201209.lef"] \
    + sorted(glob.glob(platform + "asap7sc7p5t_28_*_1x_220121a.lef")) \
    + [platform + "fakeram7_256x32.lef", platform + "fakeregfile_64x64.lef"] \
    + [os.path.abspath(lef) for lef in lefs.split()]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

# cells and fences only, since the wires and straps hide them at this scale
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_blockages = False
config.produce_obstructions = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = 800
view.save_image(png, width, max(1, round(width * box.height() / box.width())))
print(f"wrote {png}")
