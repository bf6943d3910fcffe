#!/usr/bin/env python3
"""Scan order of the lane's flops by placement."""

import argparse
import collections
import itertools
import math
import time

import numpy

# Search sizes and weights
NEIGHBOURS = 10
RUN = 3
WEIGHTS = (2.0, 8.0, 32.0)
FORBIDDEN = 1e9


def read_elements(path):
    xs, ys, no_end = [], [], []
    for line in open(path):
        x, y, flag = line.split()
        xs.append(float(x))
        ys.append(float(y))
        no_end.append(flag == "1")
    return xs, ys, no_end


def hops(xs, ys, order):
    return [abs(xs[a] - xs[b]) + abs(ys[a] - ys[b]) for a, b in zip(order, order[1:])]


def nearest(xs, ys, count):
    """Each point's nearest points by Manhattan distance, searched bucket ring by ring."""
    size = 20.0
    buckets = collections.defaultdict(list)
    for index, (x, y) in enumerate(zip(xs, ys)):
        buckets[(int(x // size), int(y // size))].append(index)
    reach = int(max(max(xs) - min(xs), max(ys) - min(ys)) // size) + 2
    near = []
    for index, (x, y) in enumerate(zip(xs, ys)):
        bx, by = int(x // size), int(y // size)
        found = []
        for ring in range(reach):
            # A point in ring r lies at least r - 1 buckets away
            if len(found) >= count and (ring - 1) * size > found[count - 1][0]:
                break
            for cx in range(bx - ring, bx + ring + 1):
                rows = (by - ring, by + ring) if abs(cx - bx) != ring else range(by - ring, by + ring + 1)
                for cy in rows:
                    for other in buckets.get((cx, cy), ()):
                        if other != index:
                            found.append((abs(xs[other] - x) + abs(ys[other] - y), other))
            found.sort()
        near.append([other for _, other in found[:count]])
    return near


def spanning_tree(xs, ys, root):
    """Minimum spanning tree by Manhattan distance, as each point's parent."""
    points = numpy.column_stack((xs, ys))
    count = len(points)
    inside = numpy.zeros(count, dtype=bool)
    best = numpy.full(count, numpy.inf)
    parent = numpy.full(count, -1)
    best[root] = 0.0
    for _ in range(count):
        node = int(numpy.argmin(numpy.where(inside, numpy.inf, best)))
        inside[node] = True
        gaps = numpy.abs(points[:, 0] - points[node, 0]) + numpy.abs(points[:, 1] - points[node, 1])
        closer = ~inside & (gaps < best)
        best[closer] = gaps[closer]
        parent[closer] = node
    return [int(node) for node in parent]


def tree_walk(xs, ys, parent, root):
    """Points in the order of a walk round the tree. Each point's branches are taken counterclockwise
    from the way in, and a point is listed on the way down at even depth and on the way back at odd
    depth. Points next to each other in the list are then at most three tree edges apart, so no hop
    is longer than three tree edges, however the flops are spread."""
    children = [[] for _ in parent]
    for node, up in enumerate(parent):
        if up >= 0:
            children[up].append(node)
    for node, branches in enumerate(children):
        up = parent[node]
        way_in = math.atan2(ys[up] - ys[node], xs[up] - xs[node]) if up >= 0 else -math.pi / 2
        branches.sort(key=lambda c: (math.atan2(ys[c] - ys[node], xs[c] - xs[node]) - way_in) % (2 * math.pi))
    order = []
    stack = [(root, 0, False)]
    while stack:
        node, depth, back = stack.pop()
        if back:
            if depth % 2:
                order.append(node)
            continue
        if depth % 2 == 0:
            order.append(node)
        stack.append((node, depth, True))
        stack.extend((child, depth + 1, False) for child in reversed(children[node]))
    return order


class Path:
    """Open path between a head at the scan-in port and a free tail, as nodes and their places."""

    def __init__(self, xs, ys, order, start, long, weight, cap):
        self.count = len(order)
        self.xs = list(xs) + [start[0], 0.0]
        self.ys = list(ys) + [start[1], 0.0]
        self.head = self.count
        self.tail = self.count + 1
        self.nodes = [self.head] + list(order) + [self.tail]
        self.place = [0] * (self.count + 2)
        for index, node in enumerate(self.nodes):
            self.place[node] = index
        self.long = long
        self.weight = weight
        self.cap = cap

    def hop(self, a, b):
        return abs(self.xs[a] - self.xs[b]) + abs(self.ys[a] - self.ys[b])

    def cost(self, a, b):
        """Hop length, each micron over the long hop counted weight times more, and no hop over both
        the long hop and the cap. The hop to the tail is free, and the hop from the head counts plain."""
        if a == self.tail or b == self.tail:
            return 0.0
        length = abs(self.xs[a] - self.xs[b]) + abs(self.ys[a] - self.ys[b])
        if a == self.head or b == self.head or length <= self.long:
            return length
        if length > self.cap:
            return FORBIDDEN
        return length + self.weight * (length - self.long)

    def replace(self, low, high, stretch):
        self.nodes[low:high + 1] = stretch
        for index in range(low, high + 1):
            self.place[self.nodes[index]] = index

    def move(self, first, last, u, reverse):
        """Put the run at places first to last between the nodes at places u and u + 1."""
        nodes = self.nodes
        run = nodes[first:last + 1]
        if reverse:
            run.reverse()
        if u < first:
            self.replace(u + 1, last, run + nodes[u + 1:first])
        else:
            self.replace(first, u, nodes[last + 1:u + 1] + run)

    def insertion(self, first, last, c, saved, best):
        """Best place beside c for the run at places first to last, if its cost beats best."""
        nodes, cost = self.nodes, self.cost
        start, end = nodes[first], nodes[last]
        j = self.place[c]
        found = None
        for u in (j - 1, j):
            if first - 1 <= u <= last:
                continue
            left, right = nodes[u], nodes[u + 1]
            base = cost(left, right) + saved
            forward = cost(left, start) + cost(end, right) - base
            backward = cost(left, end) + cost(start, right) - base
            if min(forward, backward) < best:
                best = min(forward, backward)
                found = (best, u, forward > backward)
        return found

    def two_opt(self, a, near):
        """Reverse a stretch beside a so that a gains a hop to one of its near points."""
        nodes, place, cost = self.nodes, self.place, self.cost
        i = place[a]
        p, b = nodes[i - 1], nodes[i + 1]
        for c in near[a]:
            j = place[c]
            if j > i + 1:
                e, g = nodes[j + 1], nodes[j - 1]
                if cost(a, c) + cost(b, e) < cost(a, b) + cost(c, e) - 1e-6:
                    self.replace(i + 1, j, nodes[j:i:-1])
                    return (a, b, c, e)
                if cost(p, g) + cost(a, c) < cost(p, a) + cost(g, c) - 1e-6:
                    self.replace(i, j - 1, nodes[j - 1:i - 1:-1])
                    return (a, p, c, g)
            if j < i - 1:
                e, f = nodes[j + 1], nodes[j - 1]
                if cost(f, p) + cost(c, a) < cost(f, c) + cost(p, a) - 1e-6:
                    self.replace(j, i - 1, nodes[i - 1:j - 1:-1])
                    return (a, p, c, f)
                if cost(c, a) + cost(e, b) < cost(c, e) + cost(a, b) - 1e-6:
                    self.replace(j + 1, i, nodes[i:j:-1])
                    return (a, b, c, e)
        return None

    def or_opt(self, a, near):
        """Move a short run that starts or ends at a next to a near point of either of its ends."""
        nodes, cost = self.nodes, self.cost
        i = self.place[a]
        for length in range(1, RUN + 1):
            for first in (i, i - length + 1):
                last = first + length - 1
                if first < 1 or last > self.count:
                    continue
                p, q = nodes[first - 1], nodes[last + 1]
                saved = cost(p, nodes[first]) + cost(nodes[last], q) - cost(p, q)
                if saved <= 1e-6:
                    continue
                for c in near[nodes[first]] + near[nodes[last]]:
                    if first <= self.place[c] <= last:
                        continue
                    found = self.insertion(first, last, c, saved, -1e-6)
                    if found:
                        _, u, reverse = found
                        touched = (p, q, nodes[u], nodes[u + 1], nodes[first], nodes[last])
                        self.move(first, last, u, reverse)
                        return touched
        return None

    def long_runs(self, near):
        """Best move of a run beside a long hop: the run between two long hops (or a long hop and an
        end), or the run from one end of a long hop to a near point of its other end, which the
        move joins. The run is reversed in place or put next to a near point of either of its ends."""
        nodes, place, cost = self.nodes, self.place, self.cost
        long = [k for k in range(1, self.count) if cost(nodes[k], nodes[k + 1]) > self.hop(nodes[k], nodes[k + 1])]
        runs = {(low + 1, high) for low, high in itertools.combinations([0] + long + [self.count], 2)}
        for k in long:
            runs.update((k + 1, place[c] - 1) for c in near[nodes[k]] if place[c] > k + 1)
            runs.update((place[c] + 1, k) for c in near[nodes[k + 1]] if place[c] < k)
        best = (-1e-6, None, None, None, None)
        for first, last in sorted(runs):
            p, q = nodes[first - 1], nodes[last + 1]
            start, end = nodes[first], nodes[last]
            kept = cost(p, start) + cost(end, q)
            reversal = cost(p, end) + cost(start, q) - kept
            if reversal < best[0]:
                best = (reversal, first, last, None, True)
            saved = kept - cost(p, q)
            for c in near[start] + near[end]:
                if first <= place[c] <= last:
                    continue
                found = self.insertion(first, last, c, saved, best[0])
                if found:
                    best = (found[0], first, last, found[1], found[2])
        _, first, last, u, reverse = best
        if first is None:
            return None
        touched = (nodes[first - 1], nodes[first], nodes[last], nodes[last + 1])
        if u is None:
            self.replace(first, last, nodes[last:first - 1:-1])
        else:
            touched += (nodes[u], nodes[u + 1])
            self.move(first, last, u, reverse)
        return touched

    def improve(self, near, queue):
        """Two-opt and or-opt moves from the queued points, and again from each point that a move
        touches, until none lowers the cost."""
        queue = collections.deque(node for node in queue if node < self.count)
        waiting = [False] * self.count
        for node in queue:
            waiting[node] = True
        moves = 0
        while queue:
            a = queue.popleft()
            waiting[a] = False
            touched = self.two_opt(a, near) or self.or_opt(a, near)
            if touched:
                moves += 1
                for node in touched + (a,):
                    if node < self.count and not waiting[node]:
                        waiting[node] = True
                        queue.append(node)
        return moves

    def shorten(self, near):
        moves = self.improve(near, range(self.count))
        touched = self.long_runs(near)
        while touched:
            moves += 1 + self.improve(near, touched)
            touched = self.long_runs(near)
        return moves


def cut(xs, ys, no_end, order, chains):
    """Balanced chains in path order. A chain that would end on a point that must not end one has
    the shortest reversal of its last few points that puts another point there."""
    base, extra = divmod(len(order), chains)
    result, first = [], 0
    for chain in range(chains):
        length = base + (1 if chain < extra else 0)
        members = order[first:first + length]
        first += length
        if members and no_end[members[-1]]:
            best = None
            for tail in range(2, min(8, length) + 1):
                if no_end[members[-tail]]:
                    continue
                added = 0.0
                if tail < length:
                    before = members[-tail - 1]
                    added = hops(xs, ys, [before, members[-1]])[0] - hops(xs, ys, [before, members[-tail]])[0]
                if best is None or added < best[0]:
                    best = (added, tail)
            if best is None:
                raise SystemExit("stitch: chain %d would end in a run of flops that must not end a chain" % chain)
            members = members[:-best[1]] + members[-best[1]:][::-1]
        result.append(members)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--elements", required=True, help="lines of x and y in microns, and 1 where no chain may end")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--long", type=float, required=True, help="hop length above which a hop costs more")
    parser.add_argument("--start", type=float, nargs=2, required=True, help="scan-in port of the first chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    began = time.time()

    # Walk round the spanning tree from the flop nearest the scan-in port
    xs, ys, no_end = read_elements(args.elements)
    root = min(range(len(xs)), key=lambda node: abs(xs[node] - args.start[0]) + abs(ys[node] - args.start[1]))
    parent = spanning_tree(xs, ys, root)
    order = tree_walk(xs, ys, parent, root)
    edge = max(hops(xs, ys, [node, up])[0] for node, up in enumerate(parent) if up >= 0)
    cap = max(hops(xs, ys, order), default=0.0)
    print("stitch: spanning tree edges up to %.0f um, its walk %.0f um with hops up to %.0f um" % (
        edge, sum(hops(xs, ys, order)), cap))

    # Shorten the walk without lengthening its longest hop, weighting long hops more each round while any is left
    near = nearest(xs, ys, NEIGHBOURS)
    for weight in WEIGHTS:
        path = Path(xs, ys, order, args.start, args.long, weight, cap)
        moves = path.shorten(near)
        order = path.nodes[1:-1]
        chains = cut(xs, ys, no_end, order, args.chains)
        lengths = [hop for members in chains for hop in hops(xs, ys, members)]
        over = sum(1 for hop in lengths if hop > args.long)
        print("stitch: %d moves with hops over %.0f um weighted %.0f times, hops %.0f um in all, longest %.0f um, %d over %.0f um"
              % (moves, args.long, weight, sum(lengths), max(lengths, default=0.0), over, args.long))
        if not over:
            break

    # One line of flop indices a chain, in shift order
    with open(args.out, "w") as out:
        for members in chains:
            out.write(" ".join(map(str, members)) + "\n")
    print("stitch: order of %d flops in %.1f s" % (len(order), time.time() - began))


if __name__ == "__main__":
    main()
