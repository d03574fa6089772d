#!/usr/bin/env python3
# Spare group sites

import argparse
import sys

import numpy


def fail(message):
    sys.exit("spares: " + message)


def read_regions(path):
    regions = {"core": None, "row": [], "blocked": [], "flop": [], "capacity": [], "receive": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind in ("core", "row", "blocked"):
                    box = tuple(float(value) for value in fields[1:5])
                    if len(fields) != 5:
                        raise ValueError
                    if kind == "core":
                        regions["core"] = box
                    else:
                        regions[kind].append(box)
                elif kind == "flop":
                    regions["flop"].append((float(fields[1]), float(fields[2]), fields[3]))
                elif kind in ("capacity", "receive"):
                    regions[kind].append((float(fields[1]), float(fields[2])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail("%s line %d cannot be read: %s" % (path, number, line.strip()))
    if regions["core"] is None or not regions["row"]:
        fail("%s gives no core or no rows" % path)
    return regions


# Cut each row by the boxes that block it, leaving the free spans
def free_spans(rows, blocked):
    spans = []
    for x0, y0, x1, y1 in rows:
        pieces = [(x0, x1)]
        for bx0, by0, bx1, by1 in blocked:
            if by1 <= y0 or by0 >= y1:
                continue
            cut = []
            for left, right in pieces:
                if bx1 <= left or bx0 >= right:
                    cut.append((left, right))
                    continue
                if bx0 > left:
                    cut.append((left, bx0))
                if bx1 < right:
                    cut.append((bx1, right))
            pieces = cut
        for left, right in pieces:
            if right > left:
                spans.append((left, right, (y0 + y1) / 2))
    return spans


# Grid points inside a span less the room at each end, or its middle where
# the span is narrower than a grid step and the room
def grid_points(low, high, room, grid, origin):
    if high - low < 2 * room:
        return []
    if high - low < grid + 2 * room:
        return [round((low + high) / 2, 3)]
    first = origin + grid / 2 + grid * max(0, int((low + room - origin - grid / 2) / grid))
    points = []
    value = first
    while value <= high - room:
        if value >= low + room:
            points.append(round(value, 3))
        value += grid
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("regions")
    parser.add_argument("plan")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--capacity-reach", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--grid", type=float, required=True)
    parser.add_argument("--sample", type=float, required=True)
    parser.add_argument("--main-clock", required=True)
    parser.add_argument("--room", type=float, nargs=2, required=True, metavar=("HALF_WIDTH", "HALF_HEIGHT"))
    parser.add_argument("--capacity-groups", type=int, default=0)
    args = parser.parse_args()

    regions = read_regions(args.regions)
    rows = regions["row"]
    row_height = rows[0][3] - rows[0][1]
    spans = free_spans(rows, regions["blocked"])
    free_area = sum((right - left) * row_height for left, right, _ in spans)
    print("spares: %d rows, %d free spans, %.1f um2 of free rows" % (len(rows), len(spans), free_area))

    # Sample the free rows, every row and every sample step along it
    samples = []
    for left, right, centre in spans:
        count = max(1, int((right - left) / args.sample) + 1)
        for index in range(count):
            samples.append((min(right, left + index * args.sample), centre))
    samples = numpy.array(samples)

    # Candidate sites on the grid, each with room for a group's rows around
    # it. A span or a stack of rows narrower than a grid step and the room
    # gets a site at its middle, so that the channels between macros have
    # sites too.
    x0, y0, x1, y1 = regions["core"]
    half_width, half_height = args.room
    columns = set()
    for left, right, _ in spans:
        columns.update(grid_points(left, right, half_width, args.grid, x0))
    candidates = []
    for x in sorted(columns):
        stacks = []
        for left, right, centre in sorted(spans, key=lambda span: span[2]):
            if not left + half_width <= x <= right - half_width:
                continue
            if stacks and abs(centre - row_height - stacks[-1][1]) < row_height / 4:
                stacks[-1][1] = centre
            else:
                stacks.append([centre, centre])
        for bottom, top in stacks:
            for y in grid_points(bottom - row_height / 2, top + row_height / 2, half_height, args.grid, y0):
                candidates.append((x, y))
    if not candidates:
        fail("no grid point has room for a group")
    candidates = numpy.array(candidates)
    print("spares: %d samples, %d candidate sites on a %.2f um grid" % (len(samples), len(candidates), args.grid))

    # Cover every sample within the reach less the group's own spread and
    # half a sample step, each new group at the grid point that reaches the
    # most samples not yet reached
    radius = args.reach - args.margin
    cover_radius = radius - args.sample / 2
    covers = numpy.zeros((len(candidates), len(samples)), dtype=bool)
    for start in range(0, len(candidates), 256):
        part = candidates[start:start + 256]
        covers[start:start + 256] = (numpy.abs(part[:, None, 0] - samples[None, :, 0])
                                     + numpy.abs(part[:, None, 1] - samples[None, :, 1])) <= cover_radius
    open_samples = numpy.ones(len(samples), dtype=bool)
    chosen = []
    while open_samples.any():
        gains = (covers & open_samples).sum(axis=1)
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            missed = samples[open_samples][0]
            fail("no site reaches the row at %.2f %.2f" % (missed[0], missed[1]))
        chosen.append(best)
        open_samples &= ~covers[best]

    # Drop a group whose samples the others reach, latest first
    for index in reversed(list(chosen)):
        others = numpy.zeros(len(samples), dtype=bool)
        for other in chosen:
            if other != index:
                others |= covers[other]
        if others.all():
            chosen.remove(index)

    # Replace two groups by one wherever a single site reaches all that only
    # those two reach, until no pair can be joined
    joined = True
    while joined:
        joined = False
        reached = covers[chosen].sum(axis=0)
        for first in range(len(chosen)):
            for second in range(first + 1, len(chosen)):
                pair = covers[chosen[first]].astype(int) + covers[chosen[second]]
                needed = (reached - pair) == 0
                fits = numpy.flatnonzero(covers[:, needed].all(axis=1))
                if len(fits):
                    chosen = [site for index, site in enumerate(chosen) if index not in (first, second)] + [int(fits[0])]
                    joined = True
                    break
            if joined:
                break
    sites = [tuple(candidates[index]) for index in sorted(chosen, key=lambda index: (candidates[index][1], candidates[index][0]))]
    print("spares: %d groups reach every free row within %.1f um" % (len(sites), cover_radius))

    # Give each group the clocks of the flops around it, two flops a group
    clock_counts = {}
    for _, _, clock in regions["flop"]:
        clock_counts[clock] = clock_counts.get(clock, 0) + 1
    def clocks_near(x, y):
        near = {}
        for fx, fy, clock in regions["flop"]:
            if abs(fx - x) + abs(fy - y) <= radius:
                near[clock] = near.get(clock, 0) + 1
        clocks = sorted(near, key=lambda clock: (clock != args.main_clock, -near[clock], clock))
        if not clocks:
            clocks = [args.main_clock]
        if len(clocks) > 2:
            fail("the group at %.2f %.2f sees flops of %d clocks: %s" % (x, y, len(clocks), " ".join(clocks)))
        if len(clocks) == 1:
            clocks = clocks * 2
        return clocks

    plan = []
    for x, y in sites:
        clocks = clocks_near(x, y)
        weighted = any(abs(cx - x) + abs(cy - y) <= args.capacity_reach - args.margin
                       for cx, cy in regions["capacity"])
        weighted = weighted or any(abs(rx - x) + abs(ry - y) <= radius for rx, ry in regions["receive"])
        plan.append((x, y, weighted, clocks))

    # Weighted groups whole within the capacity reach of the drop counters'
    # centre. Where reach alone gave fewer than the capacity asks, add
    # weighted groups there, each at the free site nearest the centre that
    # stands two grid steps or more from every other group's site.
    if args.capacity_groups and regions["capacity"]:
        cx, cy = regions["capacity"][0]
        limit = args.capacity_reach - args.margin
        spacing = 2 * args.grid
        inside = lambda x, y: abs(cx - x) + abs(cy - y) <= limit
        count = sum(1 for x, y, weighted, _ in plan if weighted and inside(x, y))
        reached = count
        while count < args.capacity_groups:
            best = None
            for x, y in candidates:
                if not inside(x, y):
                    continue
                if any(abs(px - x) + abs(py - y) < spacing for px, py, _, _ in plan):
                    continue
                distance = abs(cx - x) + abs(cy - y)
                if best is None or distance < best[0]:
                    best = (distance, x, y)
            if best is None:
                fail("no free site within %.1f um of the drop counters' centre for a weighted group" % limit)
            _, x, y = best
            plan.append((x, y, True, clocks_near(x, y)))
            count += 1
        print("spares: %d weighted groups within %.1f um of the drop counters' centre, %d of them added for capacity"
              % (count, limit, count - reached))

    # Every flop must see a group with a flop of its own clock
    for fx, fy, clock in regions["flop"]:
        if not any(clock in clocks and abs(fx - x) + abs(fy - y) <= radius for x, y, _, clocks in plan):
            fail("the %s flop at %.2f %.2f has no spare flop of its clock within %.1f um" % (clock, fx, fy, radius))
    for clock in sorted(clock_counts):
        groups = sum(clock in clocks for _, _, _, clocks in plan)
        print("spares: %s, %d flops, spare flops in %d groups" % (clock, clock_counts[clock], groups))
    print("spares: %d groups weighted toward the control cells" % sum(weighted for _, _, weighted, _ in plan))

    with open(args.plan, "w") as out:
        for index, (x, y, weighted, clocks) in enumerate(plan):
            out.write("%d %.3f %.3f %d %s\n" % (index, x, y, weighted, " ".join(clocks)))


if __name__ == "__main__":
    main()
