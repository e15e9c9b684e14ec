"""Scan chain tracing on an OpenROAD database, shared by the project's checks."""

import os
import re

import odb

import wire_graph as graphs


class TraceError(Exception):
    pass


BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")
FIRST_STAGE = re.compile(r"^first(\$|$)")
PORT_GATE = re.compile(r"^sg13g2_and2_")


def read_block(path):
    # A missing file makes read_db abort the whole process, so test for it first
    if not os.path.isfile(path):
        raise TraceError(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise TraceError(f"{path} holds no design")
    return chip.getBlock()


def pin_points(block, net):
    points = []
    for iterm in net.getITerms():
        if not is_supply(iterm):
            points.append(term_point(block, iterm))
    for bterm in net.getBTerms():
        points.append(term_point(block, bterm))
    return points


def term_point(block, term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
    else:
        found, x, y = term.getAvgXY()
        if found:
            return microns(block, x), microns(block, y)
        box = term.getInst().getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def spanning_length(points):
    """Rectilinear minimum spanning tree of the pins, an estimate of a net's wire before routing.

    Half-perimeter is exact up to three pins but far too short for nets of high fanout such as
    scan enable, so larger nets are measured by their spanning tree."""
    if len(points) <= 3:
        return hpwl(points)
    remaining = list(points[1:])
    distances = [abs(x - points[0][0]) + abs(y - points[0][1]) for x, y in remaining]
    total = 0.0
    while remaining:
        nearest = min(range(len(remaining)), key=distances.__getitem__)
        total += distances[nearest]
        x0, y0 = remaining[nearest]
        remaining[nearest] = remaining[-1]
        distances[nearest] = distances[-1]
        remaining.pop()
        distances.pop()
        for index, (x, y) in enumerate(remaining):
            distance = abs(x - x0) + abs(y - y0)
            if distance < distances[index]:
                distances[index] = distance
    return total


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")


def net_length(block, net, routed):
    """Routed length, or the pins' spanning tree before routing, in um."""
    if routed:
        if net.getWire() is None:
            return 0.0
        segments, _ = wire_shapes(net)
        return microns(block, sum(abs(x2 - x1) + abs(y2 - y1) for _, (x1, y1), (x2, y2) in segments))
    return spanning_length(pin_points(block, net))


def wire_shapes(net):
    """Segments (layer, start, end) and vias (bottom node, top node) of a net's routed wire.

    Segments run between the path points, at their centre lines, as the detailed router counts
    its wire length; patches are left out."""
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    vias = []
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
            if opcode != odb.dbWireDecoder.PATH:
                last = tuple(wire.getCoord(decoder.getJunctionValue())[:2])
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and point != last:
                segments.append((layer, last, point))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if last is not None:
                vias.append(((bottom,) + last, (top,) + last))
            layer = top if layer == bottom else bottom
    return segments, vias


def wire_graph(net):
    """A net's routed wire as a graph of (layer, x, y) nodes (see wire_graph.build)."""
    segments, vias = wire_shapes(net)
    return graphs.build(segments, vias)


def term_shapes(term):
    if isinstance(term, odb.dbBTerm):
        return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for pin in term.getBPins() for box in pin.getBoxes() if box.getTechLayer() is not None]
    return [(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for layer, box in term.getGeometries() if layer is not None]


def branch_length(block, net, terms):
    """Routed wire of a net that serves only the given terminals, and the net's whole routed wire, in um.

    That is the net's length less the tree that still joins its driver and other loads once the
    branches to these terminals are cut. Antenna diodes hold no branch, since they sit where the
    router protects a pin, but their pins conduct. Fails if the net is not routed or a pin is not
    on its wire."""
    if net.getWire() is None:
        raise TraceError(f"net {net.getName()} has no routed wire")
    edges = wire_graph(net)
    served = {describe(term) for term in terms}
    pins = {}
    for term in list(net.getITerms()) + list(net.getBTerms()):
        if isinstance(term, odb.dbITerm) and is_supply(term):
            continue
        diode = isinstance(term, odb.dbITerm) and term.getInst().getMaster().getType() == "CORE_ANTENNACELL"
        pins[describe(term)] = (graphs.nodes_on(edges, term_shapes(term)), not diode)
    try:
        branch, total = graphs.branch_length(edges, pins, served)
    except ValueError as error:
        raise TraceError(f"{error} of net {net.getName()}")
    return microns(block, branch), microns(block, total)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def master_name(inst):
    return inst.getMaster().getName()


def is_supply(term):
    return term.getSigType() in ("POWER", "GROUND")


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_output(inst):
    """Output net of a buffer or inverter and whether it inverts, or None for other cells."""
    name = master_name(inst)
    if BUFFER.match(name):
        return inst.findITerm("X").getNet(), False
    if INVERTER.match(name):
        return inst.findITerm("Y").getNet(), True
    return None


def clock_root(iterm):
    """(root, inverted): the port or pin at the root of a clock pin's tree."""
    inverted = False
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        source = driver(net)
        if source is None:
            return None, inverted
        if isinstance(source, odb.dbBTerm):
            return source.getName(), inverted
        inst = source.getInst()
        name = master_name(inst)
        if CLOCK_GATE.match(name):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(name):
            net = inst.findITerm("A").getNet()
        elif INVERTER.match(name):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        else:
            return f"{inst.getName()}/{source.getMTerm().getName()}", inverted
    return None, inverted


def scan_loads(net, inverted=False, path=None):
    """Scan inputs that a net reaches through buffers and inverters.

    Each is (term, inverted, hops), where hops lists (net, term on it that leads on)."""
    path = path or []
    visited = {hop_net.getId() for hop_net, _ in path}
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append((bterm, inverted, path + [(net, bterm)]))
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or is_supply(iterm):
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        name = master_name(inst)
        if SCAN_FLOP.match(name) and pin == "SCD":
            found.append((iterm, inverted, path + [(net, iterm)]))
        elif LATCH.match(name) and pin == "D":
            found.append((iterm, inverted, path + [(net, iterm)]))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append((iterm, inverted, path + [(net, iterm)]))
        else:
            onward = through_output(inst) or through_port_gate(iterm)
            if onward is not None and onward[0] is not None and onward[0].getId() not in visited \
                    and onward[0].getId() != net.getId():
                found.extend(scan_loads(onward[0], inverted != onward[1], path + [(net, iterm)]))
    return found


_enable_net_ids = {}


def through_port_gate(iterm):
    """Output net of the AND that holds a scan_out port low outside shift, entered at A."""
    inst = iterm.getInst()
    if not PORT_GATE.match(master_name(inst)) or iterm.getMTerm().getName() != "A":
        return None
    # Keyed by the design's name: a top check reads the partition's database too, and block
    # ids repeat between databases
    block = inst.getBlock()
    if block.getName() not in _enable_net_ids:
        _enable_net_ids[block.getName()] = {net.getId() for net in scan_enable_nets(block)}
    enable = inst.findITerm("B").getNet()
    if enable is None or enable.getId() not in _enable_net_ids[block.getName()]:
        return None
    return inst.findITerm("X").getNet(), False


def leaf_loads(net, seen=None):
    """Input pins that a net reaches through buffers and inverters."""
    seen = seen if seen is not None else set()
    seen.add(net.getId())
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or is_supply(iterm):
            continue
        onward = through_output(iterm.getInst())
        if onward is not None and onward[0] is not None:
            if onward[0].getId() not in seen:
                loads.extend(leaf_loads(onward[0], seen))
        else:
            loads.append(iterm)
    return loads


def second_stage(inst):
    """For a synchronizer's first stage, the register that its Q feeds; None for others."""
    leaf = re.split(r"[./]", inst.getName())[-1]
    if not FIRST_STAGE.match(leaf):
        return None
    q = inst.findITerm("Q").getNet()
    if q is None:
        return None
    for iterm in leaf_loads(q):
        if iterm.getMTerm().getName() == "D" and SCAN_FLOP.match(master_name(iterm.getInst())):
            return iterm.getInst().getName()
    return None


def port_index(name):
    match = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
    return int(match.group(2)) if match else None


def trace_chains(block):
    """Every chain from its scan_in port, as a list of elements from head to tail.

    An element is a dict with kind flop, latch or partition. A chain's entry holds its
    elements, the scan_out port it reaches, the nets it uses and any fault found."""
    chains = {}
    for bterm in block.getBTerms():
        index = port_index(bterm.getName())
        if index is None or not bterm.getName().startswith("scan_in"):
            continue
        chain = {"index": index, "elements": [], "scan_out": None, "faults": [], "hops": []}
        chains[index] = chain
        net = bterm.getNet()
        seen = set()
        while True:
            if net is None:
                chain["faults"].append("open")
                break
            loads = scan_loads(net)
            if not loads:
                chain["faults"].append(f"net {net.getName()} reaches no scan input")
                break
            if len(loads) > 1:
                names = ", ".join(describe(term) for term, _, _ in loads)
                chain["faults"].append(f"net {net.getName()} forks to {names}")
                break
            term, inverted, hops = loads[0]
            chain["hops"].extend(hops)
            if inverted:
                chain["faults"].append(f"inverted on the way to {describe(term)}")
            if isinstance(term, odb.dbBTerm):
                chain["scan_out"] = term.getName()
                break
            inst = term.getInst()
            if inst.getId() in seen:
                chain["faults"].append(f"loop at {inst.getName()}")
                break
            seen.add(inst.getId())
            if inst.getMaster().isBlock():
                pin = term.getMTerm().getName()
                out_pin = pin.replace("scan_in", "scan_out")
                chain["elements"].append({"kind": "partition", "name": inst.getName(), "pin": pin,
                                          "master": master_name(inst), "tree": inst.getName()})
                out = inst.findITerm(out_pin)
                net = out.getNet() if out is not None else None
                continue
            clock_pin = "CLK" if SCAN_FLOP.match(master_name(inst)) else "GATE_N"
            root, clock_inverted = clock_root(inst.findITerm(clock_pin))
            element = {"kind": "flop" if clock_pin == "CLK" else "latch", "name": inst.getName(),
                       "master": master_name(inst), "tree": root, "clock_inverted": clock_inverted,
                       "second_stage": second_stage(inst) if clock_pin == "CLK" else None, "inst": inst}
            if element["kind"] == "flop" and inst.findITerm("SCE").getNet() is None:
                chain["faults"].append(f"{inst.getName()} has no scan enable")
            chain["elements"].append(element)
            net = inst.findITerm("Q").getNet()
    return chains


def describe(term):
    if isinstance(term, odb.dbBTerm):
        return term.getName()
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


def scan_enable_nets(block):
    """Nets of the scan_en port and the buffers that distribute it."""
    bterm = block.findBTerm("scan_en")
    if bterm is None or bterm.getNet() is None:
        return []
    nets = {}
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        if net.getId() in nets:
            continue
        nets[net.getId()] = net
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or is_supply(iterm):
                continue
            onward = through_output(iterm.getInst())
            if onward is not None and onward[0] is not None:
                pending.append(onward[0])
    return list(nets.values())
