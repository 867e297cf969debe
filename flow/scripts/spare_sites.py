"""Choose the places of the spare-cell groups of one level.

Reads the functional standard cells of a placed level (one line a cell: x, y in um and a flag that is 1
for a cell of a unit the plan marks as a risk), the core and the rectangles where no
group may stand (SRAMs and partitions with their halos and other placement blockages, marked block, and
channels). A cell that lies on a block moves to its nearest edge first. Writes one line a
group: its place in um and the pass that chose it.

The first pass covers every functional cell within the placing reach (Manhattan). It lays the lattice that
covers the plane with the fewest points at that reach (spacing equal to the reach, points where the two
indices add up to an even number), moves each point to the nearest free candidate and drops those that
reach no cell, and then fills any gap greedily: again and again it takes the candidate that brings the most
cells not yet covered. It tries a few spacings up to the reach and offsets of each lattice, and the plain
greedy cover, keeps the one with the fewest groups (the first of equals), and then drops every group whose
cells the others cover as well. The second pass does the same for the risk units' cells with the tighter risk
reach, counting the groups of the first pass. Greedy ties go to the candidate with the fewest cells close
by, so that the group disturbs the placement least, and then to the first candidate in row order, so that
the result repeats exactly.
"""

import argparse
import sys

import numpy as np


def read_table(path, columns, kinds=None):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != columns + (kinds is not None):
                sys.exit(f"spare_sites: {path}:{number}: {columns} fields expected, got {len(fields)}")
            if kinds is not None:
                if fields[-1] not in kinds:
                    sys.exit(f"spare_sites: {path}:{number}: kind {fields[-1]} is none of {kinds}")
                fields = fields[:-1] + [kinds.index(fields[-1])]
            rows.append([float(field) for field in fields])
    return np.array(rows, dtype=float).reshape(-1, columns + (kinds is not None))


def candidates(core, obstacles, step, clearance):
    x0, y0, x1, y1 = core
    xs = np.arange(x0 + clearance, x1 - clearance + 1e-9, step)
    ys = np.arange(y0 + clearance, y1 - clearance + 1e-9, step)
    grid_x, grid_y = np.meshgrid(xs, ys)
    points = np.column_stack([grid_x.ravel(), grid_y.ravel()])
    free = np.ones(len(points), dtype=bool)
    for ox0, oy0, ox1, oy1 in obstacles:
        inside = (points[:, 0] > ox0 - clearance) & (points[:, 0] < ox1 + clearance) & \
                 (points[:, 1] > oy0 - clearance) & (points[:, 1] < oy1 + clearance)
        free &= ~inside
    return points[free]


def reach_matrix(points, cells, reach):
    """Boolean matrix: candidate i reaches cell j."""
    matrix = np.zeros((len(points), len(cells)), dtype=bool)
    for start in range(0, len(points), 256):
        block = points[start:start + 256]
        distance = np.abs(block[:, None, 0] - cells[None, :, 0]) + np.abs(block[:, None, 1] - cells[None, :, 1])
        matrix[start:start + 256] = distance <= reach
    return matrix


def greedy(points, cells, matrix, uncovered, crowding, label, limit):
    """Greedy cover of the cells still uncovered from the candidate points."""
    picked = []
    while uncovered.any():
        gain = matrix[:, uncovered].sum(axis=1).astype(float)
        if gain.max() <= 0:
            missing = cells[uncovered]
            sys.exit(f"spare_sites: {label}: {len(missing)} cells are out of reach of every candidate, "
                     f"the first at {missing[0, 0]:.2f} {missing[0, 1]:.2f}")
        best = int(np.argmax(gain * 1e6 - crowding))
        picked.append(tuple(points[best]))
        uncovered &= ~matrix[best]
        if len(picked) > limit:
            sys.exit(f"spare_sites: {label}: more than {limit} groups needed")
    return picked


def uncovered_by(cells, chosen, reach):
    uncovered = np.ones(len(cells), dtype=bool)
    for x, y in chosen:
        uncovered &= (np.abs(cells[:, 0] - x) + np.abs(cells[:, 1] - y)) > reach
    return uncovered


def lattice(points, cells, core, spacing, reach, offset):
    """Points of a Manhattan covering lattice (i + j even), each moved to the nearest free candidate within
    half the spacing, those that reach no cell left out."""
    x0, y0, x1, y1 = core
    picked = []
    columns = int(np.ceil((x1 - x0) / spacing)) + 2
    rows = int(np.ceil((y1 - y0) / spacing)) + 2
    for j in range(-1, rows):
        for i in range(-1, columns):
            if (i + j) % 2:
                continue
            x = x0 + offset[0] + i * spacing
            y = y0 + offset[1] + j * spacing
            distance = np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)
            nearest = int(np.argmin(distance))
            if distance[nearest] > spacing / 2:
                continue
            px, py = points[nearest]
            if not ((np.abs(cells[:, 0] - px) + np.abs(cells[:, 1] - py)) <= reach).any():
                continue
            if (px, py) not in picked:
                picked.append((px, py))
    return picked


