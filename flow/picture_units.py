import klayout.db as db
import klayout.lay as lay

units = [
    ("u_ingress", 0x4E79A7),
    ("u_covsynth", 0xF28E2B),
    ("u_solver", 0xE15759),
    ("u_lane_sched", 0x76B7B2),
    ("lane 0", 0x59A14F),
    ("lane 1", 0xEDC948),
    ("lane 2", 0xB07AA1),
    ("lane 3", 0x499894),
    ("filter operand loader", 0xFF9DA7),
    ("u_filter", 0x9C755F),
    ("u_egress", 0x86BCB6),
    ("control and SRAM wrappers", 0xD7B5A6),
    ("clock tree", 0x9A9A9A),
    ("unassigned", 0x505050),
]
macro_labels = {
    "u_sram_staging.u_ram_low": "staging\nlow",
    "u_sram_staging.u_ram_high": "staging\nhigh",
    "u_sram_kernel.u_ram": "kernel",
    "u_sram_weights.u_ram": "weights",
    "u_sram_reorder.g_bank\\[0\\].u_ram": "reorder\n0",
    "u_sram_reorder.g_bank\\[1\\].u_ram": "reorder\n1",
}

layout = db.Layout()
top = layout.create_cell("units")
layers = {name: layout.layer(number + 1, 0) for number, (name, _) in enumerate(units)}
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
label_layer = layout.layer(102, 0)

counts = {name: 0 for name, _ in units}
macros = []
with open(table) as handle:
    for line in handle:
        kind, x0, y0, x1, y1, name = line.rstrip("\n").split("\t")
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die = box
            layout.dbu = 1.0 / int(name)
            top.shapes(die_layer).insert(box)
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)
            macros.append((name, box))
        else:
            top.shapes(layers[name]).insert(box)
            counts[name] += 1

# legend under the die, three columns of swatch and name
units = [(name, colour) for name, colour in units if counts[name]]
columns = 3
rows = -(-len(units) // columns)
pitch = die.width() // 36
swatch = pitch * 6 // 10
for number, (name, _) in enumerate(units):
    left = die.left + (number // rows) * die.width() // columns
    bottom = die.bottom - (number % rows + 2) * pitch
    top.shapes(layers[name]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    text = db.Text(f"{name} ({counts[name]})", db.Trans(db.Point(left + swatch * 3 // 2, bottom + swatch // 2)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)
legend_bottom = die.bottom - (rows + 1) * pitch - pitch // 2
margin = die.width() // 80
frame = db.Box(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
width = int(width)
height = int(width * frame.height() / frame.width())

# macro names on a dark plate, since the weight buffer is narrower than its
# name; the bitmap font is about 7.5 by 13 pixels
pixel = frame.width() / width
background_layer = layout.layer(103, 0)
for name, box in macros:
    label = macro_labels.get(name, name)
    lines = label.split("\n")
    half_width = int((max(len(line) for line in lines) * 7.5 + 6) * pixel / 2)
    half_height = int((len(lines) * 13 + 4) * pixel / 2)
    centre = box.center()
    top.shapes(background_layer).insert(db.Box(centre.x - half_width, centre.y - half_height,
                                                 centre.x + half_width, centre.y + half_height))
    text = db.Text(label, db.Trans(centre.to_v()))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def add_layer(index, fill, outline, pattern, line_width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = fill
    node.frame_color = outline
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


# dither pattern 0 is solid, 1 is hollow
add_layer(die_layer, 0x202020, 0x909090, 0)
for name, colour in units:
    add_layer(layers[name], colour, colour, 0)
add_layer(macro_layer, 0x303030, 0xFFFFFF, 0, line_width=2)
add_layer(background_layer, 0x303030, 0x303030, 0)
add_layer(label_layer, 0x000000, 0x000000, 1)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0.1")

view.zoom_box(db.DBox(frame) * layout.dbu)
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height}, {len(macros)} macros, {sum(counts.values())} cells")
