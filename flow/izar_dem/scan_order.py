#!/usr/bin/env python3
"""Scan chains of the top's flops: compact groups of the chains' sizes peeled from the placement's far ends,
each ordered as a short tour through each clock domain, opened and joined end to start."""

import argparse
import heapq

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


def neighbourhood(points, reach):
    """For each point, the points within reach and their distances, found through buckets."""
    buckets = {}
    for index, (x, y) in enumerate(points):
        buckets.setdefault((int(x // reach), int(y // reach)), []).append(index)
    near = []
    for index, (x, y) in enumerate(points):
        bx, by = int(x // reach), int(y // reach)
        found = []
        for cx in (bx - 1, bx, bx + 1):
            for cy in (by - 1, by, by + 1):
                for other in buckets.get((cx, cy), ()):
                    distance = abs(points[other, 0] - x) + abs(points[other, 1] - y)
                    if other != index and distance <= reach:
                        found.append((other, distance))
        near.append(found)
    return near


def geodesic(points, near, source, members):
    """Distance from the source to each member along hops within reach; members out of reach are left out."""
    seen = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        distance, index = heapq.heappop(queue)
        if distance > seen[index]:
            continue
        for other, hop in near[index]:
            if other in members and distance + hop < seen.get(other, np.inf):
                seen[other] = distance + hop
                heapq.heappush(queue, (distance + hop, other))
    return seen


def peel(points, near, sizes):
    """Groups of the given sizes, each the points nearest along short hops to the far end of what is left."""
    left = set(range(len(points)))
    groups = []
    for size in sizes:
        # Start in the smallest part that short hops join, so that parts too small for a chain are
        # used up first, each joined to its nearest neighbours in one long hop
        parts, rest = [], set(left)
        while rest:
            reached = geodesic(points, near, min(rest), rest)
            parts.append(reached)
            rest -= set(reached)
        part = min(parts, key=len)

        # Far end of that part: the point farthest along hops from its farthest point
        far = max(part, key=part.get)
        reached = geodesic(points, near, far, left)
        order = sorted(reached, key=reached.get)
        # Where the far end's reach is smaller than the group, continue from the nearest point left
        while len(order) < size:
            rest = np.array(sorted(left - set(order)))
            ends = points[order]
            gaps = np.abs(points[rest][:, None, 0] - ends[None, :, 0]).min(axis=1) + 0
            closest = int(rest[np.argmin(np.abs(points[rest, 0][:, None] - ends[None, :, 0]).min(axis=1)
                                        + np.abs(points[rest, 1][:, None] - ends[None, :, 1]).min(axis=1))])
            more = geodesic(points, near, closest, left - set(order))
            order += sorted(more, key=more.get)
        group = order[:size]
        groups.append(group)
        left -= set(group)
    return groups


def domain_path(points, clocks, members, domains, long):
    """Members in shift order: a tour through each clock domain, opened where it stays shortest, joined end to start."""
    here = None
    result = []
    for clock in domains:
        local_members = [index for index in members if clocks[index] == clock]
        if not local_members:
            continue
        local = points[local_members]
        if len(local_members) < 3:
            result += local_members
            here = local[-1]
            continue
        near = []
        for index in range(len(local)):
            gaps = np.abs(local[:, 0] - local[index, 0]) + np.abs(local[:, 1] - local[index, 1])
            near.append([int(k) for k in np.argsort(gaps)[1:NEIGHBOURS + 1]])
        tour = nearest_tour(local)
        for _ in range(3):
            tour = or_opt(local, two_opt(local, tour, near), near, long)
        path = open_tour(local, tour, here, long)
        result += [local_members[index] for index in path]
        here = local[path[-1]]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--elements", required=True, help="lines of name, clock, x and y in microns")
    parser.add_argument("--domains", required=True, help="clocks in the order a chain passes them")
    parser.add_argument("--lengths", required=True, help="flops of each chain, in chain order")
    parser.add_argument("--long", type=float, required=True, help="hop length to mend and report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, clocks, points = read_elements(args.elements)
    sizes = [int(value) for value in args.lengths.split(",")]
    if sum(sizes) != len(names):
        raise SystemExit("stitch: the chains hold %d flops, the layout %d" % (sum(sizes), len(names)))
    near = neighbourhood(points, args.long)
    domains = args.domains.split(",")
    with open(args.out, "w") as out:
        for chain, group in enumerate(peel(points, near, sizes)):
            order = domain_path(points, clocks, group, domains, args.long)
            hops = [gap(points, a, b) for a, b in zip(order, order[1:])]
            switches = sum(1 for a, b in zip(order, order[1:]) if clocks[a] != clocks[b])
            print("stitch: chain %d, %d flops round %.0f %.0f, path %.0f um, longest hop %.0f um, %d over %.0f um, %d clock changes" % (
                chain, len(order), points[order, 0].mean(), points[order, 1].mean(), sum(hops), max(hops, default=0.0),
                sum(1 for hop in hops if hop > args.long), args.long, switches))
            out.write("chain %d\n" % chain)
            for index in order:
                out.write("%s\n" % names[index])


if __name__ == "__main__":
    main()
