"""Scan chain order by placement, run by flow/dft/stitch.tcl."""

import argparse
import json
import math
import sys


class ChainError(Exception):
    pass


def read_input(path):
    design = {"flops": [], "chains": [], "blocks": [], "name": None}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "design":
                design["name"] = fields[1]
            elif kind == "flop":
                design["flops"].append({"name": fields[1], "x": float(fields[2]), "y": float(fields[3]),
                                        "second_stage": None if fields[4] == "-" else fields[4]})
            elif kind == "chain":
                tail = (float(fields[4]), float(fields[5]))
                design["chains"].append({"index": int(fields[1]),
                                         "head": (float(fields[2]), float(fields[3])),
                                         "tail": tail,
                                         "partition": None if fields[6] == "-" else fields[6],
                                         "partition_pin": None if fields[7] == "-" else fields[7],
                                         "out": (float(fields[8]), float(fields[9])) if len(fields) > 9 else tail})
            elif kind == "block":
                design["blocks"].append((fields[1], *map(float, fields[2:6])))
            else:
                raise ChainError(f"unknown line in {path}: {line.strip()}")
    if not design["flops"]:
        raise ChainError("no scan registers to stitch")
    if not design["chains"]:
        raise ChainError("no scan_in ports")
    return design


def read_partition_chains(path):
    with open(path) as stream:
        report = json.load(stream)
    lengths = {}
    for chain in report.get("chains", []):
        lengths[chain["scan_in"]] = chain["length"]
    if not lengths:
        raise ChainError(f"{path} lists no chains")
    return report, lengths


