#!/usr/bin/env python3
"""Places spare clusters and the revision cells' unused ties into the free sites of a
placed DEF, and writes the cells, their places and their clusters as Tcl for the layout.

Generated file: the Tcl output is written by this script from the DEF, the LEFs and the
cone finder's list of free cells.
"""
import argparse
import bisect
import math
import re
import sys

# CONTROL REGISTERS
# Registers of buses of at most 16 bits, outside the multipliers, the CORDIC and the
# pre-equalizer lane, which hold data only.
CONTROL_WIDTH = 16
DATA_PATH = re.compile(r"/u_multiply_|/u_cordic/|/g_lane\[")

# candidate centres, on a grid, in um: a centre needs twice a cluster's width of free
# sites within the box
CANDIDATE_PITCH = 2.0
CANDIDATE_BOX = 3.0


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", plain(name)))


# LEF
def read_lefs(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


# DEF
def read_def(path):
    units = None
    rows = []
    regions = []
    components = []
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("ROW "):
                    words = text.split()
                    rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                 "count": int(words[7]), "step": int(words[11])})
                elif text.startswith("REGIONS "):
                    section = "regions"
                elif text.startswith("COMPONENTS "):
                    section = "components"
                continue
            if text.startswith("END "):
                section = None
                continue
            entry += " " + text
            if not entry.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if section == "regions":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                for index in range(0, len(numbers) - 3, 4):
                    regions.append(tuple(numbers[index:index + 4]))
            else:
                if "+" not in words:
                    sys.exit(f"eco_spares.py: unread component {' '.join(words)[:80]}")
                name, master = words[1], words[2]
                placed = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
                if not placed:
                    sys.exit(f"eco_spares.py: {name} is not placed")
                i = placed[0]
                components.append((name, master, int(words[i + 2]), int(words[i + 3])))
    if units is None or not rows or not components:
        sys.exit(f"eco_spares.py: {path} lacks units, rows or components")
    return units, rows, regions, components


# FREE SITES
# A site is free when no cell but a filler covers it. Each row gives its runs of free sites
# outside the keep-outs.
ROW_HEIGHT = 0.27


def free_runs(rows, components, sizes, units, keep_outs):
    height = round(ROW_HEIGHT * units)
    by_row = {}
    for row in rows:
        by_row.setdefault(row["y"], []).append(row)
    blocked = {}
    for name, master, x, y in components:
        if master.startswith("FILLER"):
            continue
        if master not in sizes:
            sys.exit(f"eco_spares.py: no LEF size for {master}")
        width, tall = (round(v * units) for v in sizes[master])
        row_y = y - y % height
        while row_y < y + tall:
            if row_y in by_row and row_y + height > y:
                blocked.setdefault(row_y, []).append((x, x + width))
            row_y += height
    runs = []
    for row_y, pieces in by_row.items():
        spans = sorted(blocked.get(row_y, []))
        for row in pieces:
            step = row["step"]
            start = row["x"]
            end = row["x"] + row["count"] * step
            cursor = start
            for x0, x1 in spans + [(end, end)]:
                if x1 <= cursor:
                    continue
                if x0 > cursor:
                    left = cursor
                    right = min(x0, end)
                    if right > left:
                        runs.append([left, right, row_y, row["orient"], step])
                cursor = max(cursor, x1)
                if cursor >= end:
                    break
    # keep-outs that cover only part of a row
    kept = []
    for left, right, row_y, orient, step in runs:
        pieces = [(left, right)]
        for kx0, ky0, kx1, ky1 in keep_outs:
            if not (row_y < ky1 and row_y + height > ky0):
                continue
            cut = []
            for a, b in pieces:
                if b <= kx0 or a >= kx1:
                    cut.append((a, b))
                    continue
                if a < kx0:
                    cut.append((a, kx0 - (kx0 - a) % step))
                if b > kx1:
                    cut.append((kx1 + (-(kx1 - a)) % step, b))
            pieces = [(a, b) for a, b in cut if b > a]
        kept.extend([a, b, row_y, orient, step] for a, b in pieces)
    return kept


# CLUSTER CENTRES
# A point of a grid can be a cluster's centre when the free sites within a small box
# around it take the cluster with room to spare. The centres are then a greedy cover of
# the control registers: each is the candidate whose circle of the planning radius takes
# the most registers not yet covered.
def free_width(runs, units, box):
    rows = {}
    for left, right, row_y, orient, step in runs:
        rows.setdefault(row_y, []).append((left, right))
    row_ys = sorted(rows)
    for spans in rows.values():
        spans.sort()
    starts = {row_y: [left for left, right in rows[row_y]] for row_y in row_ys}
    half = round(box * units)

    def width(x, y):
        cx, cy = round(x * units), round(y * units)
        total = 0
        for index in range(bisect.bisect_left(row_ys, cy - half), bisect.bisect_right(row_ys, cy + half)):
            row_y = row_ys[index]
            spans = rows[row_y]
            first = max(0, bisect.bisect_right(starts[row_y], cx - half) - 1)
            for left, right in spans[first:]:
                if left >= cx + half:
                    break
                total += max(0, min(right, cx + half) - max(left, cx - half))
        return total / units
    return width


