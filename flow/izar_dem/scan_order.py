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
REACH = 1 / 6  # of the long hop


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


def walk_groups(xs, ys, parent, root, target):
    """Points in the order of a walk over the spanning tree from the root to the target, as nested
    lists. The walk follows the tree path between them and, at each point of it, first goes round
    every branch that leaves there and comes back, listing a branch's points on the way down at even
    depth and on the way back at odd depth. Neighbours in the walk are then at most three tree edges
    apart. Each branch is a list in the walk, holding the lists of its own branches."""
    children = [[] for _ in parent]
    for node, up in enumerate(parent):
        if up >= 0:
            children[up].append(node)
    spine = [target]
    while spine[-1] != root:
        spine.append(parent[spine[-1]])
    spine.reverse()
    on_spine = set(spine)

    def branches(node):
        up = parent[node]
        way_in = math.atan2(ys[up] - ys[node], xs[up] - xs[node]) if up >= 0 else -math.pi / 2
        found = [child for child in children[node] if child not in on_spine]
        return sorted(found, key=lambda c: (math.atan2(ys[c] - ys[node], xs[c] - xs[node]) - way_in) % (2 * math.pi))

    # Depth of each branch point below its spine point
    depth = {}
    visit = []
    for node in spine:
        for branch in branches(node):
            stack = [(branch, 0)]
            while stack:
                point, level = stack.pop()
                depth[point] = level
                visit.append(point)
                stack.extend((child, level + 1) for child in children[point])

    # Build each branch's list from the leaves up
    walk = {}
    for point in reversed(visit):
        inner = [walk.pop(child) for child in branches(point)]
        walk[point] = [point] + inner if depth[point] % 2 == 0 else inner + [point]
    items = []
    for node in spine:
        items.append(node)
        items.extend(walk.pop(branch) for branch in branches(node))
    return items


def flatten(items):
    points = []
    stack = [iter(items)]
    while stack:
        for item in stack[-1]:
            if isinstance(item, list):
                stack.append(iter(item))
                break
            points.append(item)
        else:
            stack.pop()
    return points


def split_items(items, count):
    """The walk's first count points and the rest, each with the walk's nesting."""
    head, tail = [], []
    for index, item in enumerate(items):
        size = len(flatten([item]))
        if size <= count:
            head.append(item)
            count -= size
            continue
        if count:
            inner_head, inner_tail = split_items(item, count)
            head.append(inner_head)
            tail.append(inner_tail)
            index += 1
        tail.extend(items[index:])
        break
    return head, tail


def reverse_items(items):
    return [reverse_items(item) if isinstance(item, list) else item for item in reversed(items)]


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