def cover(points, cells, reach, chosen, crowding, label, limit, tries):
    """Cover the cells: the best of several lattice spacings and offsets, each completed by the greedy
    cover, or the plain greedy cover where it needs fewer groups."""
    if not len(cells):
        return []
    matrix = reach_matrix(points, cells, reach)
    best = greedy(points, cells, matrix, uncovered_by(cells, chosen, reach), crowding, label, limit)
    for spacing in [reach * (1.0 - 0.03 * k) for k in range(5)]:
        steps = [spacing * k / tries for k in range(tries)]
        for ox in steps:
            for oy in steps:
                picked = [site for site in lattice(points, cells, CORE, spacing, reach, (ox, oy))
                          if site not in chosen]
                uncovered = uncovered_by(cells, chosen + picked, reach)
                picked += greedy(points, cells, matrix, uncovered, crowding, label, limit)
                if len(picked) < len(best):
                    best = picked
    return prune(points, cells, matrix, chosen, reach, best)


def prune(points, cells, matrix, chosen, reach, picked):
    """Drop every group whose cells the others cover too, the one that covers fewest alone first."""
    index = {tuple(point): number for number, point in enumerate(points)}
    rows = [index[site] for site in picked]
    fixed = ~uncovered_by(cells, chosen, reach)
    kept = list(range(len(rows)))
    while True:
        cover_count = fixed.astype(int) + matrix[[rows[k] for k in kept]].sum(axis=0)
        alone = [int((matrix[rows[k]] & (cover_count == 1)).sum()) for k in kept]
        spare = [k for k, count in zip(kept, alone) if count == 0]
        if not spare:
            break
        kept.remove(spare[0])
    return [picked[k] for k in kept]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="x y risk, one line a functional cell")
    parser.add_argument("--obstacles", required=True, help="x0 y0 x1 y1 block|channel, one line a rectangle")
    parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--reach", required=True, type=float, help="placing reach of every cell, um")
    parser.add_argument("--risk-reach", required=True, type=float, help="placing reach of risk cells, um")
    parser.add_argument("--step", type=float, default=1.0, help="candidate grid, um")
    parser.add_argument("--clearance", type=float, default=2.0, help="room round a group's place, um")
    parser.add_argument("--tries", type=int, default=4, help="lattice offsets tried in each axis")
    parser.add_argument("--limit", type=int, default=200, help="most groups allowed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_table(args.cells, 3)
    obstacles = read_table(args.obstacles, 4, ["block", "channel"])
    if not len(cells):
        sys.exit("spare_sites: no functional cells")
    # Move each cell on a macro or in a halo to the obstacle's nearest edge, where legalisation puts it
    core_x0, core_y0, core_x1, core_y1 = args.core
    for x0, y0, x1, y1, kind in obstacles:
        if kind:
            continue
        inside = (cells[:, 0] > x0) & (cells[:, 0] < x1) & (cells[:, 1] > y0) & (cells[:, 1] < y1)
        for index in np.nonzero(inside)[0]:
            x, y = cells[index, :2]
            moves = [(x - x0, (x0, y)), (x1 - x, (x1, y)), (y - y0, (x, y0)), (y1 - y, (x, y1))]
            moves = [move for move in moves if core_x0 < move[1][0] < core_x1 and core_y0 < move[1][1] < core_y1]
            if moves:
                cells[index, :2] = min(moves)[1]
    points = candidates(args.core, obstacles[:, :4], args.step, args.clearance)
    if not len(points):
        sys.exit("spare_sites: no candidate place")
    # Cells within 3 um of each candidate, the tie-break
    crowding = reach_matrix(points, cells[:, :2], 3.0).sum(axis=1).astype(float)

    global CORE
    CORE = args.core
    base = cover(points, cells[:, :2], args.reach, [], crowding, "all cells", args.limit, args.tries)
    risk_cells = cells[cells[:, 2] > 0, :2]
    risk = cover(points, risk_cells, args.risk_reach, base, crowding, "risk cells", args.limit, args.tries)
    with open(args.out, "w") as handle:
        handle.write("# x y pass, written by flow/scripts/spare_sites.py\n")
        for x, y in base:
            handle.write(f"{x:.3f} {y:.3f} all\n")
        for x, y in risk:
            handle.write(f"{x:.3f} {y:.3f} risk\n")
    print(f"spares: {len(base)} groups cover {len(cells)} cells within {args.reach} um, "
          f"{len(risk)} more cover {len(risk_cells)} risk cells within {args.risk_reach} um "
          f"({len(points)} candidates)")


if __name__ == "__main__":
    main()
