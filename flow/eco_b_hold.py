"""Revision B: hold every net that the ECO does not route again.

The detailed router moves the wires of nets next to the ones it routes,
although nothing about them changed (run eco-b-7 moved the vias of two such
nets beside the clamp flag's spares, and so changed M1). Marking their wires
FIXED does not stop it. So, for the route, each such net becomes a special
net without wires: its wire is detached from it whole, and its shapes
(segments, the boxes of its vias and the router's patches) stand as
obstructions, which the router keeps clear of and never moves. In run
eco-b-8 the shapes stood as the special net's wires instead, and the router
kept no corner spacing to them (48 corner-spacing markers at sign-off); to
obstructions it keeps it. A net with a non-default rule (the clock tree's
double spacing on M4 and up) also gets obstructions grown by the rule's
extra spacing. Its route guides are taken off too, since the router reads
every net's guides and stops (DRT-0218) on guides that reach no pin it
routes, and its cells' pins are disconnected from it for the route: where
they stayed on a special net, the router crashed as it wrote the pins'
access points back. Its ports stay connected (without them the router
crashed as it read them). After the route, release() takes the
obstructions away, attaches each net's own wire and guides again and checks
that every held wire reads word for word as before.
"""

import hashlib

import odb

# Opcodes of dbWire's stored words (odb's dbWireOpcodes.h): the low five bits
# name the operation
WOP_OPCODE_MASK = 0x1F
WOP_RECT = 14
WOP_OPERAND = 11


def wire_digest(wire):
    """Checksum of a wire's stored words, opcodes and operands."""
    digest = hashlib.sha256()
    for index in range(wire.length()):
        digest.update(b"%d %d;" % (wire.getOpcode(index), wire.getData(index)))
    return digest.hexdigest()


