# Picture of a routed GDS: every drawn layer in the kit's layer colours when
# the .lyp is given, else klayout's defaults.
# klayout -zz -r flow/layout_image.py -rd gds=build/flow/final.gds -rd png=runs/x.png [-rd lyp=FILE]

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["gds"], True)
lyp = globals().get("lyp")
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 960, 810)
