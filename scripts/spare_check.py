#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import glob
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy

LEVELS = ("frl_lane", "kankan_frl")

# Cluster roles: master, pins on the cluster's tie nets, outputs left open
ROLES = {
    "dff0": ("SDFHx1_ASAP7_75t_R", {"CLK": "lo", "D": "lo", "SI": "lo", "SE": "lo"}, ["QN"]),
    "dff1": ("SDFHx1_ASAP7_75t_R", {"CLK": "lo", "D": "lo", "SI": "lo", "SE": "lo"}, ["QN"]),
    "nand0": ("NAND2x1_ASAP7_75t_R", {"A": "hi", "B": "hi"}, ["Y"]),
    "nand1": ("NAND2x1_ASAP7_75t_R", {"A": "hi", "B": "hi"}, ["Y"]),
    "nor0": ("NOR2x1_ASAP7_75t_R", {"A": "hi", "B": "hi"}, ["Y"]),
    "nor1": ("NOR2x1_ASAP7_75t_R", {"A": "hi", "B": "hi"}, ["Y"]),
    "inv0": ("INVx1_ASAP7_75t_R", {"A": "lo"}, ["Y"]),
    "inv1": ("INVx1_ASAP7_75t_R", {"A": "lo"}, ["Y"]),
    "aoi": ("AOI21x1_ASAP7_75t_R", {"A1": "hi", "A2": "hi", "B": "hi"}, ["Y"]),
    "oai": ("OAI21x1_ASAP7_75t_R", {"A1": "hi", "A2": "hi", "B": "hi"}, ["Y"]),
    "xor": ("XOR2x1_ASAP7_75t_R", {"A": "hi", "B": "hi"}, ["Y"]),
    "buf": ("BUFx2_ASAP7_75t_R", {"A": "lo"}, ["Y"]),
    "tielo": ("TIELOx1_ASAP7_75t_L", {"L": "lo"}, []),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", {"H": "hi"}, []),
}