def cover(points, candidates, radius):
    """A register that has no candidate within the radius may take one up to 2 um beyond
    its nearest."""
    size = 4 * radius
    grid = {}
    for index, (x, y) in enumerate(candidates):
        grid.setdefault((int(x // size), int(y // size)), []).append(index)

    def near(x, y, limit):
        gx, gy = int(x // size), int(y // size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in grid.get((gx + dx, gy + dy), []):
                    distance = math.hypot(candidates[index][0] - x, candidates[index][1] - y)
                    if distance <= limit:
                        yield index, distance

    neighbours = [set() for _ in candidates]
    for point, (x, y) in enumerate(points):
        found = list(near(x, y, size))
        if not found:
            sys.exit(f"eco_spares.py: no candidate centre near the register at {x:.1f} {y:.1f}")
        limit = max(radius, min(distance for index, distance in found) + 2.0)
        for index, distance in found:
            if distance <= limit:
                neighbours[index].add(point)

    left = set(range(len(points)))
    centres = []
    while left:
        best = max(range(len(candidates)), key=lambda i: (len(neighbours[i] & left), -i))
        centres.append(candidates[best])
        left -= neighbours[best]
    return centres


def place_cells(cells, centre, runs, units, window=60.0):
    """Puts each cell into the free site nearest the centre, splitting the run that it takes.
    Returns the places."""
    cx, cy = (round(v * units) for v in centre)
    reach = round(window * units)

    def distance(run, width):
        left, right = run[0], run[1] - width
        return max(left - cx, 0, cx - right) + abs(run[2] - cy)

    near = [run for run in runs if distance(run, 0) <= reach]
    places = []
    for name, master, width in cells:
        fits = [run for run in near if run[1] - run[0] >= width]
        if not fits:
            sys.exit(f"eco_spares.py: no free site within {window} um for {name}")
        run = min(fits, key=lambda r: (distance(r, width), r[2], r[0]))
        left, right, row_y, orient, step = run
        x = min(max(cx - width // 2, left), right - width)
        x = left + (x - left) // step * step
        piece = [x + width, right, row_y, orient, step]
        run[1] = x
        runs.append(piece)
        near.append(piece)
        places.append((name, master, x, row_y, orient))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="the cone finder's Tcl, for its free cells")
    parser.add_argument("--mix", required=True, help="MASTER=N,... for one cluster, tie first")
    parser.add_argument("--radius", type=float, required=True, help="planning radius in um")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a control register to a cluster in um")
    parser.add_argument("--ir-box", required=True, help="X0 Y0 X1 Y1 in um, kept free of spares")
    parser.add_argument("--exempt-box", required=True, help="X0 Y0 X1 Y1 in um, a full channel")
    parser.add_argument("--exempt-reach", type=float, required=True, help="reach allowed in that channel, in um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    units, rows, regions, components = read_def(args.def_path)
    ir_box = tuple(round(float(v) * units) for v in args.ir_box.split())
    keep_outs = [tuple(r) for r in regions] + [ir_box]
    runs = free_runs(rows, components, sizes, units, keep_outs)
    placed = {plain(name): (master, x, y) for name, master, x, y in components}

    # CONTROL REGISTERS
    members = {}
    for name, master, x, y in components:
        if re.match(r"(DFF|SDF)", master):
            members.setdefault(bus(name), []).append((x, y, master))
    points = []
    for name, regs in members.items():
        if len(regs) <= CONTROL_WIDTH and not DATA_PATH.search(name):
            for x, y, master in regs:
                width, tall = sizes[master]
                points.append((x / units + width / 2, y / units + tall / 2))
    if not points:
        sys.exit("eco_spares.py: no control register found")

    # SPARE CLUSTERS
    mix = []
    for item in args.mix.split(","):
        master, count = item.split("=")
        if master not in sizes:
            sys.exit(f"eco_spares.py: no LEF size for {master}")
        mix.extend([master] * int(count))
    if not mix[0].startswith("TIELO"):
        sys.exit("eco_spares.py: a cluster's mix must begin with its tie-low cell")
    cluster_width = sum(sizes[master][0] for master in mix)
    width_near = free_width(runs, units, CANDIDATE_BOX)
    points = sorted(points)
    die = max(x for name, master, x, y in components) / units, max(y for name, master, x, y in components) / units
    grid = [(x * CANDIDATE_PITCH, y * CANDIDATE_PITCH)
            for x in range(int(die[0] / CANDIDATE_PITCH) + 1) for y in range(int(die[1] / CANDIDATE_PITCH) + 1)]
    candidates = [p for p in grid if width_near(*p) >= 2 * cluster_width]
    centres = cover(points, candidates, args.radius)

    kinds = {}
    spare_places = []
    clusters = []
    for number, centre in enumerate(centres):
        label = f"{number:02d}"
        cells = []
        counts = {}
        # the tie first, then the widest cells, which need the longest free runs
        for master in mix[:1] + sorted(mix[1:], key=lambda m: -sizes[m][0]):
            kind = re.sub(r"x\d.*$", "", master).lower()
            if master.startswith("TIELO"):
                name = f"spare_{label}_tie"
            else:
                name = f"spare_{label}_{kind}_{counts.get(kind, 0)}"
                counts[kind] = counts.get(kind, 0) + 1
            kinds[master] = kinds.get(master, 0) + 1
            cells.append((name, master, round(sizes[master][0] * units)))
        places = place_cells(cells, centre, runs, units)
        spare_places.extend((*place, label) for place in places)
        clusters.append((label, f"spare_{label}_tie", centre))

    # REVISION PARTNERS
    # The unused tie of each revision cell goes to the free site nearest its used partner.
    with open(args.patch) as handle:
        text = handle.read()
    if "set eco_free_cells {" not in text:
        sys.exit(f"eco_spares.py: {args.patch} lists no free cells")
    block = text[text.index("set eco_free_cells {"):]
    block = block[:block.index("\n}")]
    free = []
    for line in block.splitlines()[1:]:
        entry = re.match(r"\s*\{(\S+) (\S+) \{([^{}]+)\} ([01])\}$", line)
        if not entry:
            sys.exit(f"eco_spares.py: unread free cell line {line.strip()}")
        free.append(entry.groups())
    used = {wrapper: name for name, master, wrapper, flag in free if flag == "1"}
    partners = []
    for name, master, wrapper, flag in free:
        if flag == "1":
            continue
        if wrapper not in used or used[wrapper] not in placed:
            sys.exit(f"eco_spares.py: the used tie beside {name} is not in the DEF")
        _, x, y = placed[used[wrapper]]
        partner = place_cells([(name, master, round(sizes[master][0] * units))],
                              (x / units, y / units), runs, units)
        partners.extend(partner)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_spares.py from the patched DEF, the LEFs and the\n")
        handle.write("# cone finder's free cells.\n")
        handle.write("set spare_cells {\n")
        for name, master, x, y, orient, label in spare_places:
            handle.write(f"    {{{name} {master} {x} {y} {orient} {label}}}\n")
        handle.write("}\nset spare_clusters {\n")
        for label, tie, centre in clusters:
            handle.write(f"    {{{label} {tie}}}\n")
        handle.write("}\nset revision_partners {\n")
        for name, master, x, y, orient in partners:
            handle.write(f"    {{{name} {master} {x} {y} {orient}}}\n")
        handle.write("}\n")

    # REACH
    # From each control register to the nearest cluster, as placed: the mean of its cells'
    # centres.
    placed_centres = []
    for label, tie, centre in clusters:
        cells = [(x / units + sizes[master][0] / 2, y / units + ROW_HEIGHT / 2)
                 for name, master, x, y, orient, cluster in spare_places if cluster == label]
        placed_centres.append((sum(p[0] for p in cells) / len(cells),
                               sum(p[1] for p in cells) / len(cells)))
    exempt = [float(v) for v in args.exempt_box.split()]
    reach = 0.0
    farthest = None
    exempt_reach = 0.0
    beyond = 0
    for px, py in points:
        distance = min(math.hypot(px - cx, py - cy) for cx, cy in placed_centres)
        beyond += distance > args.reach
        if exempt[0] <= px <= exempt[2] and exempt[1] <= py <= exempt[3]:
            exempt_reach = max(exempt_reach, distance)
        elif distance > reach:
            reach, farthest = distance, (px, py)
    lines = [
        f"control registers                 {len(points)}",
        f"clusters                          {len(clusters)}",
        f"spare cells                       {len(spare_places)}",
        f"planning radius                   {args.radius:.1f} um",
        f"farthest register from a cluster  {reach:.1f} um at {farthest[0]:.1f} {farthest[1]:.1f}",
        f"farthest in the full channel      {exempt_reach:.1f} um",
        f"registers beyond {args.reach:.0f} um            {beyond}",
        f"revision ties placed              {len(partners)}",
    ]
    lines += [f"cells {master:28s} {count}" for master, count in sorted(kinds.items())]
    for label, tie, centre in clusters:
        lines.append(f"cluster {label} centre {centre[0]:.1f} {centre[1]:.1f}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8 + len(kinds)]))
    if reach > args.reach or exempt_reach > args.exempt_reach:
        sys.exit("eco_spares.py: a control register is farther from the nearest cluster than the plan allows")


if __name__ == "__main__":
    main()
