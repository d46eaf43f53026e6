#!/usr/bin/env python3
"""Spare-cell cluster points of the partition (release 1.5).

Chooses the cluster points from the partition's registers after global
placement. The points form two lattices of diamonds of the plan's distance D
(Manhattan, um) over the whole core: points (x0 + i D, y0 + j D), the first
lattice where i + j is even and the second where it is odd. Each lattice
leaves no place of the plane further than D from one of its points, so every
register has a point of each lattice, and so two clusters, within D. The
offset (x0, y0) is the one, on a grid of D/8, that leaves fewest registers
to points of their own, then needs fewest points, then brings the points
nearest to the registers (the sum over the registers of the distance to the
nearest point of each lattice).

Each point moves to the nearest place where a cluster can stand: on a row
that is at least --min-row um long (the rows are cut around the macros, so no
point lands in one), at least --margin um inside its ends, and outside every
pin field's keep-out (the pin-side rows where the port buffers and their hold
repair stand). A moved point is kept if it reaches a register, and then
slides toward the mean of the registers that it reaches, as far as it still
reaches every one of them, so that a point that the lattice puts in an empty
corner stands nearer the logic it serves. Registers that
the lattice's moved points no longer reach get points of their own in that
lattice, greedily: the register's own place that reaches most of them. A
register that no place reaches stops the plan.

Inputs are plain text, one item a line, in microns:
  --registers  name x y
  --rows       name xmin ymin xmax ymax
  --keep-outs  xmin ymin xmax ymax
The output has a line 'name x y lattice' a cluster, the clusters named with
--prefix and a two-digit number.
"""
import argparse
import sys


def read_lines(path, count, what):
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) != count:
                sys.exit(f'spare plan: {path}:{number}: cannot read {what} line {line.strip()!r}')
            items.append(fields)
    return items


class Places:
    """The places where a cluster can stand."""

    def __init__(self, rows, keep_outs, min_row, margin):
        self.rows = []
        for _, x0, y0, x1, y1 in rows:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            if x1 - x0 >= min_row:
                self.rows.append((x0 + margin, x1 - margin, (y0 + y1) / 2))
        if not self.rows:
            sys.exit('spare plan: no row is long enough for a cluster')
        self.keep_outs = keep_outs

    def spans(self, row):
        """The stretches of a row outside the keep-outs."""
        x0, x1, y = row
        spans = [(x0, x1)]
        for kx0, ky0, kx1, ky1 in self.keep_outs:
            if not ky0 <= y <= ky1:
                continue
            cut = []
            for a, b in spans:
                if b < kx0 or a > kx1:
                    cut.append((a, b))
                    continue
                if a < kx0:
                    cut.append((a, kx0))
                if b > kx1:
                    cut.append((kx1, b))
            spans = cut
        return spans

    def prepare(self):
        self.free = []
        for row in self.rows:
            for a, b in self.spans(row):
                if b >= a:
                    self.free.append((a, b, row[2]))
        if not self.free:
            sys.exit('spare plan: the keep-outs leave no place for a cluster')

    def nearest(self, x, y):
        best = None
        for a, b, row_y in self.free:
            px = min(max(x, a), b)
            distance = abs(px - x) + abs(row_y - y)
            if best is None or distance < best[0]:
                best = (distance, px, row_y)
        return best[1], best[2]


def reach(point, registers, distance):
    x, y = point
    return {index for index, (_, rx, ry) in enumerate(registers) if abs(rx - x) + abs(ry - y) <= distance}


def slide(places, registers, point, served, distance):
    """The point moved toward the mean of its registers, in tenths of the way,
    as far as it still reaches all of them."""
    mean_x = sum(registers[index][1] for index in served) / len(served)
    mean_y = sum(registers[index][2] for index in served) / len(served)
    best = point
    for step in range(1, 11):
        x = point[0] + (mean_x - point[0]) * step / 10
        y = point[1] + (mean_y - point[1]) * step / 10
        candidate = places.nearest(x, y)
        if served <= reach(candidate, registers, distance):
            best = candidate
    return best


