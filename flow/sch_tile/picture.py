import os
import klayout.lay as lay

# the routed tile as streamed, every drawn layer at the view's default colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["TILE_GDS"], True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(os.environ["TILE_PNG"], 2000, 580)
