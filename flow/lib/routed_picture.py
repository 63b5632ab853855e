import os

import pya

# klayout -zz -r flow/lib/routed_picture.py -rd gds=GDS -rd png=PNG
layers = os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp"

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
scale = 800 / max(box.width(), box.height())
width = int(box.width() * scale)
height = int(box.height() * scale)
view.save_image(png, width, height)
print(f"routed picture {png}: {width} x {height}")