def density(flops, cell=50.0):
    occupied = {(int(flop["x"] // cell), int(flop["y"] // cell)) for flop in flops}
    return len(flops) / (len(occupied) * cell * cell)


def strip_width(flops):
    # A strip of width w costs about 1 / (rho w) along it and w / 3 across it per step
    return math.sqrt(3.0 / density(flops))


def serpentine(flops, width, key_along, key_across):
    """Order flops in strips of the given width across key_across, alternating along key_along."""
    if not flops:
        return []
    low = min(key_across(flop) for flop in flops)
    strips = {}
    for flop in flops:
        strips.setdefault(int((key_across(flop) - low) // width), []).append(flop)
    order = []
    for count, strip in enumerate(sorted(strips)):
        order.extend(sorted(strips[strip], key=key_along, reverse=count % 2 == 1))
    return order


def split_counts(total, parts):
    base, extra = divmod(total, parts)
    return [base + (1 if index < extra else 0) for index in range(parts)]


def frame(flops, chains):
    """Rotation that brings the side holding the chain ports to the east."""
    xs = [flop["x"] for flop in flops]
    ys = [flop["y"] for flop in flops]
    ports = [chain["head"] for chain in chains] + [chain["tail"] for chain in chains]
    mean_x = sum(port[0] for port in ports) / len(ports)
    mean_y = sum(port[1] for port in ports) / len(ports)
    distances = {"east": abs(max(xs) - mean_x), "west": abs(mean_x - min(xs)),
                 "north": abs(max(ys) - mean_y), "south": abs(mean_y - min(ys))}
    side = min(distances, key=distances.get)
    rotate = {"east": lambda x, y: (x, y), "west": lambda x, y: (-x, y),
              "north": lambda x, y: (y, -x), "south": lambda x, y: (-y, x)}[side]
    return side, rotate


def order_partition(flops, chains):
    """Four equal chains, each a U in its own band that starts and ends at the port edge."""
    side, rotate = frame(flops, chains)
    for flop in flops:
        flop["u"], flop["v"] = rotate(flop["x"], flop["y"])
    width = strip_width(flops)

    by_v = sorted(flops, key=lambda flop: flop["v"])
    bands = []
    start = 0
    for count in split_counts(len(by_v), len(chains)):
        bands.append(by_v[start:start + count])
        start += count
    chains_by_v = sorted(chains, key=lambda chain: (rotate(*chain["head"])[1] + rotate(*chain["tail"])[1]) / 2)

    orders = {}
    for chain, band in zip(chains_by_v, bands):
        half = len(band) // 2
        lower, upper = band[:half], band[half:]
        head_v = rotate(*chain["head"])[1]
        tail_v = rotate(*chain["tail"])[1]
        outward, back = (upper, lower) if head_v >= tail_v else (lower, upper)
        going = serpentine(outward, width, key_along=lambda flop: flop["v"], key_across=lambda flop: -flop["u"])
        coming = serpentine(back, width, key_along=lambda flop: flop["v"], key_across=lambda flop: flop["u"])
        orders[chain["index"]] = going + coming
    return side, width, orders


def segment_lengths(own_count, partition_lengths, total):
    """Top registers per chain so that every chain, with its partition chain, has one length."""
    fixed = dict(enumerate(partition_lengths))
    open_segments = set(fixed)
    while True:
        chains = own_count + len(open_segments)
        target = (total + sum(fixed[index] for index in open_segments)) / chains
        short = {index for index in open_segments if fixed[index] > target}
        if not short:
            break
        open_segments -= short
    counts = [math.floor(target)] * own_count
    counts += [max(0, math.floor(target) - fixed[index]) if index in open_segments else 0
               for index in range(len(partition_lengths))]
    remainder = total - sum(counts)
    order = list(range(own_count)) + [own_count + index for index in sorted(open_segments)]
    step = 0
    while remainder > 0:
        counts[order[step % len(order)]] += 1
        remainder -= 1
        step += 1
    return counts


def spine_span(flops, blocks):
    """x range of the top region between the west and east partitions."""
    if not blocks:
        raise ChainError("chains run through partitions, but no partition outlines were given")
    middle = (min(flop["x"] for flop in flops) + max(flop["x"] for flop in flops)) / 2
    west = [box[3] for box in blocks if (box[1] + box[3]) / 2 < middle]
    east = [box[1] for box in blocks if (box[1] + box[3]) / 2 >= middle]
    if not west or not east:
        raise ChainError("partitions are not on both sides of the spine")
    return max(west), min(east)


def column_order(flops, width, head):
    """A serpentine through a column in an even number of strips, so that it starts and
    ends at the north, starting on the side nearer the head."""
    if not flops:
        return []
    low = min(flop["x"] for flop in flops)
    high = max(flop["x"] for flop in flops)
    strips = max(2, 2 * round((high - low) / (2 * width)))
    step = (high - low) / strips or 1.0
    rows = [[] for _ in range(strips)]
    for flop in flops:
        rows[min(strips - 1, int((flop["x"] - low) // step))].append(flop)
    if abs(head[0] - high) < abs(head[0] - low):
        rows.reverse()
    order = []
    for count, row in enumerate(rows):
        order.extend(sorted(row, key=lambda flop: flop["y"], reverse=count % 2 == 0))
    return order


def arm_order(flops, toward_spine):
    """Out along the lower half of an arm and back along the upper half."""
    if not flops:
        return []
    middle = sorted(flop["y"] for flop in flops)[len(flops) // 2]
    lower = [flop for flop in flops if flop["y"] < middle]
    upper = [flop for flop in flops if flop["y"] >= middle]
    outward = sorted(lower, key=lambda flop: flop["x"], reverse=toward_spine > 0)
    back = sorted(upper, key=lambda flop: flop["x"], reverse=toward_spine < 0)
    return outward + back


def arm_bands(flops, count):
    """An arm split into as few bands along its length as the outermost chains can hold."""
    if not flops:
        return []
    bands = math.ceil(len(flops) / max(1, count))
    by_y = sorted(flops, key=lambda flop: (flop["y"], flop["x"]))
    sizes = split_counts(len(by_y), bands)
    starts = [sum(sizes[:number]) for number in range(bands)]
    return [by_y[start:start + size] for start, size in zip(starts, sizes)]


def insert_best(order, piece, head, tail):
    """Insert a run of points where it adds the least wire."""
    points = [{"x": head[0], "y": head[1]}] + order + [{"x": tail[0], "y": tail[1]}]

    def distance(a, b):
        return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])

    best = min(range(len(points) - 1),
               key=lambda index: distance(points[index], piece[0]) + distance(piece[-1], points[index + 1]) -
               distance(points[index], points[index + 1]))
    return order[:best] + piece + order[best:]


def by_port(chain):
    return chain["head"][0], chain["index"]


def order_top(flops, chains, partition_lengths, blocks):
    """Every chain a U from the north ports through a column of the spine.

    Chains of the west partitions take the western columns and those of the east
    partitions the eastern ones, with the top's own chains between them. Each segment
    visits its partition's scan pins where that adds the least wire, so the partition
    chain sits inside the segment and no wire returns empty to the ports. The arms'
    registers join the outermost chain on each side."""
    width = strip_width(flops)
    spine_west, spine_east = spine_span(flops, blocks)

    own = [chain for chain in chains if chain["partition"] is None]
    segments = [chain for chain in chains if chain["partition"] is not None]
    lengths = [partition_lengths[chain["partition_pin"]] for chain in segments]
    counts = dict(zip([chain["index"] for chain in own + segments],
                      segment_lengths(len(own), lengths, len(flops))))

    middle = (spine_west + spine_east) / 2
    west_segments = sorted((chain for chain in segments if chain["tail"][0] < middle), key=by_port)
    east_segments = sorted((chain for chain in segments if chain["tail"][0] >= middle), key=by_port)
    columns = west_segments + sorted(own, key=by_port) + east_segments

    west_arm = [flop for flop in flops if flop["x"] < spine_west]
    east_arm = [flop for flop in flops if flop["x"] > spine_east]
    spine = sorted((flop for flop in flops if spine_west <= flop["x"] <= spine_east), key=lambda flop: flop["x"])
    arms = {}
    for arm, side, toward_spine in ((west_arm, columns, 1), (east_arm, columns[::-1], -1)):
        for chain, band in zip(side, arm_bands(arm, min(counts[chain["index"]] for chain in side))):
            arms[chain["index"]] = (band, toward_spine)

    orders = {}
    start = 0
    for chain in columns:
        arm, toward_spine = arms.get(chain["index"], ([], 0))
        share = counts[chain["index"]] - len(arm)
        if share < 0:
            raise ChainError(f"chain {chain['index']} is shorter than its arm ({len(arm)} registers)")
        column = spine[start:start + share]
        start += share
        order = column_order(column, width, chain["head"])
        if arm:
            order = insert_best(order, arm_order(arm, toward_spine), chain["head"], chain["tail"])
        if chain["partition"] is not None:
            pin = {"name": None, "partition": True, "x": chain["tail"][0], "y": chain["tail"][1],
                   "second_stage": None}
            order = insert_best(order, [pin], chain["head"], chain["out"])
        orders[chain["index"]] = order
    if start != len(spine):
        raise ChainError(f"{len(spine) - start} spine registers left over")
    return width, orders


def shorten(order, head, tail, window=60, passes=50):
    """Local improvement of a chain between fixed ends: reversed runs (2-opt) and moved
    single registers (or-opt), each within a window of neighbours along the chain."""
    points = [{"x": head[0], "y": head[1]}] + order + [{"x": tail[0], "y": tail[1]}]

    def distance(a, b):
        return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])

    count = len(points)
    for _ in range(passes):
        improved = False
        for i in range(count - 3):
            for j in range(i + 2, min(count - 1, i + window)):
                a, b, c, d = points[i], points[i + 1], points[j], points[j + 1]
                if distance(a, c) + distance(b, d) < distance(a, b) + distance(c, d) - 1e-6:
                    points[i + 1:j + 1] = points[j:i:-1]
                    improved = True
        for i in range(1, count - 1):
            before, flop, after = points[i - 1], points[i], points[i + 1]
            gain = distance(before, flop) + distance(flop, after) - distance(before, after)
            best = None
            for j in range(max(0, i - window), min(count - 1, i + window)):
                if j in (i - 1, i):
                    continue
                cost = distance(points[j], flop) + distance(flop, points[j + 1]) - distance(points[j], points[j + 1])
                if cost < gain - 1e-6 and (best is None or cost < best[0]):
                    best = (cost, j)
            if best is not None:
                points.pop(i)
                points.insert(best[1] + 1 if best[1] < i else best[1], flop)
                improved = True
        if not improved:
            break
    return points[1:-1]


def improve(order, head, tail, longest_move=3, passes=50):
    """Whole-chain local search between fixed ends: every reversed run (2-opt), then runs
    of up to longest_move registers moved elsewhere in either direction (or-opt)."""
    points = [{"x": head[0], "y": head[1]}] + order + [{"x": tail[0], "y": tail[1]}]

    def distance(a, b):
        return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])

    for _ in range(passes):
        improved = False
        count = len(points)
        for i in range(count - 3):
            a, b = points[i], points[i + 1]
            for j in range(i + 2, count - 1):
                c, d = points[j], points[j + 1]
                if distance(a, c) + distance(b, d) < distance(a, b) + distance(c, d) - 1e-6:
                    points[i + 1:j + 1] = points[j:i:-1]
                    b = points[i + 1]
                    improved = True
        for size in range(1, longest_move + 1):
            i = 1
            while i + size < len(points):
                run = points[i:i + size]
                before, after = points[i - 1], points[i + size]
                gain = distance(before, run[0]) + distance(run[-1], after) - distance(before, after)
                rest = points[:i] + points[i + size:]
                best = None
                for j in range(len(rest) - 1):
                    u, v = rest[j], rest[j + 1]
                    forward = distance(u, run[0]) + distance(run[-1], v) - distance(u, v)
                    backward = distance(u, run[-1]) + distance(run[0], v) - distance(u, v)
                    cost = min(forward, backward)
                    if cost < gain - 1e-6 and (best is None or cost < best[0]):
                        best = (cost, j, backward < forward)
                if best is not None:
                    _, j, reverse = best
                    points = rest[:j + 1] + (run[::-1] if reverse else run) + rest[j + 1:]
                    improved = True
                i += 1
        if not improved:
            break
    return points[1:-1]


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def path_length(points):
    return sum(distance(a, b) for a, b in zip(points, points[1:]))


def best_insertion(points, run):
    """Cheapest place for a run of registers in a chain, either way round."""
    best = None
    for position in range(len(points) - 1):
        u, v = points[position], points[position + 1]
        forward = distance(u, run[0]) + distance(run[-1], v) - distance(u, v)
        backward = distance(u, run[-1]) + distance(run[0], v) - distance(u, v)
        cost = min(forward, backward)
        if best is None or cost < best[0]:
            best = (cost, position, backward < forward)
    return best


def trade_runs(orders, chains, longest_run=40, least_gain=30.0, cell=60.0, rounds=20):
    """Runs of registers handed between chains, with every chain keeping its length.

    Column chains each pay for their own detours, such as a visit to a sparse row past a
    macro that the next column also makes. A run whose removal saves at least least_gain
    goes to the nearby chain where it costs least, and that chain gives back as many single
    registers, those cheapest to take over. The trade is kept only when the two chains get
    shorter together. Returns the indices of the chains that changed."""
    ends = {chain["index"]: ({"x": chain["head"][0], "y": chain["head"][1], "name": None},
                             {"x": chain["out"][0], "y": chain["out"][1], "name": None}) for chain in chains}

    def path(index):
        head, out = ends[index]
        return [head] + orders[index] + [out]

    def key(point):
        return int(point["x"] // cell), int(point["y"] // cell)

    def owners():
        grid = {}
        for index in sorted(orders):
            for point in path(index):
                grid.setdefault(key(point), set()).add(index)
        return grid

    def insert(index, run):
        _, position, reverse = best_insertion(path(index), run)
        orders[index] = orders[index][:position] + (run[::-1] if reverse else run) + orders[index][position:]

    changed = set()
    for _ in range(rounds):
        moved = 0
        grid = owners()
        for donor in sorted(orders):
            start = 0
            while start < len(orders[donor]):
                points = path(donor)
                i = start + 1
                best = None
                for size in range(1, longest_run + 1):
                    j = i + size - 1
                    # The partition pin stays in its own chain
                    if j >= len(points) - 1 or points[j]["name"] is None:
                        break
                    gain = distance(points[i - 1], points[i]) + distance(points[j], points[j + 1]) - \
                        distance(points[i - 1], points[j + 1])
                    if gain < least_gain:
                        continue
                    run = points[i:j + 1]
                    receivers = set()
                    for end in (run[0], run[-1]):
                        column, row = key(end)
                        for dx in (-1, 0, 1):
                            for dy in (-1, 0, 1):
                                receivers |= grid.get((column + dx, row + dy), set())
                    receivers.discard(donor)
                    for receiver in sorted(receivers):
                        cost = best_insertion(path(receiver), run)[0]
                        if cost < gain - 1e-6 and (best is None or gain - cost > best[0]):
                            best = (gain - cost, size, receiver)
                if best is None:
                    start += 1
                    continue

                # Run over, then as many single registers back
                _, size, receiver = best
                saved = {donor: list(orders[donor]), receiver: list(orders[receiver])}
                before = path_length(path(donor)) + path_length(path(receiver))
                run = orders[donor][start:start + size]
                orders[donor] = orders[donor][:start] + orders[donor][start + size:]
                insert(receiver, run)
                taken = {id(flop) for flop in run}
                reach = 6 * cell
                for _ in range(size):
                    receiver_points = path(receiver)
                    donor_points = path(donor)
                    choice = None
                    for position in range(1, len(receiver_points) - 1):
                        flop = receiver_points[position]
                        if flop["name"] is None or id(flop) in taken:
                            continue
                        if distance(flop, run[0]) > reach and distance(flop, run[-1]) > reach:
                            continue
                        previous, following = receiver_points[position - 1], receiver_points[position + 1]
                        removal = distance(previous, flop) + distance(flop, following) - distance(previous, following)
                        cost = best_insertion(donor_points, [flop])[0] - removal
                        if choice is None or cost < choice[0]:
                            choice = (cost, position - 1)
                    if choice is None:
                        break
                    insert(donor, [orders[receiver].pop(choice[1])])
                after = path_length(path(donor)) + path_length(path(receiver))
                if len(orders[donor]) != len(saved[donor]) or after > before - 1e-6:
                    orders.update(saved)
                    start += 1
                    continue
                moved += 1
                changed |= {donor, receiver}
                grid = owners()
        if not moved:
            break
    return changed


def place_first_stages(orders):
    """Put each synchronizer's first stage right before its own second stage.

    A first stage must feed its second stage and nothing else in functional mode. Scan-in
    pins are held off by scan enable there, but the lockup latch or port behind a chain's
    last register is not. Each second stage moves behind its first stage, and the chains
    then get their lengths back by handing single registers to their neighbours."""
    targets = {index: len(order) for index, order in orders.items()}
    flops = {flop["name"]: flop for order in orders.values() for flop in order if flop["name"] is not None}
    pairs = {name: flop["second_stage"] for name, flop in flops.items() if flop.get("second_stage") in flops}
    seconds = set(pairs.values())
    for index, order in orders.items():
        rebuilt = []
        for flop in order:
            if flop["name"] in seconds:
                continue
            rebuilt.append(flop)
            if flop["name"] in pairs:
                rebuilt.append(flops[pairs[flop["name"]]])
        orders[index] = rebuilt

    paired = set(pairs) | seconds
    for index in orders:
        while len(orders[index]) > targets[index]:
            singles = [position for position, flop in enumerate(orders[index])
                       if flop["name"] is not None and flop["name"] not in paired]
            if not singles:
                raise ChainError(f"chain {index} holds only synchronizer pairs")
            flop = orders[index].pop(singles[-1])
            short = [other for other in orders if len(orders[other]) < targets[other]]
            receiver = min(short, key=lambda other: abs(orders[other][0]["x"] - flop["x"]) +
                           abs(orders[other][0]["y"] - flop["y"]) if orders[other] else 0.0)
            orders[receiver].insert(0, flop)

    for index, order in orders.items():
        if order and order[-1].get("second_stage"):
            previous = [position for position, flop in enumerate(order[:-1])
                        if flop["name"] is not None and flop["name"] not in paired]
            if not previous:
                raise ChainError(f"chain {index} ends on the synchronizer first stage {order[-1]['name']}")
            order.append(order.pop(previous[-1]))


def wire_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("report")
    parser.add_argument("--partition-report")
    args = parser.parse_args()

    design = read_input(args.input)
    flops = design["flops"]
    chains = sorted(design["chains"], key=lambda chain: chain["index"])

    partition_report = None
    partition_lengths = {}
    if any(chain["partition"] for chain in chains):
        if not args.partition_report:
            raise ChainError("chains run through partitions, but no partition chain report was given")
        partition_report, partition_lengths = read_partition_chains(args.partition_report)
        missing = {chain["partition_pin"] for chain in chains if chain["partition"]} - set(partition_lengths)
        if missing:
            raise ChainError(f"{args.partition_report} has no chain for {' '.join(sorted(missing))}")
        width, orders = order_top(flops, chains, partition_lengths, design["blocks"])
        side = None
    else:
        side, width, orders = order_partition(flops, chains)

    # The top's chains get the whole-chain search, the partition's the windowed one
    search = improve if partition_report is not None else shorten
    for chain in chains:
        orders[chain["index"]] = search(orders[chain["index"]], chain["head"], chain["out"])

    # Trades between the top's chains, each followed by the search again on the chains it changed
    if partition_report is not None:
        for _ in range(2):
            changed = trade_runs(orders, chains)
            for chain in chains:
                if chain["index"] in changed:
                    orders[chain["index"]] = improve(orders[chain["index"]], chain["head"], chain["out"])
    place_first_stages(orders)

    report_chains = []
    with open(args.output, "w") as stream:
        for chain in chains:
            order = orders[chain["index"]]
            split = next((position for position, flop in enumerate(order) if flop["name"] is None), None)
            if chain["partition"] and split is None:
                split = len(order)
                order = order + [{"name": None, "x": chain["tail"][0], "y": chain["tail"][1]}]
            # Lockup latch behind the last register before the partition and before the port
            before = order[:split] if split is not None else order
            after = order[split + 1:] if split is not None else []
            latches = []
            fields = [f"chain {chain['index']}"]
            fields.append(f"scan_lockup_{chain['index']}" if before else "-")
            fields.extend(flop["name"] for flop in before)
            if before:
                latches.append(f"scan_lockup_{chain['index']}")
            if split is not None:
                fields.append("@")
                fields.append(f"scan_lockup_{chain['index']}_out" if after else "-")
                fields.extend(flop["name"] for flop in after)
                if after:
                    latches.append(f"scan_lockup_{chain['index']}_out")
            stream.write(" ".join(fields) + "\n")
            points = [chain["head"]] + [(flop["x"], flop["y"]) for flop in order] + [chain["out"]]
            top_flops = [flop["name"] for flop in before + after]
            entry = {
                "index": chain["index"],
                "scan_in": f"scan_in[{chain['index']}]",
                "scan_out": f"scan_out[{chain['index']}]",
                "length": len(top_flops),
                "flops": top_flops,
                "lockup_latches": latches,
                "estimated_wire_um": round(wire_length(points), 1),
            }
            if chain["partition"]:
                partition_length = partition_lengths[chain["partition_pin"]]
                entry["partition"] = {"instance": chain["partition"], "scan_in": chain["partition_pin"],
                                      "length": partition_length, "after_top_registers": len(before)}
                entry["top_length"] = len(top_flops)
                entry["length"] = len(top_flops) + partition_length
            report_chains.append(entry)

    lengths = [entry["length"] for entry in report_chains]
    report = {
        "design": design["name"],
        "stage": "global placement",
        "strip_width_um": round(width, 1),
        "port_side": side,
        "scan_registers": len(flops),
        "longest": max(lengths),
        "shortest": min(lengths),
        "chains": report_chains,
    }
    if partition_report is not None:
        report["partition_design"] = partition_report.get("design")
        report["partition_report"] = args.partition_report
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")

    print(f"Scan chains: {len(chains)} from {len(flops)} registers, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError, ValueError, KeyError) as error:
        print(f"chain_order: {error}", file=sys.stderr)
        sys.exit(1)
