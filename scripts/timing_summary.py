#!/usr/bin/env python3
"""Flat timing summary"""

import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("kankan_frl", "frl_lane")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def read_session(folder):
    rows = defaultdict(list)
    for line in (folder / "results.tsv").read_text().splitlines():
        fields = line.split("\t")
        rows[fields[0]].append(fields[1:])
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parts = ("timing", "arrival")
    if len(sys.argv) == 4 and sys.argv[2] == "--only" and sys.argv[3] in parts:
        parts = (sys.argv[3],)
    elif len(sys.argv) != 2:
        sys.exit("usage: timing_summary.py REPORT_DIR [--only timing|arrival]")
    root = Path(sys.argv[1])
    misses = []
    kinds = []
    sessions = {}

    # Read every session, and fail on one that is missing or cut short
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}"
                path = root / name / "results.tsv"
                if not path.exists():
                    misses.append(f"{name}: no results in {path}")
                    kinds.append("both")
                    continue
                rows = read_session(root / name)
                if not rows["verdict"]:
                    misses.append(f"{name}: the session ended early, see its log")
                    kinds.append("both")
                for kind, text in rows["miss"]:
                    misses.append(f"{name}: {text}")
                    kinds.append(kind)
                if rows["verdict"] and rows["verdict"][0][0] != "PASS" and not rows["miss"]:
                    misses.append(f"{name}: the session reports {rows['verdict'][0][1]} misses, see its log")
                    kinds.append("both")
                sessions[name] = rows
    print(f"timing_summary: {len(sessions)} sessions read from {root}")

    # Slack, parasitics and resources of each session
    print("\nSlack in ps, with parasitics and resources")
    rows = []
    for name, data in sessions.items():
        slack = {row[0]: row[1:] for row in data["slack"]}
        for check in ("setup", "hold"):
            if check not in slack:
                misses.append(f"{name}: no {check} slack")
                kinds.append("timing")
            elif float(slack[check][0]) < 0:
                misses.append(f"{name}: {check} WNS {slack[check][0]} ps on {slack[check][2]} endpoints")
                kinds.append("timing")
        setup = slack.get("setup", ["-"] * 3)
        hold = slack.get("hold", ["-"] * 3)
        parasitics = (data["parasitics"] or [["-"] * 4])[0]
        resources = (data["resources"] or [["-", "-"]])[0]
        verdict = (data["verdict"] or [["ENDED EARLY"]])[0][0]
        rows.append([name, *setup, *hold, parasitics[1], parasitics[0], *resources, verdict])
    table(["session", "setup WNS", "TNS", "failing", "hold WNS", "TNS", "failing",
           "unannotated", "SPEF warnings", "time s", "peak MB", "verdict"], rows)

    # Worst paths across a partition boundary
    print("\nWorst paths across a partition boundary, in ps")
    rows = []
    for name, data in sessions.items():
        for check in ("setup", "hold"):
            crossing = [row for row in data["crossing"] if row[0] == check]
            for row in crossing[:3]:
                rows.append([name, check, row[1], f"{row[2]} -> {row[3]}"])
    if rows:
        table(["session", "check", "slack", "path"], rows)

    # Mean clock arrival at each level's own flip-flops, which every port budget counts from
    print("\nMean clock arrival that the port budgets count from, in ps")
    rows = []
    for name, data in sessions.items():
        restated = int(data["restated"][0][0]) if data["restated"] else 0
        if not restated:
            misses.append(f"{name}: no port delay re-stated against the mean clock arrival")
            kinds.append("timing")
        for clock, count, early, mean, late in data["mean_arrival"]:
            rows.append([name, clock, count, early, mean, late, restated])
    table(["session", "clock", "flip-flops", "early", "mean", "late", "delays re-stated"], rows)

    # Worst paths at the lane ports and at every port, whose budgets are in the constraints
    rows = []
    for name, data in sessions.items():
        for ports, check, slack, start, end in data["ports"]:
            rows.append([name, ports, check, slack, f"{start} -> {end}"])
    if rows:
        print("\nWorst paths at the ports, in ps")
        table(["session", "ports", "check", "slack", "path"], rows)

    # Paths inside each copy against the partition alone
    print("\nWorst slack inside each partition copy against the partition alone, in ps")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = sessions.get(f"kankan_frl.{mode}.{corner}")
            alone = sessions.get(f"frl_lane.{mode}.{corner}")
            if not flat or not alone:
                continue
            reference = {row[1]: float(row[2]) for row in alone["internal"] if row[0] == "frl_lane"}
            inside = defaultdict(dict)
            for scope, check, slack, *_ in flat["internal"]:
                inside[scope][check] = float(slack)
            if not inside:
                misses.append(f"kankan_frl.{mode}.{corner}: no path inside a partition copy")
                kinds.append("timing")
            for scope, checks in sorted(inside.items()):
                row = [f"{mode} {corner}", scope]
                for check in ("setup", "hold"):
                    if check in checks and check in reference:
                        row += [f"{checks[check]:.1f}", f"{reference[check]:.1f}", f"{checks[check] - reference[check]:+.1f}"]
                    else:
                        row += ["-", "-", "-"]
                        misses.append(f"kankan_frl.{mode}.{corner}: no {check} comparison for {scope}")
                        kinds.append("timing")
                rows.append(row)
    table(["mode", "copy", "setup flat", "alone", "change", "hold flat", "alone", "change"], rows)

    # Clock arrival at the port registers
    print("\nClock arrival at the port registers, in ps")
    rows = []
    for name, data in sessions.items():
        if ".func." not in name:
            continue
        if not data["arrival"]:
            misses.append(f"{name}: no clock arrival measured")
            kinds.append("arrival")
        for clock, group, count, low, mean, high in data["arrival_group"]:
            rows.append([name, clock, group, count, low, mean, high, f"{float(high) - float(low):.1f}", ""])
        for clock, count, mean in data["arrival_all"]:
            rows.append([name, clock, "every flip-flop", count, "", mean, "", "", ""])
        for clock, count, mean, offset, limit, outliers in data["arrival"]:
            rows.append([name, clock, "insertion delay", count, "", mean, "", "", f"{offset} (at most {limit})"])
    table(["session", "clock", "group", "registers", "min", "mean", "max", "skew", "furthest off the mean"], rows)

    # Verdict over every session, on the parts asked for
    print()
    misses = [text for text, kind in zip(misses, kinds) if kind in parts or kind == "both"]
    print(f"timing_summary: judging {' and '.join(parts)}")
    for text in misses:
        print(f"timing_summary: MISS {text}")
    if misses:
        print(f"timing_summary: FAIL, {len(misses)} misses")
        return 1
    print("timing_summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
