#!/usr/bin/env python3
"""Model of the scan inputs' hold repair under other chain orders.

Reads the file of scripts/scan_pairs.tcl (one line a scan flop: name, hold
slack at its scan input without hold buffers, clock arrival, driving flop,
leaf net, clock gate, x, y in um). From the chains as stitched it takes
the share of scan inputs whose hold slack is under the repair's margin,
by class of pair: both flops on one leaf, on one gate but two leaves, or
under two gates, the last by the difference of their clock arrivals in
5 ps steps. It then orders the same flops as flow/common/scan_stitch.tcl
would (10.8 um columns, with TXS_SCAN_TILE the tile order, or the leaf
tours of flow/common/scan_restitch.tcl) and prints, for each order, the
expected number of scan inputs under the margin, the scan wire as the sum
of the Manhattan distances between consecutive flops, and that wire in
the window x 40 to 80 um, y 40 um and up (the cost tables).

It is a model: positions are those of the tree database, the wire is not
routed, and a pair class that the stitched chains never showed counts as
one half. Usage: scan_order_model.py PAIRS_FILE [--margin PS] [--tiles T,...]
"""
import argparse
import collections
import math
import sys

COLUMN = 10.8


def read_pairs(path):
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"scan_order_model: {path}:{number}: {len(fields)} fields, 8 expected")
            name, slack, arrival, driver, leaf, gate, x, y = fields
            try:
                flops[name] = dict(slack=float(slack), arrival=float(arrival), driver=driver,
                                   leaf=leaf, gate=gate, x=float(x), y=float(y))
            except ValueError as error:
                sys.exit(f"scan_order_model: {path}:{number}: {error}")
    if not flops:
        sys.exit(f"scan_order_model: {path}: no scan flop")
    return flops


def pair_class(flops, a, b):
    if flops[a]["leaf"] == flops[b]["leaf"]:
        return "leaf"
    if flops[a]["gate"] == flops[b]["gate"]:
        return "gate"
    step = math.floor((flops[b]["arrival"] - flops[a]["arrival"]) / 5) * 5
    return f"skew{max(-30, min(30, step))}"


def failure_shares(flops, margin):
    counts = collections.defaultdict(lambda: [0, 0])
    for name, flop in flops.items():
        if flop["driver"] not in flops:
            continue
        entry = counts[pair_class(flops, flop["driver"], name)]
        entry[0] += 1
        entry[1] += flop["slack"] < margin
    return {key: hits / total for key, (total, hits) in counts.items()}, counts


def evaluate(flops, shares, order):
    expected = 0.0
    wire = 0.0
    window = 0.0
    for a, b in zip(order, order[1:]):
        expected += shares.get(pair_class(flops, a, b), 0.5)
        hop = abs(flops[a]["x"] - flops[b]["x"]) + abs(flops[a]["y"] - flops[b]["y"])
        wire += hop
        if 40 <= flops[a]["x"] <= 80 and flops[a]["y"] >= 40:
            window += hop
    return expected, wire, window


def column_key(flop):
    column = int(flop["x"] // COLUMN)
    return column, (-flop["y"] if column % 2 else flop["y"])


def column_order(flops, names):
    return sorted(names, key=lambda name: (*column_key(flops[name]), name))


def gate_name(flop):
    return "" if flop["gate"].startswith("root:") else flop["gate"]


def tile_order(flops, names, height):
    tiles = collections.defaultdict(list)
    for name in names:
        flop = flops[name]
        column = int(flop["x"] // COLUMN)
        tile = int(flop["y"] // height)
        tiles[(column, -tile if column % 2 else tile)].append(name)
    order = []
    last = None
    for key in sorted(tiles):
        groups = collections.defaultdict(list)
        for name in sorted(tiles[key], key=lambda n: (column_key(flops[n])[1], n)):
            groups[gate_name(flops[name])].append(name)
        gates = sorted(groups)
        if last in groups:
            gates.remove(last)
            gates.insert(0, last)
        for gate in gates:
            order += groups[gate]
        last = gate_name(flops[order[-1]])
    return order


def tour(items, x, y):
    items = list(items)
    order = []
    while items:
        index = min(range(len(items)), key=lambda i: abs(items[i][0] - x) + abs(items[i][1] - y))
        item = items.pop(index)
        order.append(item)
        x, y = item[0], item[1]
    return order


def leaf_order(flops, names):
    leaves = collections.defaultdict(list)
    for name in sorted(names):
        leaves[flops[name]["leaf"]].append(name)
    items = [(sum(flops[n]["x"] for n in members) / len(members),
              sum(flops[n]["y"] for n in members) / len(members), members)
             for members in leaves.values()]
    order = []
    x = y = 0.0
    for leaf in tour(items, 0.0, 0.0):
        for item in tour([(flops[n]["x"], flops[n]["y"], n) for n in leaf[2]], x, y):
            x, y, name = item
            order.append(name)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--tiles", default="2.7,5.4,10.8")
    args = parser.parse_args()
    flops = read_pairs(args.pairs)
    shares, counts = failure_shares(flops, args.margin)
    stitched = sum(1 for flop in flops.values() if flop["slack"] < args.margin)
    print(f"scan flops {len(flops)}; scan inputs under {args.margin:g} ps as stitched: {stitched}")
    for key in ("leaf", "gate"):
        total, hits = counts.get(key, (0, 0))
        print(f"  pairs on one {key}: {total}, under the margin {hits}")
    total = sum(v[0] for k, v in counts.items() if k.startswith("skew"))
    hits = sum(v[1] for k, v in counts.items() if k.startswith("skew"))
    print(f"  pairs under two gates: {total}, under the margin {hits}")
    domains = collections.defaultdict(list)
    for name, flop in flops.items():
        domains[flop["gate"].startswith("root:cfg")].append(name)
    orders = {"column order": lambda names: column_order(flops, names),
              "leaf tours (restitch)": lambda names: leaf_order(flops, names)}
    for height in [float(t) for t in args.tiles.split(",")]:
        orders[f"tile {height:g} um"] = lambda names, h=height: tile_order(flops, names, h)
    print(f"{'order':24s} {'expected under margin':>22s} {'scan wire um':>13s} {'window um':>10s}")
    for label, build in orders.items():
        expected = wire = window = 0.0
        for names in domains.values():
            e, w, win = evaluate(flops, shares, build(names))
            expected += e
            wire += w
            window += win
        print(f"{label:24s} {expected:22.0f} {wire:13.0f} {window:10.0f}")


if __name__ == "__main__":
    main()
