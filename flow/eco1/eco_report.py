# Functional ECO report

import argparse
from collections import Counter

import odb

OPCODES = {"PATH": 0, "JUNCTION": 1, "SHORT": 2, "VWIRE": 3, "POINT": 4, "POINT_EXT": 5, "VIA": 6,
           "TECH_VIA": 7, "RECT": 8, "ITERM": 9, "BTERM": 10, "RULE": 11, "END_DECODE": 12}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# The wire of a net as a list of steps, and the length it runs on each layer
def decode(net):
    wire = net.getWire()
    if wire is None:
        return [], Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    lengths = Counter()
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == OPCODES["END_DECODE"]:
            break
        if opcode in (OPCODES["PATH"], OPCODES["JUNCTION"], OPCODES["SHORT"], OPCODES["VWIRE"]):
            layer = decoder.getLayer().getName()
            last = None
            steps.append((opcode, layer))
        elif opcode in (OPCODES["POINT"], OPCODES["POINT_EXT"]):
            point = tuple(decoder.getPoint())[:2]
            if last is not None and layer is not None:
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            steps.append((opcode, point))
        elif opcode == OPCODES["TECH_VIA"]:
            via = decoder.getTechVia()
            steps.append((opcode, via.getName()))
            lengths[via.getName()] += 0
            layer = via.getTopLayer().getName()
        elif opcode == OPCODES["VIA"]:
            via = decoder.getVia()
            steps.append((opcode, via.getName()))
            layer = via.getTopLayer().getName()
        else:
            steps.append((opcode,))
    return steps, lengths


# Half the perimeter of the box round a net's pins, in database units
def pin_span(net):
    points = []
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-db", required=True)
    parser.add_argument("--eco-db", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print("ECO report: reading both databases")
    base = load(arguments.base_db)
    eco = load(arguments.eco_db)

    # Cells
    base_cells = {inst.getName(): inst for inst in base.getInsts()}
    added = Counter()
    fillers = 0
    for inst in eco.getInsts():
        if inst.getName() not in base_cells:
            if inst.getMaster().isFiller():
                fillers += 1
            else:
                added[inst.getMaster().getName()] += 1

    # Wires of the nets that the ECO routed, and the layers they use
    print("ECO report: comparing the wires of every net")
    rerouted = []
    layer_length = Counter()
    layer_nets = Counter()
    detours = []
    for net in eco.getNets():
        if net.isSpecial():
            continue
        steps, lengths = decode(net)
        old = base.findNet(net.getName())
        if old is not None and decode(old)[0] == steps:
            continue
        if not steps and old is not None and old.getWire() is None:
            continue
        rerouted.append(net.getName())
        for layer, length in lengths.items():
            layer_length[layer] += length
            layer_nets[layer] += 1
        # A detour, in the terms of the ECO's route: a wire longer than twice the pins' half
        # perimeter and 100 um
        span = pin_span(net)
        wire = sum(lengths.values())
        if span is not None and wire > 2 * span + 100 * eco.getDbUnitsPerMicron():
            detours.append((wire, span, net.getName()))

    lines = ["Functional ECO against its base", ""]
    lines.append(f"Cells added (fill aside): {sum(added.values())}")
    for master, count in sorted(added.items()):
        lines.append(f"  {master:28s} {count:5d}")
    lines.append(f"Filler cells placed anew: {fillers}")
    lines.append("")
    lines.append(f"Nets with new or changed wires: {len(rerouted)}")
    lines.append(f"  {'layer':12s} {'nets':>6s} {'wire_um':>10s}")
    for layer in sorted(layer_nets, key=lambda name: (name.startswith(('Via', 'TopVia', 'via')), name)):
        lines.append(f"  {layer:12s} {layer_nets[layer]:6d} {layer_length[layer] / 1000:10.1f}")
    units = eco.getDbUnitsPerMicron()
    lines.append("")
    lines.append(f"Nets with new or changed wires longer than twice their pins' half perimeter and 100 um: {len(detours)}")
    lines.append(f"  {'net':48s} {'wire_um':>9s} {'pins_um':>9s}")
    for wire, span, name in sorted(detours, reverse=True):
        lines.append(f"  {name:48s} {wire / units:9.1f} {span / units:9.1f}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
