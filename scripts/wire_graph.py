"""Routed wire of one net as a graph, and the part of it that serves given pins.

Pure Python, so that the project's tests can run it without a database: scan_trace.py feeds it
the segments and vias that it decodes from a net's wire and the shapes of the net's pins."""


def build(segments, vias):
    """Graph of (layer, x, y) nodes, each mapped to its neighbours and the wire length to them.

    segments are (layer, (x1, y1), (x2, y2)) and vias ((bottom, x, y), (top, x, y)). A segment
    is split wherever another one or a via ends on it."""
    points = {}
    for layer, start, end in segments:
        points.setdefault(layer, set()).update((start, end))
    for bottom, top in vias:
        points.setdefault(bottom[0], set()).add(bottom[1:])
        points.setdefault(top[0], set()).add(top[1:])

    edges = {}
    for layer, (x1, y1), (x2, y2) in segments:
        if x1 == x2:
            stops = sorted(point for point in points[layer]
                           if point[0] == x1 and min(y1, y2) <= point[1] <= max(y1, y2))
        elif y1 == y2:
            stops = sorted(point for point in points[layer]
                           if point[1] == y1 and min(x1, x2) <= point[0] <= max(x1, x2))
        else:
            stops = [(x1, y1), (x2, y2)]
        for first, second in zip(stops, stops[1:]):
            connect(edges, (layer,) + first, (layer,) + second,
                    abs(second[0] - first[0]) + abs(second[1] - first[1]))
    for bottom, top in vias:
        connect(edges, bottom, top, 0)
    return edges


def connect(edges, first, second, length):
    edges.setdefault(first, {})
    edges.setdefault(second, {})
    edges[first][second] = edges[first].get(second, 0) + length
    edges[second][first] = edges[second].get(first, 0) + length


def total_length(edges):
    return sum(length for neighbours in edges.values() for length in neighbours.values()) / 2


def nodes_on(edges, shapes):
    """Nodes that lie on one of the shapes (layer, x_min, y_min, x_max, y_max), on its layer."""
    found = set()
    for layer, x_min, y_min, x_max, y_max in shapes:
        for node in edges:
            if node[0] == layer and x_min <= node[1] <= x_max and y_min <= node[2] <= y_max:
                found.add(node)
    return found


def join_pin(edges, name, nodes):
    """Joins the nodes on one pin through a node of the pin's own, since its shapes conduct: the
    router may reach a pin from two sides and pass through it, as through an antenna diode's
    pin beside a partition input (run signoff-9). Returns that node."""
    pin = ("pin", name)
    edges.setdefault(pin, {})
    for node in nodes:
        connect(edges, pin, node, 0)
    return pin


def pruned_length(edges, keep):
    """Length of a wire graph once every branch that leads to none of the kept nodes is cut off."""
    remaining = {node: dict(neighbours) for node, neighbours in edges.items()}
    leaves = [node for node, neighbours in remaining.items() if len(neighbours) <= 1 and node not in keep]
    while leaves:
        node = leaves.pop()
        if node not in remaining:
            continue
        for neighbour in remaining.pop(node):
            del remaining[neighbour][node]
            if len(remaining[neighbour]) <= 1 and neighbour not in keep:
                leaves.append(neighbour)
    return sum(length for neighbours in remaining.values() for length in neighbours.values()) / 2


def branch_length(edges, pins, served):
    """Wire that serves only the served pins: the whole wire less the tree that still joins the
    other kept pins once the branches to the served ones are cut.

    pins maps a pin's name to (its nodes, whether it counts as a pin the rest of the net keeps).
    A pin on no node raises ValueError."""
    keep = set()
    for name, (nodes, kept) in pins.items():
        if not nodes:
            raise ValueError(f"pin {name} is not on the routed wire")
        pin = join_pin(edges, name, nodes)
        if kept and name not in served:
            keep.add(pin)
    total = total_length(edges)
    kept_length = pruned_length(edges, keep) if keep else 0
    return total - kept_length, total
