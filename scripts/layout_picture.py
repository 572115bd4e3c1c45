import os
import sys

import klayout.lay as lay

gds, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# Hide the M8 and M9 power mesh and their vias, which cover the whole die.
hidden = {int(number) for number in sys.argv[5].split(",")} if len(sys.argv) > 5 else set()
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_layer in hidden:
        layer.current().visible = False
    layer.next()
view.zoom_fit()
view.save_image(picture, width, height)
print(f"{picture}: {os.path.basename(gds)} at {width} x {height}")
