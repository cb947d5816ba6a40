"""ECO 1 route, step 3: copy the routed nets' wires into the ECO database.

Run as: openroad -python -exit flow/eco1/wire_copy.py, with
  SOURCE_ODB  the database of the detailed route (route_detail.tcl)
  TARGET_ODB  the database of the incremental global route, which keeps every
              released wire (route_prepare.tcl)
  NETS        the nets to copy, one a line
  COPY_CHANGED=1 also copies every other signal net whose wire differs
  OUT_ODB     where to write the target with the copied wires
  REPORT      a short report

Each wire is decoded from the source and encoded again in the target, with
layers, vias, pins, non-default rules and junctions looked up by name. Every
copied wire is decoded once more from the target and compared with its
source, item by item; any difference, or an item this script does not know,
fails the step. With SELF_TEST=1 the script instead copies every wire of
SOURCE_ODB onto itself (decode, destroy, encode) and compares, and with
SELF_TEST=bad it moves one point of the first copied wire before the
comparison, which must then fail.
"""

import os
import sys

import odb

D = odb.dbWireDecoder


def fail(message):
    print(f"eco1 wire_copy: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def env(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"set {name}")
    return value


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"cannot read {path}")
    return db, chip.getBlock()


def rect_data(wire):
    """Raw operands of each RECT item of a wire, in order.

    The decoder gives no rectangle through the scripting interface, so the
    four deltas are read from the wire's own data: a RECT opcode holds the
    first and three operands follow it.
    """
    rects = []
    index = 0
    length = wire.length()
    while index < length:
        if wire.getOpcode(index) & 0x1F == 14:
            for offset in range(1, 4):
                if wire.getOpcode(index + offset) & 0x1F != 11:
                    fail(f"net {wire.getNet().getName()}: RECT at {index} not followed by three operands")
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return rects


