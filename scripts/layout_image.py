# Layout picture from a DEF
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]

# Read the DEF with the technology and cell LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_obstructions = False
config.produce_pins = False
config.produce_labels = False
layout = db.Layout()
layout.read(def_path, options)
print(f"layout_image: read {def_path}, top cell {layout.top_cell().name}")

# Draw every layer and save the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()

# Hide pin labels and the upper straps so the macros and rows show
hidden = ("PIN", "LABEL", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
node = view.begin_layers()
while not node.at_end():
    if any(word in node.current().source for word in hidden):
        node.current().visible = False
    node.next()
view.zoom_fit()
view.save_image(png_path, 900, 600)
print(f"layout_image: wrote {png_path}")
