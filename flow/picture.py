# Layout picture for the README: the finished DEF with the cells' LEF
# outlines, at 900 x 900 pixels. Run by 'make picture', which writes
# runs/route.png.
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 900)
print(f"picture: {picture}")
