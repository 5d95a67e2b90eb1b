# Layout picture of esf from the GDS
#
# Usage: layout_image.py GDS LYP PNG
# Draws the whole block with the platform's layer colours: cells, routing and the power grid. M8 and M9
# (the top straps) are drawn as outlines only, so that the cells and signal routing below stay visible.
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, lyp, png = sys.argv[1:4]

    # Load the layout with the platform's layer colours
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()

    # Draw the top straps as outlines
    # GDS layers 80 (M8), 85 (V8) and 90 (M9) in the platform's layer properties.
    top_layers = (80, 85, 90)
    for layer in view.each_layer():
        if layer.source_layer in top_layers:
            layer.dither_pattern = 1

    # Write the picture
    view.zoom_fit()
    view.save_image(png, 1200, 800)
    print(f"layout_image: wrote {png}")


if __name__ == "__main__":
    main()