# Cells without logic, by instance name or by master
PHYSICAL_NAME = re.compile(r"^(FILLER_|FILL_1_4_|TAPCELL|PHY_EDGE)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*[^\s()]+\s+[^\s()]+\s*\))*)\s*(\+|$)")
PAIR = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
ROTATED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def say(text):
    print(f"spare_check: {text}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def read_masters(lef_files):
    """Return {master: (width, height, class)} in um from LEF files."""
    masters = {}
    for path in lef_files:
        name = None
        size = None
        kind = ""
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, size, kind = words[1], None, ""
                elif name and not kind and words[:1] == ["CLASS"] and len(words) >= 2:
                    kind = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and len(words) == 2 and words == ["END", name]:
                    if size:
                        masters[name] = (size[0], size[1], kind)
                    name = None
    return masters


def split_def(text, path):
    """Cut a DEF into the text before, inside and after its COMPONENTS and NETS sections.

    Statements are kept with their own text, so that a copy joins back to the same bytes.
    """
    parts = {}
    position = 0
    pieces = []
    for section in ("COMPONENTS", "NETS"):
        start = re.compile(rf"^{section}\s+(\d+)\s*;[^\n]*\n", re.M).search(text, position)
        if not start:
            raise Failure(f"{path} has no {section} section")
        end = re.compile(rf"^END {section}\b", re.M).search(text, start.end())
        if not end:
            raise Failure(f"{path} has no END {section}")
        pieces.append(text[position:start.start()])
        body = text[start.end():end.start()].split(";")
        if body[-1].strip():
            raise Failure(f"{path}: text after the last statement of {section}: {body[-1].strip()[:60]}")
        parts[section] = (int(start.group(1)), body[:-1], body[-1])
        position = end.start()
    pieces.append(text[position:])
    return pieces, parts


def join_def(pieces, parts):
    """Join a DEF cut by split_def, with each section's count renewed."""
    out = [pieces[0]]
    for index, section in enumerate(("COMPONENTS", "NETS")):
        _, statements, rest = parts[section]
        out.append(f"{section} {len(statements)} ;\n")
        out.append(";".join(statements + [rest]))
        out.append(pieces[index + 1])
    return "".join(out)


class Layout:
    """Components and the nets that touch spare cells, read from a DEF."""

    def __init__(self, path, keep_text=False):
        started = time.time()
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {path}: {error}")
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
        if not design or not units:
            raise Failure(f"{path} has no DESIGN or UNITS line")
        self.design = design.group(1)
        self.units = float(units.group(1))
        pieces, parts = split_def(text, path)
        del text
        if keep_text:
            self.pieces, self.parts = pieces, parts

        # Components, each with its placement
        count, statements, _ = parts["COMPONENTS"]
        if len(statements) != count:
            raise Failure(f"{path} declares {count} components and holds {len(statements)}")
        self.components = {}
        for statement in statements:
            match = COMPONENT.match(statement)
            if not match:
                raise Failure(f"unparsed component in {path}: {statement.strip()[:80]}")
            name, master, rest = match.groups()
            if name in self.components:
                raise Failure(f"component {name} appears twice in {path}")
            place = PLACEMENT.search(rest)
            origin = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            self.components[name] = (master, origin)

        # Nets: where each spare pin is, and the pins of every net that holds one
        count, statements, _ = parts["NETS"]
        if len(statements) != count:
            raise Failure(f"{path} declares {count} nets and holds {len(statements)}")
        self.pin_nets = defaultdict(list)
        self.net_pins = {}
        self.first_logic_net = None
        for statement in statements:
            match = NET_HEAD.match(statement)
            if not match:
                raise Failure(f"unparsed net in {path}: {statement.strip()[:80]}")
            net, connections = match.group(1), match.group(2)
            if "spare_" not in connections and not net.startswith("spare_"):
                if self.first_logic_net is None and connections.count("(") >= 2:
                    self.first_logic_net = net
                continue
            pins = PAIR.findall(connections)
            self.net_pins[net] = pins
            for instance, pin in pins:
                if instance.startswith("spare_"):
                    self.pin_nets[(instance, pin)].append(net)
        say(f"read {len(self.components)} components and {count} nets of {self.design} in {time.time() - started:.1f} s")


def box_of(origin, size, units):
    x, y, orient = origin
    width, height = (size[1], size[0]) if orient in ROTATED else (size[0], size[1])
    return x / units, y / units, x / units + width, y / units + height


def channel_exemption(layout, masters):
    """Return a test for the top's channels between partitions, as the density report draws them."""
    blocks = [box_of(origin, masters[master], layout.units) for master, origin in layout.components.values()
              if master == "frl_lane" and origin]
    if len(blocks) != 8:
        raise Failure(f"expected 8 placed partitions at the top, found {len(blocks)}")
    west = min(b[0] for b in blocks)
    east = max(b[2] for b in blocks)
    array_top = max(b[3] for b in blocks)
    array_bottom = min(b[1] for b in blocks)
    columns = sorted({b[0] for b in blocks})
    if len(columns) < 2:
        raise Failure("the partitions stand in one column, so the top has no column channel")
    gap = (min(b[2] for b in blocks if b[0] == columns[0]), columns[1])
    say(f"channels: y {array_bottom:.2f} to {array_top:.2f} between x {west:.2f} and {east:.2f}, column channel x {gap[0]:.2f} to {gap[1]:.2f}")

    # Exempt the column channel and the row channels between the partitions
    # The strip south of the array is an edge strip, not a channel, so its cells must be reached.
    def exempt(x, y):
        return array_bottom <= y < array_top and west <= x < east
    exempt.array_top = array_top
    return exempt


def sort_cells(layout, masters, level):
    """Split the components into spare cells and logic cells; return them with the count of exempt cells."""
    spares = {}
    logic = []
    exempt = 0
    missing = set()
    unplaced = []
    for master, _ in layout.components.values():
        if master not in masters:
            missing.add(master)
    if missing:
        raise Failure(f"no LEF gives {plural(len(missing), 'master')}, among them {', '.join(sorted(missing)[:4])}")
    in_channel = channel_exemption(layout, masters) if level == "kankan_frl" else None
    for name, (master, origin) in layout.components.items():
        if PHYSICAL_NAME.match(name) or PHYSICAL_MASTER.match(master):
            continue
        if origin is None:
            unplaced.append(name)
            continue
        if name.startswith("spare_"):
            spares[name] = (master, origin)
            continue
        if masters[master][2] == "BLOCK":
            continue
        # Sum as the density report does, so that a cell on a channel's edge falls on the same side
        x, y, orient = origin
        width, height = masters[master][:2]
        if orient in ROTATED:
            width, height = height, width
        centre = (x / layout.units + width / 2, y / layout.units + height / 2)
        if in_channel and in_channel(*centre):
            exempt += 1
            continue
        logic.append((name, *centre))
    if unplaced:
        raise Failure(f"{plural(len(unplaced), 'cell')} not placed, among them {', '.join(unplaced[:4])}")
    if not spares:
        raise Failure("no spare cell in the layout")
    if not logic:
        raise Failure("no logic cell in the layout")
    return spares, logic, exempt


def cluster_boxes(spares, masters, units):
    """Return {cluster: box in um} around each cluster's cells, grouped by the second field of the name."""
    boxes = {}
    for name, (master, origin) in spares.items():
        fields = name.split("_")
        if len(fields) < 3 or not fields[1]:
            continue
        left, bottom, right, top = box_of(origin, masters[master], units)
        if fields[1] in boxes:
            b = boxes[fields[1]]
            boxes[fields[1]] = (min(b[0], left), min(b[1], bottom), max(b[2], right), max(b[3], top))
        else:
            boxes[fields[1]] = (left, bottom, right, top)
    return boxes


def nearest_clusters(points, boxes):
    """Return, for each point, the Manhattan distance to the nearest cluster box and that cluster's index."""
    edges = numpy.array(boxes, dtype=float)
    distance = numpy.empty(len(points))
    index = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 20000):
        part = points[start:start + 20000]
        dx = numpy.maximum(0, numpy.maximum(edges[None, :, 0] - part[:, None, 0], part[:, None, 0] - edges[None, :, 2]))
        dy = numpy.maximum(0, numpy.maximum(edges[None, :, 1] - part[:, None, 1], part[:, None, 1] - edges[None, :, 3]))
        total = dx + dy
        index[start:start + 20000] = total.argmin(axis=1)
        distance[start:start + 20000] = total.min(axis=1)
    return distance, index


