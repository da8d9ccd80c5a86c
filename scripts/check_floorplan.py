#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PARTITION = "frl_lane"
TOP = "kankan_frl"
SRAM = "fakeregfile_128x64"

# targets of the specification
TARGETS = {
    PARTITION: {"utilization": 54.0, "tolerance": 3.0, "ratio": (2.0, 2.3),
                "chains": 4, "top_layer": "M6"},
    TOP: {"ratio": (0.9, 1.1), "channel": 12.0, "chains": 8, "top_layer": "M7",
          "partitions": 8},
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = {"A": "Y", "D": "Q"}


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\" ")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    sizes.setdefault("class:" + macro, words[1])
    return sizes


def statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {},
              "special_layers": set()}
    design["dbu"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    dbu = design["dbu"]
    points = [float(value) / dbu for value in
              re.search(r"DIEAREA\s+(.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site_width, site_height = sizes.get(match.group(1), (0.054, 0.27))
        x, y, count, rows, step_x, step_y = (int(value) for value in match.groups()[1:])
        right = x / dbu + (count * step_x / dbu if step_x else site_width)
        top = y / dbu + (rows * step_y / dbu if step_y else site_height)
        design["rows"].append((x / dbu, y / dbu, right, top))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for item in statements(section.group(1) if section else ""):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for item in statements(section.group(1) if section else ""):
        match = re.match(r"-\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        design["pins"][unescape(match.group(1))] = {
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for item in statements(section.group(1) if section else ""):
        if "PLACEMENT" not in item or "SOFT" in item or "PARTIAL" in item:
            continue
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            design["blockages"].append(tuple(int(value) / dbu for value in rect.groups()))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for item in statements(section.group(1) if section else ""):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        head, _, routing = match.group(2).partition("+")
        connections = [(unescape(inst), unescape(pin)) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", routing))
        design["nets"][unescape(match.group(1))] = {"connections": connections, "layers": layers}

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", section.group(1)))
    return design


def read_abstract(path):
    """Pins and outline of a level's abstract, in the form that read_def gives."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    design = {"die": (0.0, 0.0, float(size.group(1)), float(size.group(2))), "pins": {}}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        rects = [tuple(float(value) for value in rect.groups()) for rect in
                 re.finditer(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", match.group(2))]
        if not rects:
            continue
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        design["pins"][unescape(match.group(1))] = {
            "location": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
            "layer": None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return design


def box_of(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def contains(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 0.001
            and min(first[3], second[3]) - max(first[1], second[1]) > 0.001)


def pin_side(location, die):
    x, y = location
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


def trace_chains(design, chains):
    """Follow each scan_in port through scan flops to a scan_out port."""
    loads = {}
    pin_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            loads.setdefault(name, []).append((inst, pin))
            pin_net[(inst, pin)] = name
    components = design["components"]

    def next_hop(net):
        # search through buffers, inverters and latches for the next scan input
        frontier = [net]
        seen = set()
        for _ in range(64):
            following = []
            for current in frontier:
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return "end", None
                    if pin == "SI" and master.startswith("SDFH"):
                        return "flop", pin_net.get((inst, "QN"))
                    if master == PARTITION and pin.startswith("scan_in"):
                        return "flop", pin_net.get((inst, pin.replace("scan_in", "scan_out")))
                    output = None
                    if pin in PASS_THROUGH and re.match(r"(BUF|HB|DLL)", master):
                        output = pin_net.get((inst, PASS_THROUGH[pin]))
                    elif pin == "A" and master.startswith("INV"):
                        output = pin_net.get((inst, "Y"))
                    if output and output not in seen:
                        following.append(output)
            frontier = following
        return None, None

    lengths = []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        kind = None
        visited = set()
        while net and net not in visited:
            visited.add(net)
            kind, net = next_hop(net)
            if kind == "flop":
                length += 1
        lengths.append(length if kind == "end" else None)
    return lengths


def check(level, def_path, settings_path, platform_dir, block_lef):
    failures = []
    notes = []
    targets = TARGETS[level]
    print(f"check_floorplan: {level}: {def_path}")
    if not os.path.exists(def_path):
        return [f"no placed layout at {def_path}"], notes
    settings = read_settings(settings_path)
    lefs = [os.path.join(platform_dir, "lef", name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += sorted(glob.glob(os.path.join(platform_dir, "lef", "fake*.lef")))
    if level == TOP:
        lefs.append(block_lef)
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        return [f"missing LEF {path}" for path in missing], notes
    sizes = read_lef_sizes(lefs)
    design = read_def(def_path, sizes)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]

    # withdrawn memory
    for name, component in components.items():
        if "256x64" in component["master"]:
            failures.append(f"instance {name} is a withdrawn 256x64 memory ({component['master']})")

    # outline
    ratio = width / height
    low, high = targets["ratio"]
    notes.append(f"die {width:.2f} x {height:.2f} um, width over height {ratio:.2f}")
    if not low <= ratio <= high:
        failures.append(f"outline ratio {ratio:.2f} outside {low} to {high}")

    # settings of the flow
    top_layer = settings.get("top_layer")
    if top_layer != targets["top_layer"]:
        failures.append(f"setting top_layer is {top_layer}, the plan routes up to {targets['top_layer']}")
    signal = settings.get("signal_layers", "")
    if signal.split("-")[-1] != targets["top_layer"]:
        failures.append(f"setting signal_layers {signal} does not end at {targets['top_layer']}")
    if settings.get("scan_chains") != str(targets["chains"]):
        failures.append(f"setting scan_chains is {settings.get('scan_chains')}, the plan has {targets['chains']}")

    # routing layers of pins and wires
    limit = layer_index(targets["top_layer"])
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL" and layer_index(pin["layer"]) > limit:
            failures.append(f"pin {name} on {pin['layer']}, above {targets['top_layer']}")
    for name, net in design["nets"].items():
        high_layers = [layer for layer in net["layers"] if layer_index(layer) > limit]
        if high_layers:
            failures.append(f"net {name} routed on {', '.join(sorted(high_layers))}")
            break
    if level == PARTITION and any(layer_index(layer) > limit for layer in design["special_layers"]):
        failures.append(f"power grid uses layers above {targets['top_layer']}: {sorted(design['special_layers'])}")

    # keep-outs around every block
    blocks = {name: component for name, component in components.items()
              if sizes.get("class:" + component["master"]) == "BLOCK"}
    for name, component in blocks.items():
        if component["location"] is None:
            failures.append(f"block {name} is not placed")
            continue
        box = box_of(component, sizes)
        halo = (box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5)
        clipped = (max(halo[0], die[0]), max(halo[1], die[1]), min(halo[2], die[2]), min(halo[3], die[3]))
        rows = [row for row in design["rows"] if overlap(row, clipped)]
        covered = any(contains(blockage, clipped, 0.6) for blockage in design["blockages"])
        if not covered and rows:
            failures.append(f"block {name} has no keep-out: rows reach within 0.5 um and no placement blockage covers it")

    # chains
    lengths = trace_chains(design, targets["chains"])
    # The spare flops of release 1.4 stay out of the chains, with their pins tied
    scan_flops = sum(1 for name, component in components.items() if component["master"].startswith("SDFH") and not name.startswith("spare_"))
    spare_flops = sum(1 for name, component in components.items() if component["master"].startswith("SDFH") and name.startswith("spare_"))
    if spare_flops:
        notes.append(f"{spare_flops} spare flops outside the chains")
    stitched = [length for length in lengths if length]
    if not stitched and scan_flops and def_path.endswith("floorplan.def"):
        notes.append(f"{scan_flops} scan flops, chains not stitched yet")
    else:
        notes.append(f"scan chains: {lengths}")
        if len(stitched) != targets["chains"]:
            failures.append(f"{len(stitched)} complete scan chains, the plan has {targets['chains']}")
        elif level == PARTITION and sum(stitched) != scan_flops:
            failures.append(f"chains hold {sum(stitched)} of {scan_flops} scan flops")
    if level == PARTITION:
        check_partition(design, sizes, settings, targets, failures, notes)
    else:
        check_top(design, sizes, targets, failures, notes)
    return failures, notes


def check_partition(design, sizes, settings, targets, failures, notes):
    die = design["die"]
    components = design["components"]
    if not design["rows"]:
        failures.append("no rows")
        return
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))

    # utilization: cells, taps and macros over the core
    used = 0.0
    for name, component in components.items():
        if component["master"] not in sizes:
            failures.append(f"no LEF size for {component['master']}")
            return
        width, height = sizes[component["master"]]
        if not re.match(r"(FILLER|DECAP)", component["master"]):
            used += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    notes.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1f}%")
    target = targets["utilization"]
    if abs(utilization - target) > targets["tolerance"]:
        failures.append(f"utilization {utilization:.1f}% outside {target} +- {targets['tolerance']}")
    if settings.get("utilization") != f"{target:g}":
        failures.append(f"setting utilization is {settings.get('utilization')}, the plan has {target:g}")

    # SRAMs: two, south edge, middle, pins facing each other
    srams = sorted((component["location"][0], name, component) for name, component in components.items()
                   if component["master"] == SRAM and component["location"])
    if len(srams) != 2:
        failures.append(f"{len(srams)} placed {SRAM}, the plan has 2")
    else:
        (_, west_name, west), (_, east_name, east) = srams
        if west["orient"] != "FN" or east["orient"] != "N":
            failures.append(f"SRAM orientations {west_name} {west['orient']}, {east_name} {east['orient']}: "
                            "the plan has the west one mirrored (FN) and the east one R0 (N), pins facing")
        for name, component in ((west_name, west), (east_name, east)):
            box = box_of(component, sizes)
            if box[1] - core[1] > 0.5:
                failures.append(f"SRAM {name} is {box[1] - core[1]:.2f} um above the south edge of the core")
        middle = (die[0] + die[2]) / 2
        gap = (box_of(west, sizes)[2], box_of(east, sizes)[0])
        if not gap[0] < middle < gap[1]:
            failures.append(f"SRAM gap {gap[0]:.2f} to {gap[1]:.2f} um does not hold the middle {middle:.2f} um")
        notes.append(f"SRAMs {west_name} {west['orient']}, {east_name} {east['orient']}, gap {gap[1] - gap[0]:.2f} um")

    # pin sides
    width = die[2] - die[0]
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["location"] is None:
            continue
        side = pin_side(pin["location"], die)
        if name.startswith("rx_"):
            expected = "west"
        elif name.startswith("tx_"):
            expected = "east"
        else:
            expected = "north"
        if side != expected:
            failures.append(f"pin {name} on the {side} edge, planned {expected}")
        elif expected == "north" and abs(pin["location"][0] - (die[0] + die[2]) / 2) > width / 4:
            failures.append(f"pin {name} at x {pin['location'][0]:.2f} um, not near the middle of the north edge")


def check_top(design, sizes, targets, failures, notes):
    die = design["die"]
    lanes = {}
    for name, component in design["components"].items():
        if component["master"] == PARTITION:
            match = re.search(r"(\d+)$", name)
            if match and component["location"]:
                lanes[int(match.group(1))] = (name, component, box_of(component, sizes))
    if sorted(lanes) != list(range(targets["partitions"])):
        failures.append(f"placed partitions {sorted(lanes)}, the plan has lanes 0 to {targets['partitions'] - 1}")
        return

    # orientation, columns and rows
    for lane, (name, component, box) in lanes.items():
        if component["orient"] != "N":
            failures.append(f"partition {name} is {component['orient']}, the plan places every partition R0 (N)")
    rows = targets["partitions"] // 2
    for row in range(rows):
        west, east = lanes[2 * row][2], lanes[2 * row + 1][2]
        if not west[2] <= east[0]:
            failures.append(f"lane {2 * row} is not west of lane {2 * row + 1}")
        channel = east[0] - west[2]
        if channel > targets["channel"]:
            failures.append(f"channel of {channel:.2f} um between lanes {2 * row} and {2 * row + 1}")
        if row:
            above = lanes[2 * row - 2][2]
            channel = above[1] - max(west[3], east[3])
            if channel < 0:
                failures.append(f"row {row} is not below row {row - 1}")
            elif channel > targets["channel"]:
                failures.append(f"channel of {channel:.2f} um between rows {row - 1} and {row}")
            else:
                notes.append(f"row channel {row - 1}/{row}: {channel:.2f} um")

    # pin sides and lane order, each lane's pins beside its partition row
    row_spans = [(lanes[2 * row][2][1], lanes[2 * row][2][3]) for row in range(rows)]
    check_lane_order(design, row_spans, failures, notes)
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or pin["location"] is None:
            continue
        side = pin_side(pin["location"], die)
        if name.startswith("sb_") or name == "clk_sb":
            expected = "north"
        elif name.startswith("scan_") or name == "test_mode":
            expected = "south"
        else:
            continue
        if side != expected:
            failures.append(f"pin {name} on the {side} edge, planned {expected}")


def check_lane_order(design, row_spans, failures, notes):
    """Receive pins on the west edge and transmit pins on the east edge, lane 0 northmost."""
    die = design["die"]
    edges = {"rx": ("west", {}), "tx": ("east", {})}
    for name, pin in design["pins"].items():
        match = re.match(r"(rx|tx)_lane(\d+)_", name)
        if not match or pin["location"] is None:
            continue
        side, lanes = edges[match.group(1)]
        lane = int(match.group(2))
        y = pin["location"][1]
        if pin_side(pin["location"], die) != side:
            failures.append(f"pin {name} on the {pin_side(pin['location'], die)} edge, planned {side}")
            continue
        low, high = lanes.get(lane, (y, y))
        lanes[lane] = (min(low, y), max(high, y))

        # within the row of the lane's partition
        bottom, top = row_spans[lane // 2]
        if not bottom - 0.5 <= y <= top + 0.5:
            failures.append(f"pin {name} at y {y:.2f} um, outside row {lane // 2} ({bottom:.2f} to {top:.2f} um)")

    # every pin of lane N north of every pin of lane N+1
    for kind, (side, lanes) in edges.items():
        if sorted(lanes) != list(range(len(row_spans) * 2)):
            failures.append(f"{side} edge holds {kind} pins of lanes {sorted(lanes)}, the plan has 0 to {len(row_spans) * 2 - 1}")
            continue
        order = sorted(lanes, key=lambda lane: -lanes[lane][1])
        notes.append(f"{side} edge, north to south: " + ", ".join(
            f"{kind}_lane{lane} {lanes[lane][1]:.1f}-{lanes[lane][0]:.1f}" for lane in order))
        for lane in range(len(lanes) - 1):
            if lanes[lane][0] <= lanes[lane + 1][1]:
                failures.append(f"lane order on the {side} edge: {kind}_lane{lane} pins reach down to y {lanes[lane][0]:.2f} um, "
                                f"{kind}_lane{lane + 1} pins up to y {lanes[lane + 1][1]:.2f} um, lane {lane} must lie north")


def planned_rows(settings, block_lef, count):
    """Row spans of the partitions as the top's floorplan places them."""
    width, height = read_lef_sizes([block_lef])[PARTITION]
    margin, gap = float(settings["core_margin"]), float(settings["row_gap"])
    spans = []
    for row in range(count):
        y = 0.048 * round((margin + (count - 1 - row) * (height + gap) + gap) / 0.048)
        spans.append((y, y + height))
    return spans


def check_abstract(lef_path, settings_path, block_lef):
    failures = []
    notes = []
    print(f"check_floorplan: {TOP} abstract: {lef_path}")
    for path in (lef_path, settings_path, block_lef):
        if not os.path.exists(path):
            return [f"missing {path}"], notes
    design = read_abstract(lef_path)
    settings = read_settings(settings_path)
    rows = planned_rows(settings, block_lef, TARGETS[TOP]["partitions"] // 2)
    notes.append("rows: " + ", ".join(f"{row} at y {bottom:.2f}-{top:.2f}" for row, (bottom, top) in enumerate(rows)))
    check_lane_order(design, rows, failures, notes)
    return failures, notes


def self_test(platform_dir):
    case = os.path.join(ROOT, "tests", "cases", "floorplan_bad")
    print(f"check_floorplan: self-test on {case}")
    failures, notes = check(PARTITION, os.path.join(case, "place.def"), os.path.join(case, "setup.tcl"),
                            platform_dir, "")
    for line in failures:
        print(f"  expected failure: {line}")
    wanted = ["256x64", "outline ratio", "no keep-out", "setting top_layer", "orientations", "pin rx_valid[0]",
              "complete scan chains", "utilization"]
    absent = [word for word in wanted if not any(word in line for line in failures)]
    if absent:
        print(f"check_floorplan: FAIL: the bad case was not caught for: {', '.join(absent)}")
        return 1
    print(f"check_floorplan: self-test passed, the bad case failed on all {len(wanted)} counts")
    return self_test_lane_order()


def self_test_lane_order():
    # The abstract of release 1.0 has the transmit lanes of each row swapped on the east edge
    case = os.path.join(ROOT, "tests", "cases", "lane_order_bad")
    print(f"check_floorplan: self-test on {case}")
    failures, notes = check_abstract(os.path.join(case, "kankan_frl.lef"),
                                     os.path.join(ROOT, "flow", TOP, "setup.tcl"),
                                     os.path.join(ROOT, "views", f"{PARTITION}.lef"))
    for line in notes:
        print(f"  {line}")
    for line in failures:
        print(f"  expected failure: {line}")
    wanted = [f"east edge: tx_lane{lane} pins reach down" for lane in (0, 2, 4, 6)]
    absent = [word for word in wanted if not any(word in line for line in failures)]
    extra = [line for line in failures if not any(word in line for word in wanted)]
    if absent or extra:
        print(f"check_floorplan: FAIL: lane order case, unseen: {absent}, unexpected: {extra}")
        return 1
    print(f"check_floorplan: self-test passed, the release 1.0 abstract failed on the {len(wanted)} swapped east pairs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=[PARTITION, TOP])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--block-lef", help="partition abstract for the top (default build/frl_lane/frl_lane.lef)")
    parser.add_argument("--lef", help="check the pins of the top's abstract instead of a placed DEF")
    parser.add_argument("--self-test", action="store_true", help="check that a bad layout fails")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    if args.self_test:
        return self_test(platform_dir)
    if args.lef:
        failures, notes = check_abstract(args.lef, args.settings or os.path.join(ROOT, "flow", TOP, "setup.tcl"),
                                         args.block_lef or os.path.join(ROOT, "build", PARTITION, f"{PARTITION}.lef"))
        for line in notes:
            print(f"  {line}")
        for line in failures:
            print(f"  FAIL: {line}")
        print(f"check_floorplan: {TOP} abstract: " + (f"FAIL ({len(failures)} problems)" if failures else "pass"))
        return 1 if failures else 0
    if args.level:
        levels = [args.level]
    else:
        # with no level: the self-test, the partition, and the top once it is placed
        if self_test(platform_dir):
            return 1
        levels = [PARTITION]
        if os.path.exists(os.path.join(ROOT, "build", TOP, "place.def")):
            levels.append(TOP)
    status = 0
    for level in levels:
        def_path = args.def_path or os.path.join(ROOT, "build", level, "place.def")
        settings = args.settings or os.path.join(ROOT, "flow", level, "setup.tcl")
        block_lef = args.block_lef or os.path.join(ROOT, "build", PARTITION, f"{PARTITION}.lef")
        failures, notes = check(level, def_path, settings, platform_dir, block_lef)
        for line in notes:
            print(f"  {line}")
        for line in failures:
            print(f"  FAIL: {line}")
        if failures:
            print(f"check_floorplan: {level}: FAIL ({len(failures)} problems)")
            status = 1
        else:
            print(f"check_floorplan: {level}: pass")
    return status


if __name__ == "__main__":
    sys.exit(main())
