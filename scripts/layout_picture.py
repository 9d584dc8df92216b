# Layout picture from a DEF

# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE -rd png=FILE
#        -rd lefs=A.lef,B.lef [-rd size=PIXELS]

import os

import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
kit_lefs = [
    kit + "asap7_tech_1x_201209.lef",
    kit + "asap7sc7p5t_28_R_1x_220121a.lef",
    kit + "asap7sc7p5t_28_L_1x_220121a.lef",
    kit + "asap7sc7p5t_28_SL_1x_220121a.lef",
    kit + "fakeram_256x128.lef",
    kit + "fakeregfile_128x64.lef",
    kit + "fakeram7_64x256.lef",
]
extra_lefs = [os.path.abspath(path) for path in lefs.split(",") if path] if "lefs" in globals() else []
pixels = int(size) if "size" in globals() else 600

# read cell outlines and blockages with the DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = kit_lefs + extra_lefs
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing_blockages = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, pixels, pixels)
print(f"layout_picture: wrote {png} from {def_file}")