def decode(wire):
    """The wire as a list of items that name every object."""
    items = []
    rects = rect_data(wire)
    decoder = D()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            items.append(("PATH", decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.JUNCTION:
            items.append(("JUNCTION", decoder.getJunctionValue(), decoder.getWireType()))
        elif op == D.SHORT:
            items.append(("SHORT", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.VWIRE:
            items.append(("VWIRE", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif op == D.RULE:
            rule = decoder.getRule()
            items.append(("RULE", rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
        elif op == D.POINT:
            x, y = decoder.getPoint()
            items.append(("POINT", x, y, decoder.getJunctionId()))
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            items.append(("POINT_EXT", x, y, ext, decoder.getJunctionId()))
        elif op == D.VIA:
            items.append(("VIA", decoder.getVia().getName(), decoder.getJunctionId()))
        elif op == D.TECH_VIA:
            items.append(("TECH_VIA", decoder.getTechVia().getName(), decoder.getJunctionId()))
        elif op == D.RECT:
            if not rects:
                fail(f"net {wire.getNet().getName()}: more RECT items than rectangles in the data")
            items.append(("RECT",) + rects.pop(0))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            items.append(("ITERM", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == D.BTERM:
            items.append(("BTERM", decoder.getBTerm().getName()))
        else:
            fail(f"net {wire.getNet().getName()}: wire item {op} is not known to this script")
    if rects:
        fail(f"net {wire.getNet().getName()}: {len(rects)} rectangles in the data without a RECT item")
    return items


def encode(items, net, block, tech):
    """Write the items as the net's wire; junction numbers are mapped."""
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junction = {}
    pending = None  # a path waits for a RULE item that may follow it

    def layer(name):
        found = tech.findLayer(name)
        if found is None:
            fail(f"no layer {name}")
        return found

    def rule_of(ndr_name, layer_name):
        ndr = block.findNonDefaultRule(ndr_name) or tech.findNonDefaultRule(ndr_name)
        if ndr is None:
            fail(f"no non-default rule {ndr_name}")
        found = ndr.getLayerRule(layer(layer_name))
        if found is None:
            fail(f"no layer rule {layer_name} in {ndr_name}")
        return found

    def start(path, rule=None):
        kind = path[0]
        if kind == "PATH":
            args = (layer(path[1]), path[2]) + ((rule,) if rule else ())
            encoder.newPath(*args)
        elif kind == "JUNCTION":
            args = (junction[path[1]], path[2]) + ((rule,) if rule else ())
            encoder.newPath(*args)
        elif kind == "SHORT":
            args = (junction[path[1]], layer(path[2]), path[3]) + ((rule,) if rule else ())
            encoder.newPathShort(*args)
        else:
            args = (junction[path[1]], layer(path[2]), path[3]) + ((rule,) if rule else ())
            encoder.newPathVirtualWire(*args)

    for item in items:
        kind = item[0]
        if kind == "RULE":
            if pending is None:
                fail(f"net {net.getName()}: RULE without a path")
            start(pending, rule_of(item[1], item[2]))
            pending = None
            continue
        if pending is not None:
            start(pending)
            pending = None
        if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            pending = item
        elif kind == "POINT":
            junction[item[3]] = encoder.addPoint(item[1], item[2])
        elif kind == "POINT_EXT":
            junction[item[4]] = encoder.addPoint(item[1], item[2], item[3])
        elif kind == "VIA":
            via = block.findVia(item[1])
            if via is None:
                fail(f"net {net.getName()}: no via {item[1]} in the target")
            junction[item[2]] = encoder.addVia(via)
        elif kind == "TECH_VIA":
            via = tech.findVia(item[1])
            if via is None:
                fail(f"net {net.getName()}: no technology via {item[1]}")
            junction[item[2]] = encoder.addTechVia(via)
        elif kind == "RECT":
            encoder.addRect(*item[1:])
        elif kind == "ITERM":
            inst = block.findInst(item[1])
            iterm = inst.findITerm(item[2]) if inst is not None else None
            if iterm is None:
                fail(f"net {net.getName()}: no pin {item[1]}/{item[2]} in the target")
            encoder.addITerm(iterm)
        elif kind == "BTERM":
            bterm = block.findBTerm(item[1])
            if bterm is None:
                fail(f"net {net.getName()}: no port {item[1]} in the target")
            encoder.addBTerm(bterm)
    if pending is not None:
        start(pending)
    encoder.end()


def canonical(items):
    """Items with junction numbers replaced by the index of their item."""
    index_of = {}
    out = []
    for position, item in enumerate(items):
        kind = item[0]
        if kind in ("POINT", "POINT_EXT", "VIA", "TECH_VIA"):
            index_of[item[-1]] = position
            out.append(item[:-1])
        elif kind in ("JUNCTION", "SHORT", "VWIRE"):
            out.append((kind, index_of.get(item[1], ("missing", item[1]))) + item[2:])
        else:
            out.append(item)
    return out


def main():
    self_test = os.environ.get("SELF_TEST", "")
    source_db, source = load(env("SOURCE_ODB"))
    if self_test:
        target_db, target = source_db, source
        names = [net.getName() for net in source.getNets() if net.getWire() is not None]
    else:
        target_db, target = load(env("TARGET_ODB"))
        with open(env("NETS")) as handle:
            names = [line.strip() for line in handle if line.strip()]
    # The router may move the wires of held nets next to the routed ones (they
    # are regular nets in its session); each signal net whose wire in the
    # source differs from the target's is copied as well.
    changed_held = 0
    if not self_test and os.environ.get("COPY_CHANGED") == "1":
        listed = set(names)
        for source_net in source.getNets():
            name = source_net.getName()
            if name in listed or source_net.getSigType() in ("POWER", "GROUND") or source_net.isSpecial():
                continue
            target_net = target.findNet(name)
            if target_net is None:
                fail(f"net {name} is missing in the target")
            source_wire = source_net.getWire()
            target_wire = target_net.getWire()
            if source_wire is None and target_wire is None:
                continue
            if (source_wire is None or target_wire is None
                    or canonical(decode(source_wire)) != canonical(decode(target_wire))):
                names.append(name)
                changed_held += 1
        print(f"eco1 wire_copy: {changed_held} held nets' wires changed by the router, copied too")
    tech = target_db.getTech()
    copied = 0
    items_total = 0
    for name in names:
        source_net = source.findNet(name)
        target_net = target.findNet(name)
        if source_net is None or target_net is None:
            fail(f"net {name} is missing in the {'source' if source_net is None else 'target'}")
        wire = source_net.getWire()
        if wire is None:
            if target_net.getWire() is not None:
                odb.dbWire.destroy(target_net.getWire())
            continue
        items = decode(wire)
        encode(items, target_net, target, tech)
        if self_test == "bad" and copied == 0:
            for position, item in enumerate(items):
                if item[0] == "POINT":
                    items[position] = ("POINT", item[1] + 1, item[2], item[3])
                    break
        again = decode(target_net.getWire())
        if canonical(again) != canonical(items):
            fail(f"net {name}: the copied wire differs from its source")
        copied += 1
        items_total += len(items)
    print(f"eco1 wire_copy: {copied} wires copied with {items_total} items, each equal to its source")
    if self_test:
        return
    out = env("OUT_ODB")
    if os.path.exists(out):
        os.remove(out)
    odb.write_db(target_db, out)
    if not os.path.isfile(out):
        fail(f"cannot write {out}")
    with open(env("REPORT"), "w") as handle:
        handle.write(f"wires copied from the detailed route: {copied}, {items_total} wire items, each equal to its source\n")
        handle.write(f"held nets whose wires the router changed, among them: {changed_held}\n")


main()
