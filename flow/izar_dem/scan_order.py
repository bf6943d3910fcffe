#!/usr/bin/env python3
"""Top scan segments by placement, each starting at the lockup latch beside its lane's scan-out pin."""

import argparse
import fnmatch
import math
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_order_lane as lane_order  # noqa: E402

NEIGHBOURS = 10
WEIGHT = 32.0


class Path(lane_order.Path):
    """Open path from a head place to a tail place. Every hop, the first and the last included,
    costs its length, each micron over the long hop weight times more, and none may pass both the
    long hop and the cap. A change of clock domain costs the penalty more."""

    def __init__(self, xs, ys, order, head, tail, long, cap, clocks, penalty):
        super().__init__(xs, ys, order, head, long, WEIGHT, cap)
        self.xs[self.tail], self.ys[self.tail] = tail
        self.clocks = list(clocks) + [None, None]
        self.penalty = penalty

    def cost(self, a, b):
        length = abs(self.xs[a] - self.xs[b]) + abs(self.ys[a] - self.ys[b])
        if length > self.long:
            if length > self.cap:
                return lane_order.FORBIDDEN
            length += self.weight * (length - self.long)
        if a < self.count and b < self.count and self.clocks[a] != self.clocks[b]:
            length += self.penalty
        return length


def read_elements(path):
    names, clocks, xs, ys = [], [], [], []
    for line in open(path):
        name, clock, x, y = line.split()
        names.append(name)
        clocks.append(clock)
        xs.append(float(x))
        ys.append(float(y))
    return names, clocks, xs, ys


def distance(xs, ys, index, place):
    return abs(xs[index] - place[0]) + abs(ys[index] - place[1])


def hops(xs, ys, order, head):
    """Hop lengths of a chain, the first from its head latch."""
    return [distance(xs, ys, order[0], head)] + lane_order.hops(xs, ys, order)


def spine_walk(xs, ys, parent, root, target):
    """Points in the order of a walk over the spanning tree from the root to the target. The walk
    follows the tree path between them and, at each point of it, first goes round every branch that
    leaves there and comes back, listing a branch's points on the way down at even depth and on the
    way back at odd depth. Neighbours in the list are then at most three tree edges apart."""
    children = [[] for _ in parent]
    for node, up in enumerate(parent):
        if up >= 0:
            children[up].append(node)
    spine = [target]
    while spine[-1] != root:
        spine.append(parent[spine[-1]])
    spine.reverse()
    on_spine = set(spine)
    order = []
    for node in spine:
        order.append(node)
        way_in = math.atan2(ys[parent[node]] - ys[node], xs[parent[node]] - xs[node]) if parent[node] >= 0 else -math.pi / 2
        branches = [child for child in children[node] if child not in on_spine]
        branches.sort(key=lambda c: (math.atan2(ys[c] - ys[node], xs[c] - xs[node]) - way_in) % (2 * math.pi))
        for branch in branches:
            stack = [(branch, 0, False)]
            while stack:
                point, depth, back = stack.pop()
                if back:
                    if depth % 2:
                        order.append(point)
                    continue
                if depth % 2 == 0:
                    order.append(point)
                stack.append((point, depth, True))
                stack.extend((child, depth + 1, False) for child in reversed(children[point]))
    return order


def tree_lengths(xs, ys, neighbours, source):
    """Length along the spanning tree from the source point to each point, and each point's parent
    with the tree hung from the source."""
    length = [0.0] * len(xs)
    parent = [-1] * len(xs)
    seen = [False] * len(xs)
    seen[source] = True
    stack = [source]
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if not seen[other]:
                seen[other] = True
                parent[other] = node
                length[other] = length[node] + abs(xs[other] - xs[node]) + abs(ys[other] - ys[node])
                stack.append(other)
    return length, parent