def patch_rects(wire):
    """The router's patches (RECT operations) of a wire, as absolute
    rectangles with their layer, in the order the wire stores them.

    The decoder gives a patch's offsets only through output arguments,
    which the scripting layers cannot read, so the offsets come from the
    stored words and the point and layer from the decoder."""
    offsets = []
    length = wire.length()
    index = 0
    while index < length:
        if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT:
            if index + 3 >= length or any(
                    wire.getOpcode(index + k) & WOP_OPCODE_MASK != WOP_OPERAND for k in (1, 2, 3)):
                raise RuntimeError(f"wire of {wire.getNet().getName()}: RECT at word {index} "
                                   "without its three operands")
            offsets.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif code == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif code == odb.dbWireDecoder.RECT:
            if point is None or layer is None:
                raise RuntimeError(f"wire of {wire.getNet().getName()}: RECT before any point")
            if len(rects) >= len(offsets):
                raise RuntimeError(f"wire of {wire.getNet().getName()}: more RECTs decoded than stored")
            dx0, dy0, dx1, dy1 = offsets[len(rects)]
            x, y = point
            rects.append((layer, x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
    if len(rects) != len(offsets):
        raise RuntimeError(f"wire of {wire.getNet().getName()}: {len(offsets)} RECTs stored, "
                           f"{len(rects)} decoded")
    return rects


def guide_list(net):
    """A net's route guides as sortable tuples, with the guide's layers."""
    guides = []
    for guide in net.getGuides():
        box = guide.getBox()
        via = guide.getViaLayer()
        guides.append((guide.getLayer().getName(), via.getName() if via is not None else "",
                       box.xMin(), box.yMin(), box.xMax(), box.yMax(), guide.isCongested(),
                       guide.isJumper(), guide.isConnectedToTerm()))
    return sorted(guides)


def wire_shapes(wire):
    """Segments as (layer, x0, y0, x1, y1) and vias as (via, x, y, boxes),
    boxes being (layer, x0, y0, x1, y1) on the die, from the path iterator."""
    segments = []
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            kind = shape.getType()
            if kind == odb.dbShape.SEGMENT:
                segments.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            elif kind in (odb.dbShape.TECH_VIA, odb.dbShape.VIA):
                via = shape.getTechVia() if kind == odb.dbShape.TECH_VIA else shape.getVia()
                box = via.getBBox()
                x = shape.xMin() - box.xMin()
                y = shape.yMin() - box.yMin()
                boxes = []
                for cut in via.getBoxes():
                    if cut.getTechLayer() is not None:
                        boxes.append((cut.getTechLayer(), x + cut.xMin(), y + cut.yMin(),
                                      x + cut.xMax(), y + cut.yMax()))
                vias.append((via, x, y, boxes))
            else:
                raise RuntimeError(f"wire of {wire.getNet().getName()}: shape of kind {kind} not handled")
    return segments, vias


def untouched(iterm, net, change):
    """Runs a change of the pin's connection to the net with the instance's
    and the net's dont_touch flags lifted for it (spare cells carry them)."""
    inst = iterm.getInst()
    inst_flag = inst.isDoNotTouch()
    net_flag = net.isDoNotTouch() if net is not None else False
    inst.setDoNotTouch(False)
    if net is not None:
        net.setDoNotTouch(False)
    try:
        change()
    finally:
        inst.setDoNotTouch(inst_flag)
        if net is not None:
            net.setDoNotTouch(net_flag)


class Hold:
    """The held nets of one session, from hold() to release()."""

    def __init__(self, block):
        self.block = block
        self.nets = []
        self.obstructions = []
        # Each held net's shapes by layer name, to name the net behind an
        # obstruction in a router marker
        self.rects = {}
        self.shapes = 0
        self.patches = 0


def hold(block, routed_names):
    """Holds every signal net with a wire that is not in routed_names."""
    held = Hold(block)
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed_names:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        digest = wire_digest(wire)
        segments, vias = wire_shapes(wire)
        patches = patch_rects(wire)
        # The shapes stand as obstructions: with them as the special net's
        # wires (run eco-b-8) the router kept no corner spacing to them
        rects = []
        for layer, x0, y0, x1, y1 in segments + patches:
            held.obstructions.append(odb.dbObstruction_create(block, layer, x0, y0, x1, y1))
            rects.append((layer.getName(), x0, y0, x1, y1))
        for via, x, y, boxes in vias:
            for layer, x0, y0, x1, y1 in boxes:
                held.obstructions.append(odb.dbObstruction_create(block, layer, x0, y0, x1, y1))
                rects.append((layer.getName(), x0, y0, x1, y1))
        held.rects[net.getName()] = rects
        swire = None
        rule = net.getNonDefaultRule()
        if rule is not None:
            shapes = list(segments) + list(patches)
            for via, x, y, boxes in vias:
                shapes.extend(boxes)
            for layer, x0, y0, x1, y1 in shapes:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is None or layer.getType() != "ROUTING":
                    continue
                extra = layer_rule.getSpacing() - layer.getSpacing()
                if extra > 0:
                    held.obstructions.append(odb.dbObstruction_create(
                        block, layer, x0 - extra, y0 - extra, x1 + extra, y1 + extra))
        guides = guide_list(net)
        net.clearGuides()
        iterms = list(net.getITerms())
        for iterm in iterms:
            untouched(iterm, net, iterm.disconnect)
        wire.detach()
        if net.getWire() is not None:
            raise RuntimeError(f"net {net.getName()} keeps a wire after detach")
        net.setSpecial()
        held.nets.append((net, wire, swire, digest, guides, iterms))
        held.shapes += len(segments) + len(vias) + len(patches)
        held.patches += len(patches)
    return held


def release(held):
    """Gives each held net its own wire back; raises where one differs."""
    for obstruction in held.obstructions:
        odb.dbObstruction_destroy(obstruction)
    changed = []
    tech = held.block.getTech() if hasattr(held.block, "getTech") else held.block.getDb().getTech()
    for net, wire, swire, digest, guides, iterms in held.nets:
        if net.getWire() is not None:
            raise RuntimeError(f"held net {net.getName()} was given a wire by the route")
        net.clearSpecial()
        for iterm in iterms:
            if iterm.getNet() is not None:
                raise RuntimeError(f"pin {iterm.getName()} of held net {net.getName()} was connected elsewhere")
            untouched(iterm, net, lambda: iterm.connect(net))
        wire.attach(net)
        if net.getGuides():
            raise RuntimeError(f"held net {net.getName()} was given guides by the route")
        for layer, via, x0, y0, x1, y1, congested, jumper, to_term in guides:
            guide = odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via) if via else None,
                                       odb.Rect(x0, y0, x1, y1), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
        if net.getWire() is None or wire_digest(net.getWire()) != digest or guide_list(net) != guides:
            changed.append(net.getName())
    if changed:
        raise RuntimeError(f"{len(changed)} held nets do not read as before: {', '.join(changed[:10])}")
    return len(held.nets)
