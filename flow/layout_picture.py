"""Draw the final GDS as a PNG: macros, cells and Metal1 to TopMetal2, with the kit's layer colours.

Run as: klayout -zz -r flow/layout_picture.py -rd layout=GDS -rd picture=PNG [-rd box=X0,Y0,X1,Y1]

With box (um), the picture shows that part of the die alone, with TopMetal1 and TopMetal2.
"""
import os

import pya

SIZE = 1000
SHOWN = {(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (39, 0)}
try:
    zoom = [float(value) for value in box.split(",")]  # noqa: F821, set by klayout -rd
    SHOWN = {(126, 0), (134, 0)}
except NameError:
    zoom = None

view = pya.LayoutView()
view.load_layout(layout, True)  # noqa: F821, set by klayout -rd
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
cell_layout = view.cellview(0).layout()

# Fill shapes and the other layers are hidden, so that the wiring and the macros stay readable.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = cell_layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    properties.visible = info is not None and (info.layer, info.datatype) in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
if zoom:
    view.zoom_box(pya.DBox(*zoom))
else:
    view.zoom_fit()
view.save_image(picture, SIZE, SIZE)  # noqa: F821, set by klayout -rd