def through_path(xs, ys, clocks, exits, long, penalty):
    """All points in the order of a short path between an exit of the east lanes and an exit of the
    north lanes, each the one of its pair farther along the spanning tree from the other pair."""
    count = len(xs)
    nearest = [min(range(count), key=lambda k: distance(xs, ys, k, place)) for place in exits]
    neighbours = [[] for _ in range(count)]
    for node, up in enumerate(lane_order.spanning_tree(xs, ys, nearest[0])):
        if up >= 0:
            neighbours[node].append(up)
            neighbours[up].append(node)
    along = [tree_lengths(xs, ys, neighbours, point)[0] for point in nearest]
    head = max((2, 3), key=lambda lane: min(along[lane][nearest[0]], along[lane][nearest[1]]))
    tail = max((0, 1), key=lambda lane: min(along[lane][nearest[2]], along[lane][nearest[3]]))
    parent = tree_lengths(xs, ys, neighbours, nearest[head])[1]
    order = spine_walk(xs, ys, parent, nearest[head], nearest[tail])
    cap = max(lane_order.hops(xs, ys, order))
    path = Path(xs, ys, order, exits[head], exits[tail], long, cap, clocks, penalty)
    path.shorten(lane_order.nearest(xs, ys, NEIGHBOURS))
    return path.nodes[1:-1], head, tail


def interleave(xs, ys, path, first, second, sizes, join):
    """Share the path's points among four chains: the two chains of the path's first exit alone
    up to the place where the path passes the second exit, then all four, each in proportion to
    what it still needs, so that each takes points evenly along the rest of the path."""
    chains = {chain: [] for chain in first + second}
    for position in range(join):
        chains[first[position % 2]].append(path[position])
    before = {chain: len(chains[chain]) for chain in chains}
    need = {chain: sizes[chain] - before[chain] for chain in chains}
    rest = len(path) - join
    for position in range(join, len(path)):
        done = position - join + 1
        chain = max(chains, key=lambda c: need[c] * done / rest - (len(chains[c]) - before[c]))
        chains[chain].append(path[position])
    return chains


class ChainPath(Path):
    """A chain's path, whose tail is free: the segment leaves at a port, where no hop counts."""

    def cost(self, a, b):
        if a == self.tail or b == self.tail:
            return 0.0
        return Path.cost(self, a, b)


def improve(xs, ys, clocks, order, head, long):
    """A chain's order shortened without lengthening its longest hop."""
    local_x = [xs[index] for index in order]
    local_y = [ys[index] for index in order]
    local_clocks = [clocks[index] for index in order]
    steps = list(range(len(order)))
    cap = max(hops(local_x, local_y, steps, head))
    path = ChainPath(local_x, local_y, steps, head, (0.0, 0.0), long, cap, local_clocks, long)
    path.shorten(lane_order.nearest(local_x, local_y, NEIGHBOURS))
    return [order[k] for k in path.nodes[1:-1]]


