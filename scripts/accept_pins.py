# ============================================================================
# accept_pins.py: LEF pins of the block against the pins of its GDS
# ============================================================================

import collections
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"accept_pins: FAIL, {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: accept_pins.py BLOCK.lef BLOCK.gds")
lef_file, gds_file = sys.argv[1:]
for path in (lef_file, gds_file):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------

# Shapes in nm, as integers, on their layer's name.
lef_pins = collections.defaultdict(set)
size = None
pin = layer = None
for line in open(lef_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    elif words[0] == "PIN":
        pin = words[1]
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[0] == "OBS":
        pin = None
    elif pin and words[0] == "LAYER":
        layer = words[1]
    elif pin and words[0] == "RECT":
        box = tuple(round(float(value) * 1000) for value in words[1:5])
        lef_pins[pin].add((layer, box))
    elif pin and words[0] in ("POLYGON", "VIA"):
        fail(f"pin {pin} has a {words[0]} shape, which this check does not compare")
if not lef_pins or size is None:
    fail(f"no pins or no size in {lef_file}")

# ----------------------------------------------------------------------------
# GDS pins
# ----------------------------------------------------------------------------

# The platform's KLayout technology maps each layer's pin purpose; def2stream
# writes every pin shape there with the pin's name as property 1.
technology = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")
if not os.path.isfile(technology):
    fail(f"cannot read {technology}")
pin_layers = {}
for name, number, datatype in re.findall(r"'(\w+)\.PIN : (\d+)/(\d+)'", open(technology).read()):
    pin_layers[(int(number), int(datatype))] = name
if not pin_layers:
    fail(f"no pin layers in {technology}")

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
nm = layout.dbu * 1000

gds_pins = collections.defaultdict(set)
unnamed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = pin_layers.get((info.layer, info.datatype))
    if name is None:
        continue
    for shape in top.shapes(index).each():
        pin = shape.property(1)
        if pin is None:
            unnamed += 1
            continue
        box = shape.bbox()
        gds_pins[str(pin)].add((name, tuple(round(value * nm) for value in (box.left, box.bottom, box.right, box.top))))
if unnamed:
    fail(f"{unnamed} pin shapes in {gds_file} carry no name")

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

misses = []
for pin in sorted(set(lef_pins) | set(gds_pins)):
    if pin not in gds_pins:
        misses.append(f"{pin}: in the LEF only")
    elif pin not in lef_pins:
        misses.append(f"{pin}: in the GDS only")
    elif lef_pins[pin] != gds_pins[pin]:
        misses.append(f"{pin}: LEF {sorted(lef_pins[pin])[:2]} against GDS {sorted(gds_pins[pin])[:2]}")

# ----------------------------------------------------------------------------
# Pins by edge and layer
# ----------------------------------------------------------------------------

def edge_of(box):
    left, bottom, right, top = box
    if left == 0:
        return "west"
    if right == size[0]:
        return "east"
    if bottom == 0:
        return "south"
    if top == size[1]:
        return "north"
    return "inside"


# Each bus with its edge, layers, bit count and the span along the edge, in
# um, from its lowest bit to its highest.
buses = collections.defaultdict(list)
for pin, shapes in lef_pins.items():
    match = re.match(r"(.+)\[(\d+)\]$", pin)
    bus, bit = (match.group(1), int(match.group(2))) if match else (pin, 0)
    for layer, box in shapes:
        buses[bus].append((bit, edge_of(box), layer, box))

print(f"{'port':20} {'edge':6} {'layers':8} {'bits':>5} {'from (um)':>10} {'to (um)':>10}")
for bus in sorted(buses, key=lambda name: (sorted(buses[name])[0][1], name)):
    shapes = sorted(buses[bus])
    edges = sorted({shape[1] for shape in shapes})
    layers = "/".join(sorted({shape[2] for shape in shapes}))
    bits = len({shape[0] for shape in shapes})
    along = 1 if edges[0] in ("west", "east") else 0
    first = (shapes[0][3][along] + shapes[0][3][along + 2]) / 2000
    last = (shapes[-1][3][along] + shapes[-1][3][along + 2]) / 2000
    print(f"{bus:20} {','.join(edges):6} {layers:8} {bits:5d} {first:10.3f} {last:10.3f}")

shapes = sum(len(value) for value in lef_pins.values())
if misses:
    for miss in misses[:20]:
        print(f"  {miss}")
    fail(f"{len(misses)} of {len(lef_pins)} pins differ between the LEF and the GDS")
print(f"accept_pins: PASS, {len(lef_pins)} pins and {shapes} shapes agree in name, layer and position")
