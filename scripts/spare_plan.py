#!/usr/bin/env python3
"""Spare cell clusters of a routed level"""

import argparse
import glob
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_density import read_sizes  # noqa: E402

# Cluster cells: role, master, pins on the low tie net, pins on the high tie net
CLUSTER = [
    ("dff0", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SI", "SE"], []),
    ("dff1", "SDFHx1_ASAP7_75t_R", ["CLK", "D", "SI", "SE"], []),
    ("xor", "XOR2x1_ASAP7_75t_R", [], ["A", "B"]),
    ("aoi", "AOI21x1_ASAP7_75t_R", [], ["A1", "A2", "B"]),
    ("oai", "OAI21x1_ASAP7_75t_R", [], ["A1", "A2", "B"]),
    ("nand0", "NAND2x1_ASAP7_75t_R", [], ["A", "B"]),
    ("nand1", "NAND2x1_ASAP7_75t_R", [], ["A", "B"]),
    ("nor0", "NOR2x1_ASAP7_75t_R", [], ["A", "B"]),
    ("nor1", "NOR2x1_ASAP7_75t_R", [], ["A", "B"]),
    ("buf", "BUFx2_ASAP7_75t_R", ["A"], []),
    ("inv0", "INVx1_ASAP7_75t_R", ["A"], []),
    ("inv1", "INVx1_ASAP7_75t_R", ["A"], []),
    ("tielo", "TIELOx1_ASAP7_75t_L", [], []),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", [], []),
]

# Cells that fill a row and may give way to a spare
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")

# Fix regions of each level, by instance name
FOCUS = {
    "frl_lane": [r"^u_splice_queue\.", r"^u_splicer\.", r"^u_error_table\."],
    "kankan_frl": [r"^u_link_\w+\.u_parser\.", r"^u_link_\w+\.u_overlay\.", r"^u_link_\w+\.u_osd\.", r"^u_link_\w+\.u_replace\."],
}

SITE = 54
ROW_HEIGHT = 270


def fail(message):
    print(f"spare_plan: FAIL, {message}")
    sys.exit(1)


def read_layout(path):
    """Return units, die, rows and components of a DEF."""
    units = None
    die = None
    rows = []
    components = []
    pending = ""
    section = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    if step != SITE:
                        fail(f"row {words[1]} steps {step}, not one site of {SITE}")
                    rows.append((y, x, x + count * step, words[5]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
            if not match:
                fail(f"unplaced or unread component in {path}: {pending.strip()[:80]}")
            name, master, status, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
            pending = ""
    if units != 1000 or die is None or not rows or not components:
        fail(f"{path} lacks units of 1000, a die area, rows or components")
    return die, rows, components


def read_congestion(path, units):
    """Return the boxes of the global router's congestion report in database units."""
    boxes = []
    with open(path) as text:
        for line in text:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(tuple(round(float(value) * units) for value in match.groups()))
    if not boxes:
        fail(f"no congested box read from {path}")
    return boxes


class Rows:
    """Row spans with what stands in them."""

    def __init__(self, rows, components, sizes, macro_margin):
        self.rows = {}
        self.orient = {}
        for y, x0, x1, orient in rows:
            self.rows.setdefault(y, []).append((x0, x1))
            self.orient[y] = orient
        self.ys = numpy.array(sorted(self.rows))
        self.blocked = {y: [] for y in self.rows}
        self.fills = {y: [] for y in self.rows}
        for name, master, x, y, orient in components:
            width, height = (round(size * 1000) for size in sizes[master])
            if height > ROW_HEIGHT:
                top = y + height + macro_margin
                for row_y in self.ys[(self.ys + ROW_HEIGHT > y - macro_margin) & (self.ys < top)]:
                    self.blocked[int(row_y)].append((x - macro_margin, x + width + macro_margin))
                continue
            if y not in self.rows:
                fail(f"{name} lies off every row at y {y}")
            if FILL.match(master):
                self.fills[y].append((x, x + width, name))
            else:
                self.blocked[y].append((x, x + width))
        for y in self.rows:
            self.blocked[y].sort()
            self.fills[y].sort()

    def free(self, y, left, right):
        """Return the free spans of a row between two x, fill counted as free, each with its row's start."""
        spans = []
        for x0, x1 in self.rows[y]:
            low = max(left, x0)
            high = min(right, x1)
            cursor = low
            for start, end in self.blocked[y]:
                if end <= cursor:
                    continue
                if start >= high:
                    break
                if start > cursor:
                    spans.append((cursor, start, x0))
                cursor = max(cursor, end)
            if cursor < high:
                spans.append((cursor, high, x0))
        return spans

    def fills_under(self, y, left, right):
        return [name for start, end, name in self.fills[y] if start < right and end > left]


def row_density(rows, sizes, placed, window):
    """Return a function that gives the placed density of a row around an x."""
    cells = {y: [] for y in rows.rows}
    for name, master, x, y, orient in placed:
        width, height = (round(size * 1000) for size in sizes[master])
        if height > ROW_HEIGHT or y not in cells:
            continue
        cells[y].append((x, x + width))

    def density(y, x):
        length = sum(max(0, min(x1, x + window) - max(x0, x - window)) for x0, x1 in rows.rows[y])
        if length <= 0:
            return 1.0
        used = sum(max(0, min(end, x + window) - max(start, x - window)) for start, end in cells[y])
        return used / length
    return density


def pack(rows, taken, centre_x, centre_y, sizes, reach_x, reach_rows):
    """Place the cluster's cells on free sites nearest a point, or return None."""
    row_index = int(numpy.searchsorted(rows.ys, centre_y))
    near_rows = [int(y) for y in rows.ys[max(0, row_index - reach_rows):row_index + reach_rows + 1]]
    spans = {}
    for y in near_rows:
        free = rows.free(y, centre_x - reach_x, centre_x + reach_x)
        for start, end in taken.get(y, []):
            free = [piece for span in free for piece in cut(span, start, end)]
        spans[y] = free
    placed = []
    for role, master, low, high in CLUSTER:
        width = round(sizes[master][0] * 1000)
        best = None
        for y in near_rows:
            for start, end, x0 in spans[y]:
                first = x0 + -(-(start - x0) // SITE) * SITE
                last = end - width
                if last < first:
                    continue
                want = centre_x - width // 2
                x = min(max(x0 + round((want - x0) / SITE) * SITE, first), x0 + ((last - x0) // SITE) * SITE)
                if x < first:
                    continue
                cost = abs(x + width // 2 - centre_x) + abs(y + ROW_HEIGHT // 2 - centre_y)
                if best is None or cost < best[0]:
                    best = (cost, y, x)
        if best is None:
            return None
        _, y, x = best
        spans[y] = [piece for span in spans[y] for piece in cut(span, x, x + width)]
        placed.append((role, master, x, y, width))
    return placed


def cut(span, start, end):
    """Return what is left of a span once an interval is taken out."""
    left, right, origin = span
    if end <= left or start >= right:
        return [span]
    pieces = []
    if start > left:
        pieces.append((left, start, origin))
    if end < right:
        pieces.append((end, right, origin))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="place spare cell clusters on a routed level's free sites")
    parser.add_argument("level", choices=sorted(FOCUS))
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--place-def", required=True, help="the placed layout, for the rows' placed density")
    parser.add_argument("--block-lef", help="the partition's abstract, at the top")
    parser.add_argument("--congestion", help="the global router's congestion report, at the top")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--focus-share", type=float, default=0.4, help="share of the clusters given to the fix regions")
    parser.add_argument("--reach", type=float, default=28.0, help="planned reach from a cluster's middle in um, under the 30 um limit")
    parser.add_argument("--focus-reach", type=float, default=8.0)
    parser.add_argument("--row-density", type=float, default=0.85)
    parser.add_argument("--hot-clear", type=float, default=1.0, help="clearance in um of every cluster cell from a congested gcell")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # read the kit's cells and the layouts
    lefs = sorted(glob.glob(os.path.join(args.platform_dir, "lef", "*.lef")))
    if args.block_lef:
        lefs.append(args.block_lef)
    sizes = read_sizes(lefs)
    die, rows, components = read_layout(args.def_file)
    _, _, placed = read_layout(args.place_def)
    for name, master, *_ in components + placed:
        if master not in sizes:
            fail(f"no abstract gives the size of {master} ({name})")
    print(f"spare_plan: {len(components)} components and {len(rows)} rows in {args.def_file}")

    # find the logic cells, and at the top the regions where clusters may go
    logic = []
    focus = []
    focus_patterns = [re.compile(pattern) for pattern in FOCUS[args.level]]
    blocks = [(x, y, x + round(sizes[m][0] * 1000), y + round(sizes[m][1] * 1000)) for _, m, x, y, _ in components if m == "frl_lane"]
    if args.level == "kankan_frl" and len(blocks) != 8:
        fail(f"expected 8 partitions at the top, found {len(blocks)}")

    # The channels lie between the partitions; the strip south of them is an edge strip
    def in_channel(x, y):
        if not blocks:
            return False
        return (min(b[0] for b in blocks) <= x < max(b[2] for b in blocks)
                and min(b[1] for b in blocks) <= y < max(b[3] for b in blocks))

    # hold every cluster cell out of the channels' rows
    spans = Rows(rows, components, sizes, 1000)
    density = row_density(spans, sizes, placed, 5000)
    if blocks:
        west = min(b[0] for b in blocks)
        east = max(b[2] for b in blocks)
        array_top = max(b[3] for b in blocks)
        array_bottom = min(b[1] for b in blocks)
        for y in spans.rows:
            if array_bottom <= y < array_top:
                spans.blocked[y].append((west, east))
                spans.blocked[y].sort()

    exempt = 0
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if height * 1000 > ROW_HEIGHT or FILL.match(master) or master.startswith("TAPCELL"):
            continue
        middle = (x + width * 500, y + height * 500)
        if in_channel(*middle):
            exempt += 1
            continue
        logic.append(middle)
        if any(pattern.match(name) for pattern in focus_patterns):
            focus.append(middle)
    if not focus:
        fail(f"no cell of {args.level} matches the fix regions {FOCUS[args.level]}")
    logic = numpy.array(logic, dtype=float) / 1000
    focus = numpy.array(focus, dtype=float) / 1000
    print(f"spare_plan: {len(logic)} logic cells to reach, {exempt} in the channels between partitions, {len(focus)} in the fix regions")

    # keep clusters off the congested gcells
    hot = read_congestion(args.congestion, 1000) if args.congestion else []
    hot = numpy.array(hot, dtype=float).reshape(-1, 4) / 1000

    # candidate middles on a grid over the rows, out of the channels and hot spots
    step_x, step_y = 1.08, 0.54
    xs = numpy.arange(die[0] / 1000 + 3, die[2] / 1000 - 3, step_x)
    ys = numpy.arange(die[1] / 1000 + 2, die[3] / 1000 - 2, step_y)
    grid = numpy.array([(x, y) for y in ys for x in xs])
    keep = numpy.array([not in_channel(x * 1000, y * 1000) for x, y in grid])
    for x0, y0, x1, y1 in hot:
        keep &= ~((grid[:, 0] > x0 - args.hot_clear) & (grid[:, 0] < x1 + args.hot_clear) & (grid[:, 1] > y0 - args.hot_clear) & (grid[:, 1] < y1 + args.hot_clear))
    grid = grid[keep]
    print(f"spare_plan: {len(grid)} candidate middles, {len(hot)} congested gcells kept clear")

    # Return 1 when a packed cell comes near a congested gcell or another cluster
    def crowded(cells):
        for role, master, x, y, width in cells:
            left, right = x / 1000, (x + width) / 1000
            bottom, top = y / 1000, y / 1000 + 0.27
            if len(hot) and numpy.any((hot[:, 0] < right + args.hot_clear) & (hot[:, 2] > left - args.hot_clear) & (hot[:, 1] < top + args.hot_clear) & (hot[:, 3] > bottom - args.hot_clear)):
                return "hot"
        left = min(c[2] for c in cells) / 1000
        right = max(c[2] + c[4] for c in cells) / 1000
        bottom = min(c[3] for c in cells) / 1000
        top = max(c[3] for c in cells) / 1000 + 0.27
        for cluster in clusters:
            other = cluster["box"]
            if other[0] < right + 4.0 and other[2] > left - 4.0 and other[1] < top + 4.0 and other[3] > bottom - 4.0:
                return "spacing"
        return None

    # Bin the logic cells by 1 um, so that coverage is counted on bins
    def binned(points):
        keys, counts = numpy.unique(numpy.floor(points).astype(int), axis=0, return_counts=True)
        return keys + 0.5, counts.astype(float)
    logic_bins, logic_weight = binned(logic)
    focus_bins, focus_weight = binned(focus)

    taken = {}
    clusters = []
    rejected = {"density": 0, "room": 0, "hot": 0, "spacing": 0}

    # Try a candidate: pack it, hold the rows' placed density, and keep it
    def try_place(index, kind):
        x, y = grid[index]
        cells = pack(spans, taken, round(x * 1000), round(y * 1000), sizes, 6000, 3)
        if cells is None:
            rejected["room"] += 1
            return False
        reason = crowded(cells)
        if reason:
            rejected[reason] += 1
            return False
        for row_y in {cell[3] for cell in cells}:
            if density(row_y, round(x * 1000)) > args.row_density:
                rejected["density"] += 1
                return False
        for role, master, cx, cy, width in cells:
            taken.setdefault(cy, []).append((cx, cx + width))
        left = min(c[2] for c in cells) / 1000
        right = max(c[2] + c[4] for c in cells) / 1000
        bottom = min(c[3] for c in cells) / 1000
        top = max(c[3] for c in cells) / 1000 + 0.27
        clusters.append({"kind": kind, "cells": cells, "box": (left, bottom, right, top)})
        return True

    available = numpy.ones(len(grid), dtype=bool)

    # Retire candidates near a new cluster, so that clusters keep apart
    def retire(box, spacing):
        left, bottom, right, top = box
        near = (grid[:, 0] > left - spacing) & (grid[:, 0] < right + spacing) & (grid[:, 1] > bottom - spacing) & (grid[:, 1] < top + spacing)
        available[near] = False

    # Pick greedily the candidate that covers the most uncovered weight
    def cover(bins, weight, reach, limit, kind):
        covers = numpy.zeros((len(grid), len(bins)), dtype=numpy.float32)
        for start in range(0, len(grid), 2000):
            part = grid[start:start + 2000]
            distance = numpy.abs(part[:, None, 0] - bins[None, :, 0]) + numpy.abs(part[:, None, 1] - bins[None, :, 1])
            covers[start:start + 2000] = distance <= reach
        uncovered = weight.astype(numpy.float32)
        count = 0
        while uncovered.sum() > 0 and count < limit:
            gain = covers @ uncovered
            gain[~available] = -1
            for index in numpy.argsort(-gain, kind="stable"):
                if gain[index] <= 0:
                    return count
                if try_place(index, kind):
                    uncovered[box_reach(bins, clusters[-1]["box"]) <= reach] = 0
                    retire(clusters[-1]["box"], 4.0)
                    count += 1
                    break
                available[index] = False
            else:
                return count
        return count

    def box_reach(points, box):
        left, bottom, right, top = box
        dx = numpy.maximum(0, numpy.maximum(left - points[:, 0], points[:, 0] - right))
        dy = numpy.maximum(0, numpy.maximum(bottom - points[:, 1], points[:, 1] - top))
        return dx + dy

    def nearest(points):
        best = numpy.full(len(points), numpy.inf)
        for cluster in clusters:
            best = numpy.minimum(best, box_reach(points, cluster["box"]))
        return best

    # reach every logic cell first, with the planned margin
    # A coarse grid of the bins keeps the distance matrix small at the top.
    coarse_bins, coarse_weight = binned(logic / 3.0)
    coarse_bins = coarse_bins * 3.0
    reached = cover(coarse_bins, coarse_weight, args.reach - 2.2, args.clusters, "reach")
    if nearest(logic).max() > args.reach:
        far = logic[int(numpy.argmax(nearest(logic)))]
        fail(f"{reached} clusters leave a logic cell at ({far[0]:.1f}, {far[1]:.1f}) {nearest(logic).max():.1f} um from the nearest, "
             f"over {args.reach} um; candidates rejected: {rejected}")
    print(f"spare_plan: {reached} clusters reach every logic cell within {nearest(logic).max():.1f} um")

    # then the fix regions
    focus_count = min(round(args.clusters * args.focus_share), args.clusters - len(clusters))
    placed_focus = cover(focus_bins, focus_weight, args.focus_reach, focus_count, "fix region")
    print(f"spare_plan: {placed_focus} clusters in the fix regions")

    # then spread the rest: a cluster beside the logic bin farthest from any
    while len(clusters) < args.clusters:
        far = nearest(logic_bins)
        for bin_index in numpy.argsort(-far, kind="stable"):
            point = logic_bins[bin_index]
            distance = numpy.abs(grid[:, 0] - point[0]) + numpy.abs(grid[:, 1] - point[1])
            distance[~available] = numpy.inf
            done = False
            for index in numpy.argsort(distance, kind="stable")[:40]:
                if not numpy.isfinite(distance[index]):
                    break
                if try_place(index, "spread"):
                    retire(clusters[-1]["box"], 4.0)
                    done = True
                    break
                available[index] = False
            if done:
                break
        else:
            fail(f"no room for cluster {len(clusters) + 1} of {args.clusters}")

    # name the clusters from south-west to north-east
    clusters.sort(key=lambda cluster: (round(cluster["box"][1], 2), cluster["box"][0]))
    digits = 2 if args.clusters <= 100 and args.level == "frl_lane" else 3
    removed = []
    for number, cluster in enumerate(clusters):
        cluster["name"] = f"c{number:0{digits}d}"
        for role, master, x, y, width in cluster["cells"]:
            removed += spans.fills_under(y, x, x + width)
    removed = sorted(set(removed))
    worst = nearest(logic)
    farthest = int(numpy.argmax(worst))

    # write the edits for the router
    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/spare_plan.py from {args.def_file} and {args.place_def}, do not edit\n")
        out.write("set spare_removed {\n")
        for name in removed:
            out.write(f"  {{{name}}}\n")
        out.write("}\nset spare_cells {\n")
        for cluster in clusters:
            for role, master, x, y, width in cluster["cells"]:
                orient = spans.orient[y]
                out.write(f"  {{spare_{cluster['name']}_{role} {master} {x} {y} {orient} {cluster['name']}}}\n")
        out.write("}\nset spare_nets {\n")
        for cluster in clusters:
            name = cluster["name"]
            for tie, pin, column in (("tielo", "L", 2), ("tiehi", "H", 3)):
                loads = " ".join(f"{{spare_{name}_{role} {load}}}" for role, master, *pins in CLUSTER for load in pins[column - 2])
                suffix = "lo" if tie == "tielo" else "hi"
                out.write(f"  {{spare_{name}_{suffix} spare_{name}_{tie} {pin} {{{loads}}}}}\n")
        out.write("}\n")

    # report the plan
    with open(args.report, "w") as out:
        out.write(f"# generated by scripts/spare_plan.py from {args.def_file}, do not edit\n")
        out.write(f"clusters {len(clusters)}\n")
        out.write(f"spare_cells {len(clusters) * len(CLUSTER)}\n")
        out.write(f"fill_removed {len(removed)}\n")
        out.write(f"logic_cells {len(logic)}\n")
        out.write(f"channel_cells_exempt {exempt}\n")
        out.write(f"largest_reach_um {worst.max():.2f}\n")
        out.write(f"farthest_cell_um {logic[farthest][0]:.2f} {logic[farthest][1]:.2f}\n")
        for kind in ("reach", "fix region", "spread"):
            out.write(f"clusters_{kind.replace(' ', '_')} {sum(1 for cluster in clusters if cluster['kind'] == kind)}\n")
        out.write(f"candidates_without_room {rejected['room']}\n")
        out.write(f"candidates_on_dense_rows {rejected['density']}\n")
        out.write(f"candidates_near_congestion {rejected['hot']}\n")
        out.write(f"candidates_near_clusters {rejected['spacing']}\n")
        out.write(f"congested_gcells {len(hot)}\n")
        for cluster in clusters:
            left, bottom, right, top = cluster["box"]
            out.write(f"cluster {cluster['name']} {cluster['kind'].replace(' ', '_')} {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}\n")
    print(f"spare_plan: {len(clusters)} clusters, {len(clusters) * len(CLUSTER)} spare cells, {len(removed)} fill and decap cells give way, "
          f"largest reach {worst.max():.1f} um")
    print(f"spare_plan: wrote {args.tcl} and {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
