# Layout picture of a stage for the run record: klayout -zz -r layout_image.py -rd layout=... -rd lefs=... -rd png=...
# An optional -rd box=x0,y0,x1,y1 (um) shows that window in place of the whole layout.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(layout, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
try:
    window = box
except NameError:
    window = ""
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, int(width), int(height))
