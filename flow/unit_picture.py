# ============================================================================
# unit_picture.py: picture of the macros and the units' placement
# ============================================================================

# Runs in KLayout (klayout -zz -rd tsv=... -rd png=...). Reads the table
# that flow/unit_map.py writes and draws each unit's cells in a colour of
# its own, the RAM macros as outlined boxes in their unit's colour, and a
# legend at the right.

import collections

import pya

COLOURS = ["#e6194b", "#3cb44b", "#ffe119", "#4363d8", "#f58231", "#911eb4",
           "#46f0f0", "#f032e6", "#bcf60c", "#fabebe", "#008080", "#e6beff",
           "#9a6324", "#fffac8", "#800000", "#aaffc3"]

rows = []
with open(tsv) as table:  # noqa: F821 (set by -rd)
    for line in table:
        if line.startswith("#") or line.startswith("unit\t"):
            continue
        u, kind, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        rows.append((u, kind, float(x0), float(y0), float(x1), float(y1)))

counts = collections.Counter(r[0] for r in rows if r[1] == "cell")
units = [u for u, _ in counts.most_common() if u != "other"] + ["other"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layer = {}
for i, u in enumerate(units):
    layer[u] = (layout.layer(i + 1, 0), layout.layer(i + 1, 1))
die_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

die = None
for u, kind, x0, y0, x1, y1 in rows:
    box = pya.DBox(x0, y0, x1, y1)
    if kind == "die":
        die = box
        top.shapes(die_layer).insert(box)
    elif kind == "macro":
        top.shapes(layer.get(u, layer["other"])[1]).insert(box)
    else:
        top.shapes(layer.get(u, layer["other"])[0]).insert(box)

# Legend: a swatch and the unit's cell count for each unit.
x = die.right + 12.0
for i, u in enumerate(units):
    y = die.top - 14.0 * (i + 1)
    top.shapes(layer[u][0]).insert(pya.DBox(x, y, x + 10.0, y + 10.0))
    label = "%s  %d cells" % (u, counts[u])
    top.shapes(text_layer).insert(pya.DText(label, x + 14.0, y + 2.0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "8")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, True)
view.select_cell(top.cell_index(), index)
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()


def add(layer_index, colour, fill, width=1):
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (layout.get_info(layer_index).layer, layout.get_info(layer_index).datatype)
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16) if fill else 0x000000
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)


view.clear_layers()
for i, u in enumerate(units):
    colour = COLOURS[i % len(COLOURS)] if u != "other" else "#808080"
    add(layer[u][0], colour, True)
    add(layer[u][1], colour, False, 3)
add(die_layer, "#000000", False, 2)
props = pya.LayerPropertiesNode()
props.source = "101/0@1"
view.insert_layer(view.end_layers(), props)

view.zoom_box(pya.DBox(die.left - 5, die.bottom - 5, die.right + 150, die.top + 5))
view.save_image(png, 1200, 640)  # noqa: F821 (set by -rd)
