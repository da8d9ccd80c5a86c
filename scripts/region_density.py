#!/usr/bin/env python3
"""Placement density of the top's band, strips and channels"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Cells that are not logic
SKIPPED = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def read_sizes(lef_files):
    """Return {macro: (width, height)} in um from LEF files."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    """Return the DEF's units, rows and placed components."""
    units = 1000.0
    rows = []
    components = []
    in_components = False
    pending = ""
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                site, x, y, count, step = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / units, y / units, (x + count * step) / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        components.append((name, master, int(x) / units, int(y) / units, orient))
                    pending = ""
    return units, rows, components


def spread(bins, edge, x, y, width, height):
    """Add a cell's area to the bins that it overlaps, each its share."""
    for column in range(int(x // edge), int((x + width) // edge) + 1):
        for row in range(int(y // edge), int((y + height) // edge) + 1):
            left = max(x, column * edge)
            right = min(x + width, (column + 1) * edge)
            bottom = max(y, row * edge)
            top = min(y + height, (row + 1) * edge)
            if right > left and top > bottom:
                bins[(column, row)] += (right - left) * (top - bottom)


def main():
    parser = argparse.ArgumentParser(description="placed cell area over row area in the top's regions")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", required=True, help="the partition's abstract")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--bin", type=float, action="append", default=[], help="bin edge in um for the band's spread (repeatable)")
    args = parser.parse_args()

    # Read the cell sizes and the layout
    lefs = sorted(glob.glob(os.path.join(args.platform_dir, "lef", "*.lef"))) + [args.block_lef]
    sizes = read_sizes(lefs)
    units, rows, components = read_def(args.def_file)
    row_height = 0.27
    print(f"region_density: {len(components)} components, {len(rows)} rows in {args.def_file}")

    # Find the partitions and the regions around them
    blocks = [(x, y, x + sizes[m][0], y + sizes[m][1]) for _, m, x, y, _ in components if m == "frl_lane"]
    if len(blocks) != 8:
        print(f"region_density: FAIL, expected 8 partitions, found {len(blocks)}")
        return 1
    west = min(b[0] for b in blocks)
    east = max(b[2] for b in blocks)
    array_top = max(b[3] for b in blocks)
    columns = sorted({b[0] for b in blocks})
    column_gap = (min(b[2] for b in blocks if b[0] == columns[0]), columns[1])

    def region(x, y):
        if y >= array_top:
            return "band"
        if x < west:
            return "west strip"
        if x >= east:
            return "east strip"
        if column_gap[0] <= x < column_gap[1]:
            return "column channel"
        return "row channels"

    # Add up the row area of each region, a site at a time per row span
    row_area = defaultdict(float)
    bins = {edge: defaultdict(float) for edge in args.bin}
    bin_rows = {edge: defaultdict(float) for edge in args.bin}
    for x0, y, x1 in rows:
        step = 0.054 * 20
        x = x0
        while x < x1 - 1e-9:
            width = min(step, x1 - x)
            name = region(x + width / 2, y + row_height / 2)
            row_area[name] += width * row_height
            if name == "band":
                for edge in args.bin:
                    spread(bin_rows[edge], edge, x, y - array_top, width, row_height)
            x += width

    # Add up the logic cell area of each region
    cell_area = defaultdict(float)
    counts = defaultdict(int)
    unknown = set()
    for name, master, x, y, orient in components:
        if master == "frl_lane" or SKIPPED.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        where = region(x + width / 2, y + height / 2)
        cell_area[where] += width * height
        counts[where] += 1
        if where == "band":
            for edge in args.bin:
                spread(bins[edge], edge, x, y - array_top, width, height)
    if unknown:
        print(f"region_density: FAIL, no LEF size for {sorted(unknown)[:5]}")
        return 1

    # Report each region, then the band's spread over bins
    print(f"region_density: band above y {array_top:.2f}, strips west of x {west:.2f} and east of x {east:.2f}")
    print(f"{'region':16s} {'cells':>7s} {'cell um2':>10s} {'row um2':>10s} {'density':>8s}")
    for name in ("band", "west strip", "east strip", "row channels", "column channel"):
        area = row_area.get(name, 0.0)
        share = 100.0 * cell_area[name] / area if area else 0.0
        print(f"{name:16s} {counts[name]:7d} {cell_area[name]:10.1f} {area:10.1f} {share:7.1f}%")
    for edge in args.bin:
        shares = sorted(100.0 * bins[edge][key] / bin_rows[edge][key] for key in bin_rows[edge]
                        if bin_rows[edge][key] >= 0.5 * edge * edge)
        if not shares:
            continue
        pick = lambda q: shares[min(len(shares) - 1, int(q * len(shares)))]
        over = sum(1 for s in shares if s >= 80.0)
        print(f"band in {edge:g} um bins: {len(shares)} bins, median {pick(0.5):.1f}%, 10th {pick(0.1):.1f}%, "
              f"90th {pick(0.9):.1f}%, max {shares[-1]:.1f}%, {over} at 80% or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
