#!/usr/bin/env python3
"""Shift order of the top's scan flops: a short tour through each clock domain, opened and joined end to start."""

import argparse

import numpy as np

NEIGHBOURS = 12
BUCKET_UM = 50.0


def read_elements(path):
    names, clocks, points = [], [], []
    for line in open(path):
        name, clock, x, y = line.split()
        names.append(name)
        clocks.append(clock)
        points.append((float(x), float(y)))
    return names, clocks, np.array(points).reshape(-1, 2)


def gap(points, a, b):
    return abs(points[a, 0] - points[b, 0]) + abs(points[a, 1] - points[b, 1])


def nearest_tour(points):
    """Greedy tour from the lowest point, always to the nearest unvisited point, searched bucket ring by ring."""
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), set()).add(index)
    reach = int(max(points[:, 0].max(), points[:, 1].max()) // BUCKET_UM) + 2
    start = int(np.argmin(points[:, 1]))
    tour = [start]
    buckets[(int(points[start, 0] // BUCKET_UM), int(points[start, 1] // BUCKET_UM))].discard(start)
    for _ in range(len(points) - 1):
        x, y = points[tour[-1]]
        bx, by = int(x // BUCKET_UM), int(y // BUCKET_UM)
        best, best_gap = None, np.inf
        for ring in range(reach):
            # A point in ring r lies at least r - 1 buckets away, so stop once that passes the best
            if (ring - 1) * BUCKET_UM > best_gap:
                break
            for cx in range(bx - ring, bx + ring + 1):
                for cy in (by - ring, by + ring) if abs(cx - bx) != ring else range(by - ring, by + ring + 1):
                    for other in buckets.get((cx, cy), ()):
                        distance = abs(points[other, 0] - x) + abs(points[other, 1] - y)
                        if distance < best_gap:
                            best, best_gap = other, distance
        tour.append(best)
        buckets[(int(points[best, 0] // BUCKET_UM), int(points[best, 1] // BUCKET_UM))].discard(best)
    return tour


def two_opt(points, tour, near):
    """Reverse stretches of a closed tour while that shortens it, trying each point's near neighbours."""
    count = len(tour)
    if count < 5:
        return tour
    for _ in range(50):
        place = np.empty(len(points), dtype=int)
        place[tour] = np.arange(count)
        improved = False
        for i in range(count):
            a, b = tour[i], tour[(i + 1) % count]
            for c in near[a]:
                j = place[c]
                d = tour[(j + 1) % count]
                if c == b or d == a:
                    continue
                if gap(points, a, b) + gap(points, c, d) - gap(points, a, c) - gap(points, b, d) > 1e-6:
                    low, high = (i + 1, j) if i < j else (j + 1, i)
                    tour[low:high + 1] = tour[low:high + 1][::-1]
                    place[tour[low:high + 1]] = np.arange(low, high + 1)
                    improved = True
                    break
        if not improved:
            break
    return tour


def or_opt(points, tour, near, long):
    """Move short runs of points that sit between long hops to the place where they fit best."""
    count = len(tour)
    if count < 8:
        return tour
    for _ in range(20):
        moved = False
        hops = [gap(points, tour[i], tour[(i + 1) % count]) for i in range(count)]
        for i in np.argsort(hops)[::-1]:
            if hops[i] <= long:
                break
            for length in (1, 2, 3, 5, 8):
                run = [tour[(i + 1 + k) % count] for k in range(length)]
                before, after = tour[i], tour[(i + 1 + length) % count]
                if after in run or before in run:
                    continue
                saved = gap(points, before, run[0]) + gap(points, run[-1], after) - gap(points, before, after)
                rest = [p for p in tour if p not in set(run)]
                best, best_cost = None, saved
                for candidate in near[run[0]]:
                    if candidate in run:
                        continue
                    k = rest.index(candidate)
                    for left, right in ((rest[k - 1], rest[k]), (rest[k], rest[(k + 1) % len(rest)])):
                        for piece in (run, run[::-1]):
                            cost = gap(points, left, piece[0]) + gap(points, piece[-1], right) - gap(points, left, right)
                            if cost < best_cost - 1e-6:
                                best, best_cost = (left, piece), cost
                if best:
                    left, piece = best
                    k = rest.index(left)
                    tour[:] = rest[:k + 1] + piece + rest[k + 1:]
                    moved = True
                    break
            if moved:
                break
        if not moved:
            break
    return tour


def open_tour(points, tour, here, long):
    """Open the tour into a path: cut where the fewest hops, the joint included, stay long, then where the
    longest is shortest, and start near here."""
    count = len(tour)
    hops = np.array([gap(points, tour[i], tour[(i + 1) % count]) for i in range(count)])
    order = np.argsort(hops)[::-1]
    second = hops[order[1]] if count > 1 else 0.0
    over = int((hops > long).sum())
    best = None
    for i in range(count):
        remaining = second if i == order[0] else hops[order[0]]
        for path in (tour[i + 1:] + tour[:i + 1], (tour[i + 1:] + tour[:i + 1])[::-1]):
            joint = 0.0 if here is None else abs(points[path[0], 0] - here[0]) + abs(points[path[0], 1] - here[1])
            score = (over - (hops[i] > long) + (joint > long), max(joint, remaining), joint)
            if best is None or score < best[0]:
                best = (score, path)
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--elements", required=True, help="lines of name, clock, x and y in microns")
    parser.add_argument("--domains", required=True, help="clocks in chain order")
    parser.add_argument("--long", type=float, required=True, help="hop length to mend and report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, clocks, points = read_elements(args.elements)
    here = None
    result = []
    for clock in args.domains.split(","):
        members = [index for index, name in enumerate(clocks) if name == clock]
        local = points[members]
        near = []
        for index in range(len(local)):
            gaps = np.abs(local[:, 0] - local[index, 0]) + np.abs(local[:, 1] - local[index, 1])
            near.append([int(k) for k in np.argsort(gaps)[1:NEIGHBOURS + 1]])
        tour = nearest_tour(local)
        for _ in range(3):
            tour = or_opt(local, two_opt(local, tour, near), near, args.long)
        path = open_tour(local, tour, here, args.long)
        hops = [gap(local, a, b) for a, b in zip(path, path[1:])]
        joint = 0.0 if here is None else abs(local[path[0], 0] - here[0]) + abs(local[path[0], 1] - here[1])
        print("stitch: %d flops on %s, path %.0f um, longest hop %.0f um, %d over %.0f um, joined over %.0f um" % (
            len(members), clock, sum(hops), max(hops, default=0.0), sum(1 for hop in hops if hop > args.long), args.long, joint))
        result += [members[index] for index in path]
        here = local[path[-1]]
    with open(args.out, "w") as out:
        for index in result:
            out.write("%s\n" % names[index])


if __name__ == "__main__":
    main()
