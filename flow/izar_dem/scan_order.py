#!/usr/bin/env python3
"""Shift order of the top's scan flops: one short path through each clock domain, joined end to start."""

import argparse
import math

import numpy as np

NEIGHBOURS = 10
BUCKET_UM = 50.0


def read_elements(path):
    names, clocks, points = [], [], []
    for line in open(path):
        name, clock, x, y = line.split()
        names.append(name)
        clocks.append(clock)
        points.append((float(x), float(y)))
    return names, clocks, np.array(points).reshape(-1, 2)


def nearest_path(points, start):
    """Greedy path from the start, always to the nearest unvisited point, searched bucket ring by ring."""
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), set()).add(index)
    reach = max(int(max(points[:, 0].max(), points[:, 1].max()) // BUCKET_UM) + 2, 2)
    order = [start]
    x, y = points[start]
    buckets[(int(x // BUCKET_UM), int(y // BUCKET_UM))].discard(start)
    for _ in range(len(points) - 1):
        x, y = points[order[-1]]
        bx, by = int(x // BUCKET_UM), int(y // BUCKET_UM)
        best, best_distance = None, math.inf
        for ring in range(reach):
            # A point in ring r lies at least (r - 1) buckets away, so stop once that exceeds the best
            if (ring - 1) * BUCKET_UM > best_distance:
                break
            for cx in range(bx - ring, bx + ring + 1):
                for cy in (by - ring, by + ring) if abs(cx - bx) != ring else range(by - ring, by + ring + 1):
                    for other in buckets.get((cx, cy), ()):
                        distance = abs(points[other, 0] - x) + abs(points[other, 1] - y)
                        if distance < best_distance:
                            best, best_distance = other, distance
        order.append(best)
        px, py = points[best]
        buckets[(int(px // BUCKET_UM), int(py // BUCKET_UM))].discard(best)
    return order


def two_opt(points, order):
    """Reverse stretches of an open path with a fixed start while that shortens it, trying near neighbours only."""
    order = list(order)
    count = len(order)
    if count < 4:
        return order
    distance = lambda a, b: abs(points[a, 0] - points[b, 0]) + abs(points[a, 1] - points[b, 1])
    near = []
    for index in range(len(points)):
        gaps = np.abs(points[:, 0] - points[index, 0]) + np.abs(points[:, 1] - points[index, 1])
        near.append(np.argsort(gaps)[1:NEIGHBOURS + 1])
    for _ in range(30):
        place = {element: position for position, element in enumerate(order)}
        improved = False
        for i in range(count - 1):
            a, b = order[i], order[i + 1]
            for c in near[a]:
                if c not in place:
                    continue
                j = place[c]
                if j <= i + 1:
                    continue
                gain = distance(a, b) - distance(a, c)
                if j + 1 < count:
                    d = order[j + 1]
                    gain += distance(c, d) - distance(b, d)
                if gain > 1e-6:
                    order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                    place.update({element: position for position, element in enumerate(order[i + 1:j + 1], i + 1)})
                    a, b = order[i], order[i + 1]
                    improved = True
        if not improved:
            break
    return order


def mend_long_hops(points, order, long):
    """Remove long hops where a reversal or a moved point shortens the path, searching the whole path for each."""
    order = list(order)
    for _ in range(20):
        array = points[order]
        hops = np.abs(np.diff(array[:, 0])) + np.abs(np.diff(array[:, 1]))
        changed = False
        for i in np.argsort(-hops):
            if hops[i] <= long:
                break
            array = points[order]
            a, b = array[i], array[i + 1]
            count = len(order)
            # Reversal of i+1..j: joins a to c and b to d
            c = array[i + 2:]
            d = np.vstack([array[i + 3:], [[np.nan, np.nan]]])
            old = np.abs(a - array[i + 1]).sum() + np.nan_to_num(np.abs(c - d).sum(axis=1))
            new = np.abs(c - a).sum(axis=1) + np.nan_to_num(np.abs(d - b).sum(axis=1))
            gains = old - new
            if len(gains) and gains.max() > 1e-6:
                j = i + 2 + int(np.argmax(gains))
                order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                changed = True
                continue
            # Move the point after the hop between the closest pair that it fits
            if i + 2 < count:
                moved = order[i + 1]
                rest = order[:i + 1] + order[i + 2:]
                where = points[rest]
                point = points[moved]
                saved = np.abs(a - point).sum() + np.abs(point - array[i + 2]).sum() - np.abs(a - array[i + 2]).sum()
                cost = np.abs(where[:-1] - point).sum(axis=1) + np.abs(where[1:] - point).sum(axis=1) - np.abs(where[:-1] - where[1:]).sum(axis=1)
                k = int(np.argmin(cost))
                if cost[k] < saved - 1e-6:
                    order = rest[:k + 1] + [moved] + rest[k + 1:]
                    changed = True
        if not changed:
            break
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--elements", required=True, help="lines of name, clock, x and y in microns")
    parser.add_argument("--domains", required=True, help="clocks in chain order")
    parser.add_argument("--start", required=True, help="x,y near which the first domain starts")
    parser.add_argument("--long", type=float, required=True, help="hop length to report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, clocks, points = read_elements(args.elements)
    here = np.array([float(v) for v in args.start.split(",")])
    result = []
    for clock in args.domains.split(","):
        members = [index for index, name in enumerate(clocks) if name == clock]
        local = points[members]
        start = int(np.argmin(np.abs(local[:, 0] - here[0]) + np.abs(local[:, 1] - here[1])))
        order = mend_long_hops(local, two_opt(local, nearest_path(local, start)), args.long)
        hops = [abs(local[a, 0] - local[b, 0]) + abs(local[a, 1] - local[b, 1]) for a, b in zip(order, order[1:])]
        long_hops = sum(1 for hop in hops if hop > args.long)
        print("stitch: %d flops on %s, path %.0f um, longest hop %.0f um, %d over %.0f um" % (
            len(members), clock, sum(hops), max(hops, default=0.0), long_hops, args.long))
        result += [members[index] for index in order]
        here = local[order[-1]]
    with open(args.out, "w") as out:
        for index in result:
            out.write("%s\n" % names[index])


if __name__ == "__main__":
    main()