def check_reach(logic, boxes, limit):
    names = sorted(boxes)
    points = numpy.array([(x, y) for _, x, y in logic])
    distance, index = nearest_clusters(points, [boxes[name] for name in names])
    worst = int(distance.argmax())
    far = int((distance > limit).sum())
    cell, x, y = logic[worst]
    return {
        "distance": distance,
        "nearest": [names[i] for i in index],
        "largest": float(distance[worst]),
        "cell": f"{cell} at ({x:.2f}, {y:.2f})",
        "cluster": names[index[worst]],
        "over": far,
        "problems": [f"{plural(far, 'logic cell')} over {limit:g} um from every cluster"] if far else [],
    }


def check_structure(layout, spares):
    """Return the structure's problems and the clusters found."""
    problems = []
    clusters = defaultdict(dict)

    # Roles and masters
    for name, (master, _) in sorted(spares.items()):
        fields = name.split("_", 2)
        if len(fields) != 3 or fields[2] not in ROLES or not fields[1]:
            problems.append(f"{name} ({master}) names no known role of a cluster")
            continue
        clusters[fields[1]][fields[2]] = name
        if master != ROLES[fields[2]][0]:
            problems.append(f"{name} is {master}, not {ROLES[fields[2]][0]}")
    for cluster, roles in sorted(clusters.items()):
        missing = [role for role in ROLES if role not in roles]
        if missing:
            problems.append(f"cluster {cluster} lacks {', '.join(missing)}")

    # Pins of each spare cell
    pins_of = defaultdict(dict)
    for (instance, pin), nets in layout.pin_nets.items():
        pins_of[instance][pin] = nets
    for cluster, roles in sorted(clusters.items()):
        for role, name in roles.items():
            _, ties, outputs = ROLES[role]
            for pin, tie in ties.items():
                want = f"spare_{cluster}_{tie}"
                nets = pins_of[name].get(pin, [])
                if nets != [want]:
                    problems.append(f"{name} {pin} is on {', '.join(nets) or 'no net'}, not on {want}")
            for pin in outputs:
                for net in pins_of[name].get(pin, []):
                    others = [p for p in layout.net_pins[net] if p != (name, pin)]
                    if others:
                        shown = ", ".join(f"{i} {p}" for i, p in others[:3])
                        problems.append(f"output {name} {pin} is on net {net} with {plural(len(others), 'other pin')} ({shown})")
            for pin, nets in pins_of[name].items():
                if pin not in ties and pin not in outputs:
                    problems.append(f"{name} {pin} is on {', '.join(nets)}, a pin that the spare convention leaves off")

    # Tie nets: exactly the cluster's own pins
    for cluster, roles in sorted(clusters.items()):
        for tie in ("lo", "hi"):
            net = f"spare_{cluster}_{tie}"
            if net not in layout.net_pins:
                problems.append(f"net {net} is missing")
                continue
            allowed = {(f"spare_{cluster}_{role}", pin) for role, (_, ties, _) in ROLES.items()
                       for pin, level in ties.items() if level == tie}
            others = [pair for pair in layout.net_pins[net] if pair not in allowed]
            if others:
                shown = ", ".join(f"{i} {p}" for i, p in others[:3])
                problems.append(f"net {net} also holds {plural(len(others), 'other pin')} ({shown})")
            if len(layout.net_pins[net]) != len(set(layout.net_pins[net])):
                problems.append(f"net {net} lists a pin twice")
    for net in sorted(layout.net_pins):
        match = re.fullmatch(r"spare_(.+)_(lo|hi)", net)
        if match and match.group(1) not in clusters:
            problems.append(f"net {net} belongs to no cluster")

    # Pins on unknown spare cells
    strays = sorted({instance for instance, _ in layout.pin_nets if instance not in spares})
    if strays:
        problems.append(f"nets name {plural(len(strays), 'spare cell')} that the layout lacks, among them {', '.join(strays[:3])}")
    return problems, clusters


