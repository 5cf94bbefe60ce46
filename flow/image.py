# Picture of the placed layout

import pya

print("drawing build/flow/reports/place_boxes.txt")
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
order = ["macro", "blockage", "cell", "core"]
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(order)}
with open("build/flow/reports/place_boxes.txt") as boxes:
    for line in boxes:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

# Macros dark, soft blockages orange, standard cells blue, core outlined
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
colors = {"core": 0x888888, "blockage": 0xffcc66, "cell": 0x3366cc, "macro": 0x666666}
for node in view.each_layer():
    name = picture.get_info(node.layer_index()).name
    node.fill_color = colors[name]
    node.frame_color = 0x000000 if name in ("macro", "core") else colors[name]
    node.dither_pattern = 1 if name == "core" else 0
view.max_hier()
view.zoom_fit()
view.save_image("build/flow/reports/place.png", 3200, 900)
print("wrote build/flow/reports/place.png")
