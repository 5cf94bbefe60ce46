# Congestion map of the global route, drawn from its route guides
#
# For each global-routing cell, the demand on each routing layer is the number of nets whose guide covers the
# cell on that layer, and the capacity is the number of the layer's tracks that cross the cell. The map shows,
# per cell, the higher of the horizontal and the vertical demand over capacity (M2, M4, M6 against M3, M5, M7).
# Power straps, macro blockages and the router's layer adjustment are not counted, so the figures are a
# picture of where the wiring crowds, not the router's own overflow, which the global route stage reports.
# Run: klayout -zz -r flow/congestion.py (from the project's root); -rd guides=FILE -rd output=PNG -rd summary=TXT
# draw another route's guides

import collections
import pya

GUIDES = globals().get("guides", "build/flow/reports/route.guide")
OUTPUT = globals().get("output", "build/flow/reports/congestion.png")
SUMMARY = globals().get("summary", "build/flow/reports/congestion.txt")
PITCH_NM = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
HORIZONTAL = {"M2", "M4", "M6"}

boxes = []
with open(GUIDES) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5 and fields[4] in PITCH_NM:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
if not boxes:
    raise SystemExit(f"congestion: no guide boxes on M2 to M7 in {GUIDES}")

# The guide boxes are whole global-routing cells: the smallest side is the cell size
cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
x_origin = min(box[0] for box in boxes)
y_origin = min(box[1] for box in boxes)
demand = {"H": collections.Counter(), "V": collections.Counter()}
for x0, y0, x1, y1, layer in boxes:
    direction = "H" if layer in HORIZONTAL else "V"
    for i in range((x0 - x_origin) // cell, (x1 - x_origin) // cell):
        for j in range((y0 - y_origin) // cell, (y1 - y_origin) // cell):
            demand[direction][(i, j)] += 1

# Database units are 1 nm here (DEF UNITS 1000)
capacity = {
    "H": sum(cell // PITCH_NM[layer] for layer in PITCH_NM if layer in HORIZONTAL),
    "V": sum(cell // PITCH_NM[layer] for layer in PITCH_NM if layer not in HORIZONTAL),
}
cells = set(demand["H"]) | set(demand["V"])
ratio = {key: max(demand["H"][key] / capacity["H"], demand["V"][key] / capacity["V"]) for key in cells}

levels = [0.2, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, float("inf")]
colors = [0x2b4ba0, 0x3a7fc0, 0x5ab4c8, 0x8fd3a6, 0xd7e98a, 0xf7d060, 0xf39a3c, 0xe0502a, 0xa01010]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("congestion")
layers = [picture.layer(index, 0, f"level{index}") for index in range(len(levels))]
histogram = collections.Counter()
for (i, j), value in ratio.items():
    level = next(index for index, bound in enumerate(levels) if value <= bound)
    histogram[level] += 1
    x0 = x_origin + i * cell
    y0 = y_origin + j * cell
    canvas.shapes(layers[level]).insert(pya.Box(x0, y0, x0 + cell, y0 + cell))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for node in view.each_layer():
    index = int(picture.get_info(node.layer_index()).name[5:])
    node.fill_color = colors[index]
    node.frame_color = colors[index]
    node.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(OUTPUT, 3200, 900)

with open(SUMMARY, "w") as summary:
    summary.write(f"global-routing cell {cell / 1000:.3f} um, {len(ratio)} cells with wiring, "
                  f"capacity {capacity['H']} horizontal and {capacity['V']} vertical tracks a cell\n")
    lower = 0.0
    for index, bound in enumerate(levels):
        label = f"{lower:.1f} to {bound:.1f}" if bound != float("inf") else f"over {lower:.1f}"
        summary.write(f"demand over capacity {label}: {histogram[index]} cells\n")
        lower = bound
    summary.write(f"highest {max(ratio.values()):.2f}\n")
print(f"wrote {OUTPUT} and {SUMMARY}")