def check(level, def_path, masters, limit, list_path=None, keep_text=False):
    """Check one layout; return the problems under 'read', 'reach' and 'structure', with what was read."""
    result = {"read": [], "reach": [], "structure": []}
    try:
        if level not in LEVELS:
            raise Failure(f"level {level} is none of {', '.join(LEVELS)}")
        say(f"reading {def_path}")
        layout = Layout(def_path, keep_text)
        if layout.design != level:
            raise Failure(f"{def_path} holds design {layout.design}, not {level}")
        spares, logic, exempt = sort_cells(layout, masters, level)
        boxes = cluster_boxes(spares, masters, layout.units)
        if not boxes:
            raise Failure(f"none of the {plural(len(spares), 'spare cell')} names a cluster")
    except Failure as error:
        result["read"].append(str(error))
        say(f"FAIL, {error}")
        return result

    # Reach from each logic cell's centre to the nearest cluster box
    say(f"{plural(len(boxes), 'cluster')}, {plural(len(spares), 'spare cell')}, {plural(len(logic), 'logic cell')} to reach"
        + (f", {exempt} in the channels between partitions exempt" if level == "kankan_frl" else ""))
    span = max(max(b[2] - b[0], b[3] - b[1]) for b in boxes.values())
    say(f"largest cluster box side {span:.2f} um")
    reach = check_reach(logic, boxes, limit)
    result["reach"] = reach["problems"]
    verdict = "FAIL" if reach["problems"] else "PASS"
    say(f"{verdict} reach: largest distance {reach['largest']:.2f} um, limit {limit:g} um, "
        f"from {reach['cell']} to cluster {reach['cluster']}" + (f", {reach['over']} cells over" if reach["over"] else ""))

    # Roles, masters and tie nets
    problems, clusters = check_structure(layout, spares)
    result["structure"] = problems
    for problem in problems[:20]:
        say(f"  {problem}")
    if len(problems) > 20:
        say(f"  and {len(problems) - 20} more")
    if problems:
        say(f"FAIL structure: {plural(len(problems), 'problem')} in {plural(len(clusters), 'cluster')}")
    else:
        say(f"PASS structure: {plural(len(clusters), 'cluster')} of {len(ROLES)} roles, inputs on their own tie nets, outputs open")

    # Hand-off list, only of a layout that passes
    if list_path:
        if result["reach"] or result["structure"]:
            if os.path.exists(list_path):
                os.remove(list_path)
                say(f"removed the old {list_path}")
            say("no list written for a failing layout")
        else:
            write_list(list_path, level, def_path, spares, layout.units)
    result.update(layout=layout, spares=spares, logic=logic, boxes=boxes, distance=reach["distance"], nearest=reach["nearest"])
    return result


def write_list(path, level, def_path, spares, units):
    rows = []
    for name, (master, (x, y, orient)) in spares.items():
        _, cluster, role = name.split("_", 2)
        rows.append((cluster, role, name, master, x / units, y / units, orient))
    rows.sort()
    with open(path, "w") as out:
        out.write("instance,cell,x_um,y_um,orient,cluster\n")
        for cluster, role, name, master, x, y, orient in rows:
            out.write(f"{name},{master},{x:.3f},{y:.3f},{orient},{cluster}\n")
    say(f"wrote {len(rows)} spare cells to {path}")


