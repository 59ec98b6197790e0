# ============================================================================
# rule_clearance.py: nets that a wide-wire rule leaves too close, and port
# stubs that it makes other than rectangles
# ============================================================================

# Usage: openroad -python -exit flow/rule_clearance.py IN.odb LIST
#
# The clock trunk rule of flow/clock_tree.tcl draws M6 and M7 three wide
# (96 nm) at twice the minimum spacing (64 nm). The technology LEF asks
# 72 nm beside any M6 or M7 wire wider than 32 nm (its SPACINGTABLE), and
# the router, which spaces other nets from a rule's wire by the rule's own
# spacing, left three signal wires 64 nm from a trunk wire on M6 near
# (49, 218.5) um (run r34: sign-off's routing check, the same three markers
# at each of its tile sizes; the router's own count 0). The rule also
# covers the short net from each clock port to its first repeater, so the
# ilkn_clk port's 32 nm M6 pin meets a 96 nm wire, whose union is no
# rectangle (M6 takes rectangles only: three Rect Only markers at the pin).
#
# For each non-default rule whose width on a routing layer exceeds the
# layer's own, this script takes the spacing that the layer's table asks
# beside that width. It writes LIST, one item a line:
#   spacing RULE LAYER DBU   the rule's spacing to raise to the table's
#   port NET                 a port's net under a rule wider than its pin
#   net NET                  a net whose wire on such a layer comes closer
#                            to the rule's wire than the table allows
# and prints each item. flow/eco.tcl applies the list before its route: it
# raises the spacings, puts the port nets on the default rule, and takes
# the wires off every listed net, so that the router routes them again.
# An opcode that the script cannot read stops it.

import sys

import odb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from restore_wires import read_block  # noqa: E402

BUCKET = 2000  # dbu, the grid of the neighbour search


def segments(net, tech, rule_only):
    """The net's wire segments as (layer, rectangle) from its paths.

    With rule_only, only the paths under a non-default rule, at the rule's
    width; otherwise only the paths at the layer's own width."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = width = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            width = None if rule_only else layer.getWidth()
            last = None
        elif op == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            width = rule.getWidth() if rule_only else None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
            else:
                (x, y), ext = decoder.getPoint()[:2], None
            point = (x, y, ext)
            if last is not None and width is not None and last[:2] != point[:2]:
                found.append((layer.getName(), rectangle(last, point, width)))
            last = point
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA, odb.dbWireDecoder.RECT,
                    odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            raise SystemExit(f"rule_clearance: opcode {op} of {net.getName()} not read")


def rectangle(a, b, width):
    """The drawn box of a segment from a to b, each (x, y, extension)."""
    half = width // 2
    ext_a = half if a[2] is None else a[2]
    ext_b = half if b[2] is None else b[2]
    (x0, y0, e0), (x1, y1, e1) = sorted([(a[0], a[1], ext_a), (b[0], b[1], ext_b)])
    if y0 == y1:
        return (x0 - e0, y0 - half, x1 + e1, y0 + half)
    return (x0 - half, y0 - e0, x0 + half, y1 + e1)


def gap(a, b):
    """Edge distance of two boxes; 0 where they touch or overlap."""
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5


def buckets(box):
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield bx, by


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -exit flow/rule_clearance.py IN.odb LIST")
    db, block = read_block(sys.argv[1])
    tech = db.getTech()
    items = []

    # The spacing that each layer's table asks beside each rule's width.
    need = {}
    for rule in block.getNonDefaultRules():
        for layer in tech.getLayers():
            if layer.getType() != "ROUTING":
                continue
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None or layer_rule.getWidth() <= layer.getWidth():
                continue
            table = layer.getSpacing(layer_rule.getWidth(), 10 ** 6)
            spacing = max(layer_rule.getSpacing(), table)
            need[(rule.getName(), layer.getName())] = spacing
            if spacing > layer_rule.getSpacing():
                items.append(f"spacing {rule.getName()} {layer.getName()} {spacing}")

    # The rule's wires by layer, in buckets.
    grid = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.getWire() is None:
            continue
        for layer, box in segments(net, tech, True):
            spacing = need.get((rule.getName(), layer))
            if spacing is None:
                continue
            grown = (box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing)
            for key in buckets(grown):
                grid.setdefault((layer, key), []).append((box, spacing, net.getName()))

        # A port pin narrower than the rule's wire on its layer.
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for pin in bpin.getBoxes():
                    layer_rule = rule.getLayerRule(pin.getTechLayer())
                    narrow = min(pin.getDX(), pin.getDY())
                    if layer_rule is not None and layer_rule.getWidth() > narrow:
                        items.append(f"port {net.getName()}")

    # Other nets' wires at the layer's own width, against those.
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        close = None
        for layer, box in segments(net, tech, False):
            for key in buckets(box):
                for other, spacing, owner in grid.get((layer, key), ()):
                    if owner != net.getName() and 0 < gap(box, other) < spacing:
                        close = (layer, box, owner, gap(box, other), spacing)
                        break
                if close:
                    break
            if close:
                break
        if close:
            layer, box, owner, distance, spacing = close
            items.append(f"net {net.getName()}")
            print(f"rule_clearance: {net.getName()} on {layer} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) um "
                  f"is {distance:.0f} nm from {owner}'s wire, {spacing} asked")

    items = list(dict.fromkeys(items))
    with open(sys.argv[2], "w") as out:
        for item in items:
            out.write(item + "\n")
            print(f"rule_clearance: {item}")
    print(f"rule_clearance: {len(items)} items written")


if __name__ == "__main__":
    main()
