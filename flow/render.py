import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")],
    f"{platform}/lef/fakeram_256x64.lef",
    f"{platform}/lef/fakeram_256x128.lef",
]
lefdef.produce_routing = False
lefdef.produce_special_routing = os.environ.get("CCC_IMAGE_GRID", "0") == "1"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["CCC_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["CCC_IMAGE"], 1200, 920)
