import argparse
import sys

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def describe(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return items
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            item = (decoder.getLayer().getName(), decoder.getWireType())
            if opcode != odb.dbWireDecoder.PATH:
                item += (decoder.getJunctionValue(),)
        elif opcode == odb.dbWireDecoder.POINT:
            item = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            item = tuple(decoder.getPoint_ext())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            item = (decoder.getTechVia().getName(),)
        elif opcode == odb.dbWireDecoder.VIA:
            item = (decoder.getVia().getName(),)
        elif opcode == odb.dbWireDecoder.RECT:
            start = decoder.getJunctionId()
            item = tuple(wire.getData(start + index) for index in range(4))
        elif opcode == odb.dbWireDecoder.ITERM:
            item = (decoder.getITerm().getName(),)
        elif opcode == odb.dbWireDecoder.BTERM:
            item = (decoder.getBTerm().getName(),)
        elif opcode == odb.dbWireDecoder.RULE:
            item = (decoder.getRule().getNonDefaultRule().getName(),)
        else:
            item = ()
        items.append((opcode,) + item)


def find_via(block, via):
    found = block.findVia(via.getName())
    if found is None:
        sys.exit("[ERROR FLW-1001] ECO: no via %s in the patched database" % via.getName())
    return found


def find_rule(block, rule, layer):
    name = rule.getNonDefaultRule().getName()
    found = block.findNonDefaultRule(name) or block.getDb().getTech().findNonDefaultRule(name)
    if found is None:
        sys.exit("[ERROR FLW-0994] ECO: no non-default rule %s in the patched database" % name)
    return found.getLayerRule(layer)


def copy_wire(source_net, target_net):
    target_block = target_net.getBlock()
    tech = target_block.getDb().getTech()
    source_wire = source_net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            junction = junctions.get(decoder.getJunctionValue())
            rule = ()
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = (find_rule(target_block, decoder.getRule(), layer),)
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, *rule)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junction, wire_type, *rule)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junction, layer, wire_type, *rule)
            else:
                encoder.newPathVirtualWire(junction, layer, wire_type, *rule)
            continue
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junction = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junction = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junction = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junction = encoder.addVia(find_via(target_block, decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect has no Python binding. The rectangle's four
            # offsets are the data of the opcode and of the three operands after it.
            start = decoder.getJunctionId()
            junction = encoder.addRect(*(source_wire.getData(start + index) for index in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findInst(iterm.getInst().getName()).findITerm(
                iterm.getMTerm().getName()))
            continue
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
            continue
        else:
            sys.exit("[ERROR FLW-0995] ECO: opcode %d in %s is not copied" % (opcode, source_net.getName()))
        junctions[decoder.getJunctionId()] = junction
    encoder.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="patched or spliced database")
    parser.add_argument("--routed", required=True, help="scratch database of the detailed route")
    parser.add_argument("--start", required=True, help="database before the ECO")
    parser.add_argument("--nets", required=True, help="nets routed in this round, one a line")
    parser.add_argument("--rerouted", required=True, help="nets routed in this round or an earlier one")
    parser.add_argument("--deleted", required=True, help="nets that the patch deleted, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as names:
        routed = names.read().split()
    with open(arguments.rerouted) as names:
        rerouted = set(names.read().split())
    with open(arguments.deleted) as names:
        deleted = set(names.read().split())

    # SPLICE
    target_db, target = read_block(arguments.placed)
    source_db, source = read_block(arguments.routed)
    copied = 0
    for name in routed:
        source_net = source.findNet(name)
        target_net = target.findNet(name)
        if target_net.getWire():
            odb.dbWire_destroy(target_net.getWire())
        if source_net.getWire() is None:
            if len(target_net.getITerms()) + len(target_net.getBTerms()) > 1:
                sys.exit("[ERROR FLW-0996] ECO: %s has no wire after the detailed route" % name)
            continue
        copy_wire(source_net, target_net)
        if describe(target_net.getWire()) != describe(source_net.getWire()):
            sys.exit("[ERROR FLW-0997] ECO: the wire of %s changed in the splice" % name)
        copied += 1
    odb.dbDatabase.destroy(source_db)
    print("[INFO FLW-0998] ECO: wires spliced %d of %d routed nets" % (copied, len(routed)))

    # UNCHANGED NETS
    # Every net that no round has routed must keep its wire exactly as it was
    # before the ECO.
    start_db, start = read_block(arguments.start)
    compared = 0
    differ = []
    for net in start.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in rerouted or net.getName() in deleted:
            continue
        target_net = target.findNet(net.getName())
        compared += 1
        if target_net is None or target_net.getWire() is None or \
                describe(target_net.getWire()) != describe(net.getWire()):
            differ.append(net.getName())
    odb.dbDatabase.destroy(start_db)
    print("[INFO FLW-0999] ECO: unchanged nets compared %d, different %d" % (compared, len(differ)))
    if differ:
        sys.exit("[ERROR FLW-1000] ECO: unchanged nets lost or changed their wires: %s" % " ".join(differ[:10]))

    odb.write_db(target_db, arguments.output)


main()
