# ============================================================================
# restore_wires_edit.py: makes the bad routes that restore_wires.py meets
# ============================================================================

# Usage: openroad -python -exit tests/cases/restore_wires_edit.py IN.odb OUT.odb
# Writes OUT with two edits of IN's wires: the first net with three paths
# or more loses its last path (a wire cut short, as the route-fix router
# left ilkn_clk in run r33), and the next such net gets one segment more
# (a wire routed again). Prints the two nets' names.

import sys

import odb

sys.path.insert(0, "flow")
import restore_wires  # noqa: E402


def paths(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return count
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            count += 1


def main():
    db, block = restore_wires.read_block(sys.argv[1])
    tech = db.getTech()
    cut = grown = None
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None or net.getNonDefaultRule() is not None:
            continue
        if paths(net.getWire()) < 3:
            continue
        if cut is None:
            cut = net
        elif grown is None:
            grown = net
            break
    if grown is None:
        raise SystemExit("restore_wires_edit: no two nets with three paths")

    # The cut net: its wire again without the last path.
    keep = paths(cut.getWire()) - 1
    scratch = odb.dbNet.create(block, "restore_wires_scratch")
    restore_wires.copy_wire(cut.getWire(), scratch, block, tech)
    odb.dbWire.destroy(cut.getWire())
    wire = odb.dbWire.create(cut)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(scratch.getWire())
    seen = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            seen += 1
            if seen > keep:
                break
            layer = tech.findLayer(decoder.getLayer().getName())
            if op == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, decoder.getWireType())
            else:
                encoder.newPath(decoder.getJunctionValue(), decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            encoder.addPoint(*decoder.getPoint()[:2])
        elif op == odb.dbWireDecoder.POINT_EXT:
            encoder.addPoint(*decoder.getPoint_ext())
        elif op == odb.dbWireDecoder.TECH_VIA:
            encoder.addTechVia(decoder.getTechVia())
    encoder.end()
    odb.dbNet.destroy(scratch)

    # The grown net: one more M2 segment beside its first point.
    decoder = odb.dbWireDecoder()
    decoder.begin(grown.getWire())
    wire_type = None
    while True:
        op = decoder.next()
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION) and wire_type is None:
            wire_type = decoder.getWireType()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            break
    encoder = odb.dbWireEncoder()
    encoder.append(grown.getWire())
    encoder.newPath(tech.findLayer("M2"), wire_type)
    encoder.addPoint(x, y)
    encoder.addPoint(x + 500, y)
    encoder.end()

    odb.write_db(db, sys.argv[2])
    print(f"CUT {cut.getName()}")
    print(f"GROWN {grown.getName()}")


if __name__ == "__main__":
    main()
