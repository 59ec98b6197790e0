# ============================================================================
# restore_wires_edit.py: makes the bad routes that restore_wires.py meets
# ============================================================================

# Usage: openroad -python -exit tests/cases/restore_wires_edit.py IN.odb OUT.odb
# Writes OUT with three edits of IN's wires: the first net with three paths
# or more loses its last path (a wire cut short, as the route-fix router
# left ilkn_clk in run r33), the next such net gets one segment more (a
# wire routed again), and the third loses its last path and one of its
# pins (a net that a repair round split with a buffer, whose far part is
# now another net's). Prints the three nets' names.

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


def cut_last_path(net, block, tech):
    """Writes net's wire again without its last path."""
    keep = paths(net.getWire()) - 1
    scratch = odb.dbNet.create(block, "restore_wires_scratch")
    restore_wires.copy_wire(net.getWire(), scratch, block, tech)
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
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


def main():
    db, block = restore_wires.read_block(sys.argv[1])
    tech = db.getTech()
    cut = grown = split = None
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None or net.getNonDefaultRule() is not None:
            continue
        if paths(net.getWire()) < 3:
            continue
        if cut is None:
            cut = net
        elif grown is None:
            grown = net
        elif len(net.getITerms()) >= 2:
            split = net
            break
    if split is None:
        raise SystemExit("restore_wires_edit: no three nets with three paths")

    cut_last_path(cut, block, tech)
    cut_last_path(split, block, tech)
    split.getITerms()[-1].disconnect()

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
    print(f"SPLIT {split.getName()}")


if __name__ == "__main__":
    main()
