# Picture of a placed DEF, drawn by KLayout
# Run as: klayout -zz -r save_image.py -rd def=DEF -rd out=PNG -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.read_lef_with_def = True
config.produce_cell_outlines = True
config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 560)