def lattice(places, registers, core, distance, x0, y0, parity):
    """Points of one lattice: moved, kept where they reach a register, and
    points of their own for the registers that the moved points miss."""
    cx0, cy0, cx1, cy1 = core
    i_low = int((cx0 - distance - x0) // distance) - 1
    i_high = int((cx1 + distance - x0) // distance) + 1
    j_low = int((cy0 - distance - y0) // distance) - 1
    j_high = int((cy1 + distance - y0) // distance) + 1
    points = []
    covered = set()
    for i in range(i_low, i_high + 1):
        for j in range(j_low, j_high + 1):
            if (i + j) % 2 != parity:
                continue
            x, y = x0 + i * distance, y0 + j * distance
            # a point whose diamond misses the core serves nothing
            if x + distance < cx0 or x - distance > cx1 or y + distance < cy0 or y - distance > cy1:
                continue
            point = places.nearest(x, y)
            served = reach(point, registers, distance)
            if served:
                point = slide(places, registers, point, served, distance)
                served = reach(point, registers, distance)
            if served and point not in points:
                points.append(point)
                covered |= served
    lattice_points = len(points)
    missed = set(range(len(registers))) - covered
    while missed:
        best = None
        for index in sorted(missed):
            point = places.nearest(registers[index][1], registers[index][2])
            served = reach(point, registers, distance) & missed
            if best is None or len(served) > len(best[1]):
                best = (point, served)
        if not best[1]:
            names = ', '.join(registers[index][0] for index in sorted(missed)[:5])
            sys.exit(f'spare plan: no place reaches {len(missed)} registers, such as {names}')
        points.append(best[0])
        missed -= best[1]
    return points, lattice_points


def plan(args):
    registers = [(name, float(x), float(y)) for name, x, y in read_lines(args.registers, 3, 'register')]
    if not registers:
        sys.exit('spare plan: no registers')
    rows = read_lines(args.rows, 5, 'row')
    keep_outs = [tuple(float(v) for v in item) for item in read_lines(args.keep_outs, 4, 'keep-out')] \
        if args.keep_outs else []
    places = Places(rows, keep_outs, args.min_row, args.margin)
    places.prepare()
    core = tuple(args.core)
    distance = args.distance
    steps = 8
    best = None
    for sx in range(steps):
        for sy in range(steps):
            x0 = core[0] + sx * distance / steps
            y0 = core[1] + sy * distance / steps
            result = [lattice(places, registers, core, distance, x0, y0, parity) for parity in (0, 1)]
            own = sum(len(points) - kept for points, kept in result)
            total = sum(len(points) for points, _ in result)
            spread = sum(min(abs(px - rx) + abs(py - ry) for px, py in points)
                         for points, _ in result for _, rx, ry in registers)
            key = (own, total, round(spread), sx, sy)
            if best is None or key < best[0]:
                best = (key, result, x0, y0)
    (own, total, _, _, _), result, x0, y0 = best
    with open(args.out, 'w') as handle:
        handle.write(f'# plan distance {distance} um, offset {x0:.2f} {y0:.2f}, '
                     f'{total} clusters, {own} of them for registers that the lattices miss\n')
        number = 0
        for lattice_index, (points, _) in enumerate(result):
            for x, y in points:
                handle.write(f'{args.prefix}{number:02d} {x:.3f} {y:.3f} {lattice_index}\n')
                number += 1
    print(f'spare plan: {total} clusters ({", ".join(str(len(p)) for p, _ in result)} by lattice, '
          f'{own} for registers that the lattices miss) for {len(registers)} registers at {distance} um')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--registers', required=True)
    parser.add_argument('--rows', required=True)
    parser.add_argument('--keep-outs')
    parser.add_argument('--core', nargs=4, type=float, required=True, metavar=('XMIN', 'YMIN', 'XMAX', 'YMAX'))
    parser.add_argument('--distance', type=float, required=True)
    parser.add_argument('--min-row', type=float, default=8.0)
    parser.add_argument('--margin', type=float, default=2.0)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--out', required=True)
    plan(parser.parse_args())


if __name__ == '__main__':
    main()
