# Picture of the final layout, drawn from the streamed GDS with the platform's layer colours
# Run: klayout -zz -r flow/final_image.py (from the project's root)

import os
import pya

gds = "build/flow/results/asap7/moissanite_hpd/base/6_final.gds"
colours = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
output = "build/flow/reports/final.png"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(colours)
view.max_hier()
view.zoom_fit()
view.save_image(output, 3200, 900)
print(f"wrote {output}")
