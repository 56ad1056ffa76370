# Hold the routed nets of the ECO block for its detailed route.
#
# The detailed router rips up and routes again any regular net near a violation, so the ECO's route
# moved hundreds of base nets that the patch never touched (run E5). A special net is an obstacle to
# it. This session makes every signal net that still has its wire special, with a copy of the wire's
# shapes as special wires: segments and vias as the wire path gives them, and the patches that the
# path leaves out from the wire's own data. The regular wire is detached and kept in the block. The
# unrouted nets, which
# the functional stage unrouted because the patch touched them, stay regular. The stage after
# (flow/eco1/eco1_detail.tcl) routes them, releases the held nets that its violations name, and
# finally drops the copies and makes every held net regular again.

import argparse

import odb

# Raw wire opcodes (odb's dbWireOpcode.h): a patch is RECT with its first offset, followed by three operands
RAW_OPCODE_MASK = 0x1F
RAW_RECT = 14
RAW_OPERAND = 11


def patches(wire):
    # The offsets of each patch, in the wire's order
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            if any(wire.getOpcode(index + k) & RAW_OPCODE_MASK != RAW_OPERAND for k in (1, 2, 3)):
                raise SystemExit(f"ERROR: a patch of net {wire.getNet().getName()} lacks its operands")
            found.append([wire.getData(index + k) for k in range(4)])
    return found


def hold(net):
    # Copy the wire of the net as special wires and make it special; return the counts of shapes copied
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    segments = vias = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
                vias += 1
            else:
                # A special wire other than NONE is read as its rectangle, without end extensions
                box = shape.shape.getBox()
                odb.dbSBox_create(swire, shape.shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                  box.yMax(), "STRIPE")
                segments += 1
    # Patches are offset from the last point of the wire before them, on the layer the wire is on there
    offsets = patches(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    taken = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if taken == len(offsets):
                raise SystemExit(f"ERROR: net {net.getName()} has more patches in its path than in its data")
            dx1, dy1, dx2, dy2 = offsets[taken]
            odb.dbSBox_create(swire, decoder.getLayer(), x + dx1, y + dy1, x + dx2, y + dy2, "STRIPE")
            taken += 1
        opcode = decoder.next()
    if taken != len(offsets):
        raise SystemExit(f"ERROR: net {net.getName()} has {len(offsets)} patches in its data, {taken} in its path")
    # The router reads no guides for a special net. The detail stage gives a net that it releases guides
    # over its wire and pins.
    net.clearGuides()
    # The router drops the regular wire of a special net (run E6's rounds left the held nets without
    # one), so the wire is detached from the net and kept in the block, and the detail stage attaches it
    # again when it releases the net
    wire_id = wire.getId()
    wire.detach()
    net.setSpecial()
    return (segments, vias, taken), wire_id


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input-db", required=True)
    parser.add_argument("--output-db", required=True)
    parser.add_argument("--held", required=True, help="file to list the held nets in")
    parser.add_argument("--wires", required=True, help="file to list each held net's detached wire in")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.input_db)
    block = db.getChip().getBlock()
    held = []
    wires = []
    totals = [0, 0, 0]
    unrouted = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        if net.getWire() is None:
            unrouted += 1
            continue
        counts, wire_id = hold(net)
        wires.append(f"{net.getName()} {wire_id}")
        totals = [total + count for total, count in zip(totals, counts)]
        held.append(net.getName())
    print(f"ECO hold: {len(held)} routed nets held as special nets ({totals[0]} segments, {totals[1]} vias, "
          f"{totals[2]} patches), {unrouted} nets without a wire left to route")
    if not held:
        raise SystemExit("ERROR: no routed net to hold")
    with open(args.held, "w") as handle:
        handle.write("\n".join(held) + "\n")
    with open(args.wires, "w") as handle:
        handle.write("\n".join(wires) + "\n")
    odb.write_db(db, args.output_db)


if __name__ == "__main__":
    main()
