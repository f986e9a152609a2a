import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
layout_file = os.environ["CCC_LAYOUT"]
options = db.LoadLayoutOptions()

# A DEF is read against the kit's LEFs, without wires unless asked for;
# a GDS is shown with the kit's layer colours.
if layout_file.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = [
        f"{platform}/lef/asap7_tech_1x_201209.lef",
        *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")],
        f"{platform}/lef/fakeram_256x64.lef",
        f"{platform}/lef/fakeram_256x128.lef",
    ]
    lefdef.produce_routing = os.environ.get("CCC_IMAGE_ROUTING", "0") == "1"
    lefdef.produce_special_routing = os.environ.get("CCC_IMAGE_GRID", "0") == "1"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
if not layout_file.endswith(".def"):
    view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["CCC_IMAGE"], 1200, 920)
