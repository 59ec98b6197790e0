# ============================================================================
# restore_wires.py: gives back the wires that a route of edits only cut short
# ============================================================================

# Usage: openroad -python -exit flow/restore_wires.py BEFORE.odb AFTER.odb
#
# The route-fix stage and the repair rounds route a few nets of a routed
# database again; the detailed router reads every other net's wire and
# writes it back. On run r33 it wrote the clock port net ilkn_clk back
# without its M6 segment from the port pin to the first via (x = 0.016 to
# 0.540 um, about 32 um from the nearest edit), so the port no longer
# reached its buffer (sign-off lvs: 1 of 188,906 nets open; the extraction
# wrote the net with no connection). Every other net that the router changed had lost and
# gained shapes near the edits.
#
# This script compares each signal net's wire in AFTER with its wire in
# BEFORE. A net with the same pins in both whose wire in AFTER only lost
# shapes (segments or vias) and gained none was cut short, not routed
# again, and gets BEFORE's wire back, copied path by path. Nets whose wires
# gained shapes, lost their wire or have none in BEFORE are left as the
# router wrote them, and so are nets whose pins changed: a repair round
# that splits a net with a buffer leaves it a shorter wire on purpose. AFTER is written
# back in place when a wire was restored. The script prints one line a
# restored net and a count, and stops on any opcode or object that it
# cannot copy.

import sys

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"restore_wires: {path} has no block")
    return db, chip.getBlock()


PATHS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
POINTS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
VIAS = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)


# The wire's stored opcodes: a patch rectangle (opcode 14) keeps its four
# offsets in its own data word and the three operand words after it. The
# Python binding cannot return them from the decoder, so they are read from
# the stored words, in the order in which the decoder meets them.
RAW_MASK = 0x1F
RAW_RECT = 14
RAW_OPERAND = 11


def rects(wire):
    """The wire's patch rectangles' offsets, in the decoder's order."""
    found = []
    for i in range(wire.length()):
        if wire.getOpcode(i) & RAW_MASK != RAW_RECT:
            continue
        if i + 3 >= wire.length() or any(wire.getOpcode(i + k) & RAW_MASK != RAW_OPERAND for k in (1, 2, 3)):
            raise SystemExit(f"restore_wires: patch rectangle of {wire.getNet().getName()} not followed by its offsets")
        found.append(tuple(wire.getData(i + k) for k in range(4)))
    return found


def shapes(wire):
    """The wire's segments, vias and patches as a set, independent of path order."""
    found = set()
    patches = iter(rects(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op in PATHS:
            layer = decoder.getLayer().getName()
            last = None
        elif op in POINTS:
            point = tuple(decoder.getPoint()[:2])
            if last is not None and last != point:
                found.add((layer,) + tuple(sorted((last, point))))
            last = point
        elif op in VIAS:
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            found.add(("via", via.getName(), last))
        elif op == odb.dbWireDecoder.RECT:
            found.add(("rect", layer, last, next(patches)))


def terminals(net):
    """The net's pins, by instance and pin name or port name."""
    pins = {(i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms()}
    return pins | {("port", b.getName()) for b in net.getBTerms()}


def copy_wire(source, net, block, tech):
    """Encodes source's paths into a new wire of net, in block."""
    old = net.getWire()
    if old is not None:
        odb.dbWire.destroy(old)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    patches = iter(rects(source))
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    pending = None  # a path waits for its RULE opcode, if any

    def start(path, rule):
        kind, layer, wire_type, junction = path
        if rule is not None:
            ndr = block.findNonDefaultRule(rule.getNonDefaultRule().getName())
            target = ndr.getLayerRule(layer) if ndr is not None else None
            if target is None:
                raise SystemExit(f"restore_wires: no rule for {net.getName()} on {layer.getName()}")
            if kind == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, target)
            else:
                encoder.newPath(junction, wire_type, target)
        elif kind == odb.dbWireDecoder.PATH:
            encoder.newPath(layer, wire_type)
        else:
            encoder.newPath(junction, wire_type)

    while True:
        op = decoder.next()
        if op != odb.dbWireDecoder.RULE and pending is not None:
            start(pending, None)
            pending = None
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = tech.findLayer(decoder.getLayer().getName())
            junction = decoder.getJunctionValue() if op == odb.dbWireDecoder.JUNCTION else None
            pending = (op, layer, decoder.getWireType(), junction)
        elif op == odb.dbWireDecoder.RULE:
            start(pending, decoder.getRule())
            pending = None
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise SystemExit(f"restore_wires: tech via {decoder.getTechVia().getName()} missing")
            encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise SystemExit(f"restore_wires: via {decoder.getVia().getName()} missing")
            encoder.addVia(via)
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*next(patches))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise SystemExit(f"restore_wires: opcode {op} of {net.getName()} not copied")
    encoder.end()


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -exit flow/restore_wires.py BEFORE.odb AFTER.odb")
    _, before = read_block(sys.argv[1])
    after_db, after = read_block(sys.argv[2])
    tech = after_db.getTech()
    restored = 0
    compared = 0
    for net in after.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        old = before.findNet(net.getName())
        if old is None or old.getWire() is None:
            continue
        compared += 1
        was = shapes(old.getWire())
        now = shapes(net.getWire())
        if now == was or not now < was or terminals(net) != terminals(old):
            continue
        lost = sorted(was - now, key=str)
        copy_wire(old.getWire(), net, after, tech)
        if shapes(net.getWire()) != was:
            raise SystemExit(f"restore_wires: {net.getName()} differs from its wire before after the copy")
        restored += 1
        print(f"restore_wires: {net.getName()} had lost {len(lost)} shapes and gained none "
              f"({', '.join(str(s) for s in lost[:3])}); its wire before the route is back")
    print(f"restore_wires: {compared} nets compared, {restored} wires restored")
    if restored:
        odb.write_db(after_db, sys.argv[2])


if __name__ == "__main__":
    main()