def share_regions(xs, ys, items, first, second, sizes, join, exits, reach):
    """Share a half of the walk among four chains by region, in the walk's order. A chain takes what
    lies next to its last point: a branch goes whole to the nearest chain with room for it, so the
    others pass it by, and a point goes to the nearest chain, unless another chain's last point has
    fallen more than the reach behind, which then takes it. The two chains of the first lane start
    alone, and the second lane's chains join where the walk passes their exit."""
    chains = {chain: [] for chain in first + second}
    last = {chain: exits[chain // 2] for chain in chains}
    position = 0
    stack = list(reversed(items))
    while stack:
        item = stack.pop()
        members = flatten([item])
        active = first if position < join else first + second
        room = [chain for chain in active if sizes[chain] - len(chains[chain]) >= len(members)]
        if not room and len(members) == 1:
            room = [chain for chain in chains if sizes[chain] > len(chains[chain])]

        # Split a branch that no chain has room for into its point and its own branches
        if not room:
            stack.extend(reversed(item))
            continue

        start = members[0]
        gap = {chain: abs(last[chain][0] - xs[start]) + abs(last[chain][1] - ys[start]) for chain in room}
        behind = max(room, key=lambda c: (gap[c], -c))
        chain = behind if gap[behind] > reach else min(room, key=lambda c: (gap[c], c))
        chains[chain].extend(members)
        last[chain] = (xs[members[-1]], ys[members[-1]])
        position += len(members)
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
    path = ChainPath(local_x, local_y, steps, head, (0.0, 0.0), min(long, cap), cap, local_clocks, long)
    path.shorten(lane_order.nearest(local_x, local_y, NEIGHBOURS))
    return [order[k] for k in path.nodes[1:-1]]


def park_far_runs(xs, ys, order, head, long):
    """Move each run of flops that a chain enters and leaves by hops over the long hop, and that a
    shorter hop can pass by, to the chain's end, where the hop out goes to the scan-out port and
    does not count."""
    moved = 0
    while True:
        lengths = hops(xs, ys, order, head)
        enter = next((k for k in range(1, len(order)) if lengths[k] > long), None)
        leave = next((k for k in range(enter + 1, len(order)) if lengths[k] > long), None) if enter else None
        if leave is None:
            return order, moved
        if distance(xs, ys, order[enter - 1], (xs[order[leave]], ys[order[leave]])) >= min(lengths[enter], lengths[leave]):
            return order, moved
        run = order[enter:leave]
        order = order[:enter] + order[leave:]
        end = (xs[order[-1]], ys[order[-1]])
        if distance(xs, ys, run[-1], end) < distance(xs, ys, run[0], end):
            run.reverse()
        order += run
        moved += 1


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


def trade_flops(xs, ys, clocks, order, exits, long, barred):
    """Mend hops over the long hop by trading flops between chains. Where several chains must cross
    ground between macros that holds few flops, sharing the walk by region can leave one chain a hop
    over the long hop while another holds a flop that would split it. Such a flop moves into the long
    hop, and the chain that gave it takes back a flop of the receiving chain, the one that costs least
    to move, so that every chain keeps its length. A hop costs its length, each micron over the long
    hop weight times more, and a change of clock the long hop more; a trade is made only if it lowers
    the total. A synchronizer's first stage and the flop that follows it stay, and no flop enters
    between them. Returns the number of trades."""

    def held(chain, position):
        members = order[chain]
        return barred(members[position]) or (position > 0 and barred(members[position - 1]))

    def place(chain, position):
        if position < 0:
            return exits[chain // 2], None
        point = order[chain][position]
        return (xs[point], ys[point]), clocks[point]

    def hop(a, b):
        (pa, ca), (pb, cb) = a, b
        length = abs(pa[0] - pb[0]) + abs(pa[1] - pb[1])
        if length > long:
            length += WEIGHT * (length - long)
        if ca is not None and cb is not None and ca != cb:
            length += long
        return length

    def at(point):
        return (xs[point], ys[point]), clocks[point]

    def removal(chain, position):
        """Change of cost when the flop at a position leaves its chain."""
        members = order[chain]
        before = hop(place(chain, position - 1), place(chain, position))
        if position + 1 < len(members):
            before += hop(place(chain, position), place(chain, position + 1))
            return hop(place(chain, position - 1), place(chain, position + 1)) - before
        return -before

    def insertion(chain, point, skip=None):
        """Cheapest change of cost for a flop entering a chain, and the position it takes; a flop
        that enters at the end leaves to the port, where no hop counts. skip is a position left out."""
        members = order[chain]
        best = None
        for position in range(len(members) + 1):
            if skip is not None and position in (skip, skip + 1):
                continue
            if position > 0 and barred(members[position - 1]):
                continue
            before = place(chain, position - 1)
            change = hop(before, at(point))
            if position < len(members):
                after = place(chain, position)
                change += hop(at(point), after) - hop(before, after)
            if best is None or change < best[0]:
                best = (change, position)
        return best

    trades = 0
    while trades < 100:
        long_hops = [(chain, position) for chain, members in order.items() for position in range(len(members))
                     if abs(place(chain, position - 1)[0][0] - place(chain, position)[0][0])
                     + abs(place(chain, position - 1)[0][1] - place(chain, position)[0][1]) > long]
        best = None
        for chain, position in long_hops:
            if position > 0 and barred(order[chain][position - 1]):
                continue
            before, after = place(chain, position - 1), place(chain, position)
            gap = hop(before, after)
            for giver, members in order.items():
                if giver == chain:
                    continue
                for index, point in enumerate(members):
                    if held(giver, index):
                        continue
                    # the flop must lie within the long hop of both ends
                    if (abs(xs[point] - before[0][0]) + abs(ys[point] - before[0][1]) > long
                            or abs(xs[point] - after[0][0]) + abs(ys[point] - after[0][1]) > long):
                        continue
                    gain = hop(before, at(point)) + hop(at(point), after) - gap + removal(giver, index)
                    if best is not None and gain >= best[0]:
                        continue
                    # the receiving chain gives back its cheapest flop to the giver
                    back = None
                    for other_index, other in enumerate(order[chain]):
                        if other_index in (position - 1, position) or held(chain, other_index):
                            continue
                        if abs(xs[other] - xs[point]) + abs(ys[other] - ys[point]) > 2 * long:
                            continue
                        change = removal(chain, other_index)
                        entry = insertion(giver, other, skip=index)
                        if back is None or change + entry[0] < back[0]:
                            back = (change + entry[0], other_index)
                    if back is None:
                        continue
                    total = gain + back[0]
                    if best is None or total < best[0]:
                        best = (total, chain, position, giver, index, back[1])
        if best is None or best[0] >= 0:
            return trades
        _, chain, position, giver, index, back_index = best
        point = order[giver].pop(index)
        other = order[chain][back_index]
        order[chain].insert(position, point)
        order[chain].remove(other)
        entry = insertion(giver, other)
        order[giver].insert(entry[1], other)
        trades += 1
    return trades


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

    # A walk over the flops' spanning tree between the exits of the far east lane and the far north
    # lane, each the one of its pair farther along the tree from the other pair
    count = len(names)
    nearest = [min(range(count), key=lambda k: distance(xs, ys, k, place)) for place in exits]
    neighbours = [[] for _ in range(count)]
    for node, up in enumerate(lane_order.spanning_tree(xs, ys, nearest[0])):
        if up >= 0:
            neighbours[node].append(up)
            neighbours[up].append(node)
    along = [tree_lengths(xs, ys, neighbours, point)[0] for point in nearest]
    east_far = max((2, 3), key=lambda lane: min(along[lane][nearest[0]], along[lane][nearest[1]]))
    north_far = max((0, 1), key=lambda lane: min(along[lane][nearest[2]], along[lane][nearest[3]]))
    parent = tree_lengths(xs, ys, neighbours, nearest[east_far])[1]
    items = walk_groups(xs, ys, parent, nearest[east_far], nearest[north_far])
    lengths = lane_order.hops(xs, ys, flatten(items))
    print("stitch: walk through %d flops from lane %d to lane %d, %.0f um, longest hop %.0f um" % (
        count, east_far, north_far, sum(lengths), max(lengths)))

    # The east lanes' chains share the walk's first part and the north lanes' chains its last part
    # taken backwards, each chain by region
    east_items, north_items = split_items(items, sum(sizes[4:]))
    halves = [(east_items, east_far, 5 - east_far), (reverse_items(north_items), north_far, 1 - north_far)]
    order = {}
    for part, head, other in halves:
        first, second = [2 * head, 2 * head + 1], [2 * other, 2 * other + 1]
        points = flatten(part)
        limit = min(len(points), sizes[first[0]] + sizes[first[1]])
        join = min(range(limit), key=lambda k: distance(xs, ys, points[k], exits[other]))
        print("stitch: lanes %d and %d share %d flops, lane %d joins at flop %d" % (head, other, len(points), other, join))
        order.update(share_regions(xs, ys, part, first, second, sizes, join, exits, args.long * REACH))

    # Shorten each chain. Leave a run behind a gap that no order avoids at the chain's end, so that
    # the chain crosses the gap once, where its longest hop is then shorter.
    parked = 0
    for chain in order:
        head = exits[chain // 2]
        kept = improve(xs, ys, clocks, order[chain], head, args.long)
        longest = max(hops(xs, ys, kept, head))
        trial, moved = park_far_runs(xs, ys, kept, head, args.long)
        if moved:
            trial = improve(xs, ys, clocks, trial, head, args.long)
            if max(hops(xs, ys, trial, head)) < longest:
                kept = trial
                parked += moved
        order[chain] = clear_end(xs, ys, names, kept, args.no_end.split())
    print("stitch: %d runs behind long hops moved to a chain's end" % parked)
    moved = follow_synchronizers(xs, ys, names, clocks, order, args.no_end.split())
    print("stitch: %d synchronizer first stages given a follower of their own clock" % moved)
    barred = lambda index: any(fnmatch.fnmatchcase(names[index], pattern) for pattern in args.no_end.split())
    traded = trade_flops(xs, ys, clocks, order, exits, args.long, barred)
    print("stitch: %d trades between chains where a hop was over %.0f um" % (traded, args.long))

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
