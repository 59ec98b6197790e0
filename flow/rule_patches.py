# ============================================================================
# rule_patches.py: shows the router the full width of a wide-wire rule's
# wires during a repair round's route, and takes that back after it
# ============================================================================

# Usage: openroad -python -exit flow/rule_patches.py add IN.odb OUT.odb
#        openroad -python -exit flow/rule_patches.py strip BEFORE.odb AFTER.odb
#
# The router spaces other nets from a segment drawn under a non-default
# rule by the rule's spacing, and checks only a plain rectangle of the
# same size against the LEF's width-based spacing table. On run r34's
# final database its checker found nothing beside the clock trunk's 96 nm
# M6 wire at (49, 218.5) um, where three nets run 64 nm from it and the
# table asks 72; with that segment's shape added to the wire as a patch
# rectangle it found all three, as sign-off's routing check does. In run
# r35 the functional round raised the rule's own spacing to 72 nm and the
# router routed the three nets again 64 nm from the trunk all the same.
#
# add: writes OUT as IN with a patch rectangle on every segment that a
# non-default rule draws wider than its layer's wire, covering the drawn
# box, and each such net marked not to be touched, so that the router
# routes round the full width and does not take the net apart.
# strip: gives every net under such a rule in AFTER its wire from BEFORE
# (the round's input, without the patches) and clears the mark; AFTER is
# written back in place. It stops if such a net's pins changed. A net whose
# wire lost any shape of BEFORE's was rerouted in part by the router in
# spite of the mark; it keeps the router's wire, and the script stops if
# any of the patches is still on it.
# Both print a count, and stop on anything they cannot read.

import sys

import odb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from restore_wires import copy_wire, read_block, shapes, terminals  # noqa: E402
from rule_clearance import segments  # noqa: E402


def wide_rule_nets(block):
    """Nets under a non-default rule that draws some layer wider than its wire."""
    found = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or net.getWire() is None:
            continue
        for layer in block.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer) if layer.getType() == "ROUTING" else None
            if layer_rule is not None and layer_rule.getWidth() > layer.getWidth():
                found.append(net)
                break
    return found


def wide_segments(net, tech):
    """The net's segments that its rule draws wider than the layer's wire."""
    rule = net.getNonDefaultRule()
    wide = []
    for layer_name, box in segments(net, tech, True):
        layer = tech.findLayer(layer_name)
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getWidth() > layer.getWidth():
            wide.append((layer, box))
    return wide


def patch_shapes(net, tech):
    """The patches that add puts on the net, as shapes() gives them."""
    return {("rect", layer.getName(), (x0, y0), (0, 0, x1 - x0, y1 - y0))
            for layer, (x0, y0, x1, y1) in wide_segments(net, tech)}


def add(source, target):
    db, block = read_block(source)
    tech = db.getTech()
    patches = 0
    nets = wide_rule_nets(block)
    for net in nets:
        wide = wide_segments(net, tech)
        if not wide:
            continue
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        for layer, (x0, y0, x1, y1) in wide:
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(x0, y0)
            encoder.addRect(0, 0, x1 - x0, y1 - y0)
            patches += 1
        encoder.end()
        net.setDoNotTouch(True)
    odb.write_db(db, target)
    print(f"rule_patches: {patches} patches on {len(nets)} nets under a wide-wire rule")


def strip(before_path, after_path):
    _, before = read_block(before_path)
    after_db, after = read_block(after_path)
    tech = after_db.getTech()
    nets = wide_rule_nets(after)
    kept = []
    for net in nets:
        old = before.findNet(net.getName())
        if old is None or old.getWire() is None:
            raise SystemExit(f"rule_patches: {net.getName()} has no wire in {before_path}")
        if terminals(old) != terminals(net):
            raise SystemExit(f"rule_patches: the pins of {net.getName()} changed in the round")
        net.setDoNotTouch(False)
        if not shapes(old.getWire()) <= shapes(net.getWire()):
            # The router rerouted part of the net in spite of the mark (run
            # r37's first functional round: the last 1 um of a core trunk
            # net's M7 wire and its stubs down to M2 at a trunk buffer's
            # input). The round's other nets are routed round that wire, so
            # it stays as the router wrote it, provided that none of the
            # patches is left on it.
            left = patch_shapes(old, tech) & shapes(net.getWire())
            if left:
                raise SystemExit(f"rule_patches: the router changed the wire of {net.getName()} and kept {len(left)} patches")
            kept.append(net.getName())
            print(f"rule_patches: {net.getName()} keeps the wire that the router rerouted")
            continue
        copy_wire(old.getWire(), net, after, tech)
    odb.write_db(after_db, after_path)
    print(f"rule_patches: {len(nets) - len(kept)} nets under a wide-wire rule given their wires from before the round, "
          f"{len(kept)} kept as the router rerouted them")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("add", "strip"):
        raise SystemExit("usage: openroad -python -exit flow/rule_patches.py add IN.odb OUT.odb | strip BEFORE.odb AFTER.odb")
    if sys.argv[1] == "add":
        add(sys.argv[2], sys.argv[3])
    else:
        strip(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    main()
