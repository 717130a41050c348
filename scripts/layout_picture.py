# Small PNG of a placed or routed level, from its DEF and the LEF views, for the README
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Power straps above M4 would hide the placement
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    if any(layer.current().source_name.startswith(name) or name in layer.current().name for name in hidden):
        layer.current().visible = False
    layer.next()
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