def exchange(xs, ys, clocks, order, exits, long, near, rounds=20):
    """Shorten the chains' long hops by trading points between chains. For each hop over the long
    hop, the point at either end is swapped with a point of another chain that lies near the
    point before or after it, where that makes the longest of the four hops that change shorter.
    Each chain keeps its length, and a change of clock domain costs the long hop more."""
    owner = {}
    for chain, members in order.items():
        for position, point in enumerate(members):
            owner[point] = (chain, position)

    def place(chain, position):
        members = order[chain]
        if position < 0:
            return exits[chain // 2], None
        if position >= len(members):
            return None, None
        point = members[position]
        return (xs[point], ys[point]), clocks[point]

    def hop(chain, position, point=None):
        """Hop into the point at this position (or into a stand-in point there)."""
        before, before_clock = place(chain, position - 1)
        if point is None:
            point = order[chain][position]
        length = abs(xs[point] - before[0]) + abs(ys[point] - before[1])
        if before_clock is not None and before_clock != clocks[point]:
            length += long
        return length

    def out_hop(chain, position, point):
        after, after_clock = place(chain, position + 1)
        if after is None:
            return 0.0
        length = abs(xs[point] - after[0]) + abs(ys[point] - after[1])
        if after_clock != clocks[point]:
            length += long
        return length

    def cost_at(chain, position, point):
        return max(hop(chain, position, point), out_hop(chain, position, point))

    swaps = 0
    for _ in range(rounds):
        changed = False
        for chain, members in order.items():
            for position in range(len(members)):
                if hop(chain, position) <= long:
                    continue
                for end in (position, position - 1):
                    if end < 0:
                        continue
                    point = members[end]
                    anchor = members[end - 1] if end == position and end > 0 else (members[end + 1] if end + 1 < len(members) else None)
                    candidates = near[point] + (near[anchor] if anchor is not None else [])
                    old_here = cost_at(chain, end, point)
                    best = None
                    for other in candidates:
                        other_chain, other_position = owner[other]
                        if other_chain == chain:
                            continue
                        old = max(old_here, cost_at(other_chain, other_position, other))
                        order[chain][end], order[other_chain][other_position] = other, point
                        new = max(cost_at(chain, end, other), cost_at(other_chain, other_position, point))
                        order[chain][end], order[other_chain][other_position] = point, other
                        if new < old and (best is None or new < best[0]):
                            best = (new, other, other_chain, other_position)
                    if best is not None:
                        _, other, other_chain, other_position = best
                        order[chain][end], order[other_chain][other_position] = other, point
                        owner[other] = (chain, end)
                        owner[point] = (other_chain, other_position)
                        swaps += 1
                        changed = True
                        break
        if not changed:
            break
    return swaps


def clear_end(xs, ys, names, order, patterns):
    """A chain that would end on a flop that must not end one gets the shortest reversal of its
    last few flops that puts another flop there."""
    barred = lambda index: any(fnmatch.fnmatchcase(names[index], pattern) for pattern in patterns)
    if not barred(order[-1]):
        return order
    best = None
    for tail in range(2, min(9, len(order))):
        if barred(order[-tail]):
            continue
        before = order[-tail - 1]
        added = distance(xs, ys, order[-1], (xs[before], ys[before])) - distance(xs, ys, order[-tail], (xs[before], ys[before]))
        if best is None or added < best[0]:
            best = (added, tail)
    if best is None:
        raise SystemExit("stitch: a chain would end in a run of flops that must not end one")
    return order[:-best[1]] + order[-best[1]:][::-1]


def follow_synchronizers(xs, ys, names, clocks, order, patterns):
    """Follow each synchronizer's first stage by a flop of its own clock, so that no lockup latch
    loads it. Where the chain changes clock after a first stage, the flop that follows trades
    places with the nearest flop of the first stage's clock, which lies beside it."""
    barred = lambda index: any(fnmatch.fnmatchcase(names[index], pattern) for pattern in patterns)
    place = {}
    for chain, members in order.items():
        for position, point in enumerate(members):
            place[point] = (chain, position)
    def follows_barred(other):
        chain, position = place[other]
        return position > 0 and barred(order[chain][position - 1])

    moved = 0
    for _ in range(5):
        changed = False
        for point, name in enumerate(names):
            if not barred(point):
                continue
            chain, position = place[point]
            members = order[chain]
            if position + 1 >= len(members):
                raise SystemExit("stitch: %s ends chain %d" % (name, chain))
            follower = members[position + 1]
            if clocks[follower] == clocks[point]:
                continue
            candidates = [other for other in range(len(names))
                          if other != point and clocks[other] == clocks[point] and not barred(other) and not follows_barred(other)]
            if not candidates:
                raise SystemExit("stitch: %s has no flop of its clock to follow it" % name)
            nearest = min(candidates, key=lambda other: distance(xs, ys, other, (xs[point], ys[point])))
            other_chain, other_position = place[nearest]
            order[chain][position + 1], order[other_chain][other_position] = nearest, follower
            place[nearest] = (chain, position + 1)
            place[follower] = (other_chain, other_position)
            moved += 1
            changed = True
        if not changed:
            return moved
    raise SystemExit("stitch: the synchronizers' followers did not settle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--elements", required=True, help="lines of name, clock, x and y in microns")
    parser.add_argument("--exits", required=True, help="x,y of each lane's head latches, in lane order; lane j feeds chains 2j and 2j+1")
    parser.add_argument("--lengths", required=True, help="top flops of each chain, in chain order")
    parser.add_argument("--long", type=float, required=True, help="longest hop the order aims for, in microns")
    parser.add_argument("--no-end", default="", help="name patterns of flops that must not end a chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    began = time.time()

    names, clocks, xs, ys = read_elements(args.elements)
    sizes = [int(value) for value in args.lengths.split(",")]
    exits = [tuple(float(value) for value in pair.split(",")) for pair in args.exits.split()]
    if sum(sizes) != len(names):
        raise SystemExit("stitch: the chains hold %d flops, the layout %d" % (sum(sizes), len(names)))

    # One short path through every flop between an east lane's exit and a north lane's exit, with
    # hops four times shorter than a chain's so that four chains can share it, and a change of
    # clock domain as costly as a chain's longest hop, since each of the four repeats it
    path, east_far, north_far = through_path(xs, ys, clocks, exits, args.long / 4, args.long)
    lengths = lane_order.hops(xs, ys, path)
    print("stitch: path through %d flops from lane %d to lane %d, %.0f um, longest hop %.0f um, %d clock changes" % (
        len(path), east_far, north_far, sum(lengths), max(lengths), sum(1 for a, b in zip(path, path[1:]) if clocks[a] != clocks[b])))

    # The east lanes' chains share the path's first part, the north lanes' chains its last part
    # taken backwards, each lane's pair joining where the path passes its exit
    east_count = sum(sizes[4:])
    halves = [(path[:east_count], east_far, 5 - east_far), (path[east_count:][::-1], north_far, 1 - north_far)]
    order = {}
    for part, head, other in halves:
        first, second = [2 * head, 2 * head + 1], [2 * other, 2 * other + 1]
        limit = min(len(part), sizes[first[0]] + sizes[first[1]])
        join = min(range(limit), key=lambda k: distance(xs, ys, part[k], exits[other]))
        print("stitch: lanes %d and %d share %d flops, lane %d joins at flop %d" % (head, other, len(part), other, join))
        for chain, share in interleave(xs, ys, part, first, second, sizes, join).items():
            order[chain] = improve(xs, ys, clocks, share, exits[chain // 2], args.long)

    # Trade points between chains where a hop is still long, then order each chain again
    near = lane_order.nearest(xs, ys, 8 * NEIGHBOURS)
    swaps = exchange(xs, ys, clocks, order, exits, args.long, near)
    print("stitch: %d points traded between chains to shorten long hops" % swaps)
    for chain in order:
        order[chain] = clear_end(xs, ys, names, improve(xs, ys, clocks, order[chain], exits[chain // 2], args.long), args.no_end.split())
    moved = follow_synchronizers(xs, ys, names, clocks, order, args.no_end.split())
    print("stitch: %d synchronizer first stages given a follower of their own clock" % moved)

    with open(args.out, "w") as out:
        for chain in range(len(sizes)):
            members = order[chain]
            lengths = hops(xs, ys, members, exits[chain // 2])
            print("stitch: chain %d, %d flops, %.0f um, longest hop %.0f um, %d over %.0f um, %d clock changes" % (
                chain, len(members), sum(lengths), max(lengths), sum(1 for hop in lengths if hop > args.long), args.long,
                sum(1 for a, b in zip(members, members[1:]) if clocks[a] != clocks[b])))
            out.write("chain %d\n" % chain)
            for index in members:
                out.write("%s\n" % names[index])
    print("stitch: order of %d flops in %.1f s" % (len(names), time.time() - began))


if __name__ == "__main__":
    main()
