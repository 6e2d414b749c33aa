import os
import klayout.lay as lay

# the routed layout as streamed, every drawn layer at the view's default colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["LAYOUT_GDS"], True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
width, height = (int(value) for value in os.environ.get("LAYOUT_SIZE", "2000x580").split("x"))
view.save_image(os.environ["LAYOUT_PNG"], width, height)