def failed(result):
    return any(result[key] for key in ("read", "reach", "structure"))


class Copy:
    """Edits on the cut text of a good layout, written out as a bad copy."""

    def __init__(self, layout):
        self.pieces = layout.pieces
        self.components = list(layout.parts["COMPONENTS"][1])
        self.nets = list(layout.parts["NETS"][1])
        self.tails = {section: layout.parts[section][2] for section in ("COMPONENTS", "NETS")}

    def drop_clusters(self, clusters):
        prefixes = tuple(f"spare_{cluster}_" for cluster in clusters)
        self.components = [s for s in self.components if not COMPONENT.match(s).group(1).startswith(prefixes)]
        kept = []
        for statement in self.nets:
            match = NET_HEAD.match(statement)
            pins = PAIR.findall(match.group(2))
            if not match.group(1).startswith(prefixes) and not (pins and all(i.startswith(prefixes) for i, _ in pins)):
                kept.append(statement)
        self.nets = kept
        return self

    def drop_component(self, name):
        self.components = [s for s in self.components if COMPONENT.match(s).group(1) != name]
        return self

    def move_pin(self, instance, pin, source=None, target=None):
        """Take a pin off its net and put it on another, either of them optional."""
        found = source is None
        for index, statement in enumerate(self.nets):
            net = NET_HEAD.match(statement).group(1)
            if net == source:
                statement, count = re.subn(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)", "", statement, count=1)
                found = count == 1
            if net == target:
                statement = re.sub(rf"^(\s*-\s+{re.escape(net)})", lambda match: f"{match[1]} ( {instance} {pin} )", statement, count=1)
            self.nets[index] = statement
        if not found:
            raise Failure(f"the self-test found no pin {instance} {pin} on {source}")
        return self

    def write(self, path):
        parts = {"COMPONENTS": (0, self.components, self.tails["COMPONENTS"]), "NETS": (0, self.nets, self.tails["NETS"])}
        path.write_text(join_def(self.pieces, parts))


