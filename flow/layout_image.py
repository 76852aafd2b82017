# Picture of a GDS with the platform's layer colours
#
# klayout -zz -r flow/layout_image.py -rd layout=IN.gds -rd layers=PLATFORM.lyp -rd out=OUT.png -rd width=800

import pya

view = pya.LayoutView()
view.load_layout(layout, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
size = int(width)
view.save_image(out, size, int(size * box.height() / box.width()))
print("layout_image: wrote " + out)
