import pya

# Renders a GDS with the kit's layer colours. Run with klayout -b -r and -rd gds=, lyp=, png=, width=, height=.
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print("wrote", png)
