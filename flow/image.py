# Picture of the placed layout; -rd boxes=FILE -rd output=PNG draw another stage's boxes (flow/stage_boxes.tcl)

import pya

BOXES = globals().get("boxes", "build/flow/reports/place_boxes.txt")
OUTPUT = globals().get("output", "build/flow/reports/place.png")
print(f"drawing {BOXES}")
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
order = ["macro", "blockage", "cell", "clock", "hold", "core"]
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(order)}
with open(BOXES) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

# Macros dark, soft blockages orange, standard cells blue, clock cells green, hold buffers red, core outlined
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
colors = {"core": 0x888888, "blockage": 0xffcc66, "cell": 0x3366cc, "clock": 0x22aa44, "hold": 0xdd2222,
          "macro": 0x666666}
for node in view.each_layer():
    name = picture.get_info(node.layer_index()).name
    node.fill_color = colors[name]
    node.frame_color = 0x000000 if name in ("macro", "core") else colors[name]
    node.dither_pattern = 1 if name == "core" else 0
view.max_hier()
view.zoom_fit()
view.save_image(OUTPUT, 3200, 900)
print(f"wrote {OUTPUT}")