def self_test(level, def_path, masters, limit, build):
    """Derive bad copies of a good layout and require the check to catch each."""
    say(f"self-test on {def_path}")
    good = check(level, def_path, masters, limit, keep_text=True)
    if failed(good):
        say("self-test FAIL, the good layout fails, so its copies prove nothing")
        return 1
    layout, boxes, logic = good["layout"], good["boxes"], good["logic"]
    names = sorted(boxes)
    if len(names) < 3:
        say(f"self-test FAIL, the good layout has {plural(len(names), 'cluster')}, and the cases need three")
        return 1

    # Pick the cluster nearest the centre of the logic, and two others
    middle = numpy.array([[numpy.mean([x for _, x, _ in logic]), numpy.mean([y for _, _, y in logic])]])
    _, index = nearest_clusters(middle, [boxes[name] for name in names])
    centre = names[int(index[0])]
    first, second = [name for name in names if name != centre][:2]
    say(f"centre of the logic ({middle[0][0]:.2f}, {middle[0][1]:.2f}), nearest cluster {centre}")

    # Pick a logic net for a spare output, and take the output off its own net if it has one
    logic_net = layout.first_logic_net
    if logic_net is None:
        say("self-test FAIL, no logic net with two pins to tie a spare output to")
        return 1
    output = (f"spare_{first}_dff0", "QN")
    own_net = (layout.pin_nets.get(output) or [None])[0]

    # Pick the top's clusters in the edge strips, whose cells no channel exempts
    strip_clusters = []
    if level == "kankan_frl":
        band_bottom = channel_exemption(layout, masters).array_top
        strip_clusters = [name for name in names if boxes[name][3] < band_bottom]
        if not strip_clusters:
            say("self-test FAIL, the good layout has no cluster below the band")
            return 1

    cases = [
        ("a", "centre_removed", f"cluster {centre} nearest the centre removed", "reach", None,
         lambda copy: copy.drop_clusters([centre])),
        ("a", "one_left", f"all clusters but {centre} removed", "reach", None,
         lambda copy: copy.drop_clusters([name for name in names if name != centre])),
        ("b", "output_on_logic", f"{output[0]} {output[1]} put on logic net {logic_net}", "structure", f"{output[0]} {output[1]}",
         lambda copy: copy.move_pin(*output, source=own_net, target=logic_net)),
        ("c", "input_moved", f"spare_{first}_nand0 A moved to spare_{second}_hi", "structure", f"spare_{first}_nand0 A",
         lambda copy: copy.move_pin(f"spare_{first}_nand0", "A", f"spare_{first}_hi", f"spare_{second}_hi")),
        ("d", "role_missing", f"spare_{first}_xor removed", "structure", f"cluster {first} lacks xor",
         lambda copy: copy.drop_component(f"spare_{first}_xor").move_pin(f"spare_{first}_xor", "A", f"spare_{first}_hi")
         .move_pin(f"spare_{first}_xor", "B", f"spare_{first}_hi")),
    ]

    if strip_clusters:
        cases.append(("e", "strips_bare", "every cluster below the band removed", "reach", None,
                      lambda copy: copy.drop_clusters(strip_clusters)))

    build.mkdir(parents=True, exist_ok=True)
    lines = []
    missed = 0
    for case, tag, title, wanted, clue, derive in cases:
        path = build / f"{level}_{case}_{tag}.def"
        say(f"self-test ({case}) {title}: writing {path}")
        derive(Copy(layout)).write(path)
        result = check(level, path, masters, limit)
        caught = [key for key in ("read", "reach", "structure") if result[key]]
        hits = [problem for problem in result[wanted] if clue is None or clue in problem]
        if hits:
            lines.append(f"self-test ({case}) {title}: caught by {wanted}, {hits[0]}")
        elif tag == "centre_removed" and not caught:
            # One cluster less usually stays within reach of its neighbours, so show that reach saw it go.
            seen = [number for number, nearest in enumerate(good["nearest"]) if nearest == centre]
            same = [cell for cell, *_ in result["logic"]] == [cell for cell, *_ in logic]
            before = good["distance"][seen]
            after = result["distance"][seen] if same else before
            if same and seen and after.mean() > before.mean():
                lines.append(f"self-test ({case}) {title}: within the limit, but its {len(seen)} cells moved from "
                             f"{before.mean():.2f} um on average (largest {before.max():.2f}) to "
                             f"{after.mean():.2f} um (largest {after.max():.2f}, good layout {good['distance'].max():.2f}); "
                             "the next copy stands for the case")
            else:
                missed += 1
                lines.append(f"self-test ({case}) {title}: NOT SEEN, the distances of its cells did not change")
        else:
            missed += 1
            lines.append(f"self-test ({case}) {title}: NOT CAUGHT by {wanted}, failed on {', '.join(caught) or 'nothing'}")
    for line in lines:
        say(line)
    if missed:
        say(f"self-test FAIL, {plural(missed, 'bad copy')} passed")
        return 1
    say(f"self-test PASS, the check caught every bad copy of {level}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="reach and structure of the spare cell clusters in a routed level")
    parser.add_argument("level", help="frl_lane or kankan_frl")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a partition placed in the level")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--limit", type=float, default=30.0, help="largest distance in um from a logic cell to a cluster")
    parser.add_argument("--list", help="CSV of the spare cells to write")
    parser.add_argument("--self-test", action="store_true", help="show that bad copies of the DEF fail")
    parser.add_argument("--build", type=Path, default=Path("build/spare_check"), help="folder for the self-test's copies")
    # A usage error fails with 1 like any other failure, not argparse's 2
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        return 1 if stop.code else 0
    started = time.time()

    # Read the cell and partition abstracts
    lefs = sorted(glob.glob(os.path.join(args.platform_dir, "lef", "*.lef"))) + args.block_lef
    for path in args.block_lef:
        if not os.path.isfile(path):
            say(f"FAIL, no abstract {path}")
            return 1
    masters = read_masters(lefs)
    if not masters or args.limit <= 0:
        say(f"FAIL, no LEF macro under {args.platform_dir} or a limit of {args.limit:g} um")
        return 1

    if args.self_test:
        try:
            code = self_test(args.level, args.def_file, masters, args.limit, args.build)
        except Failure as error:
            say(f"self-test FAIL, {error}")
            code = 1
        say(f"done in {time.time() - started:.1f} s")
        return code

    result = check(args.level, args.def_file, masters, args.limit, args.list)
    say(f"done in {time.time() - started:.1f} s")
    if failed(result):
        say(f"FAIL, {args.level} spare cells in {args.def_file}")
        return 1
    say(f"PASS, {args.level} spare cells in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
