# Picture of spare cell clusters

import glob
import os
import re
import sys
import time

import pya

PHYSICAL_NAME = re.compile(r"^(FILLER|FILL_1_4_)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"-\s+([^\s;]+)\s+([^\s;+]+)(.*)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW"}
CLUSTER_MARGIN = 1.5

# Layer styles: name, fill, frame, dither pattern (0 solid, 1 hollow), line width
STYLES = [
    ("die", 0x000000, 0x000000, 1, 2),
    ("macro", 0xdcdcdc, 0x303030, 0, 2),
    ("logic", 0xa8a8a8, 0xa8a8a8, 0, 0),
    ("cluster", 0xe0001b, 0xe0001b, 1, 3),
    ("spare", 0xe0001b, 0xe0001b, 0, 0),
]


class Failure(Exception):
    pass


def say(text):
    print(f"spare_picture: {text}", flush=True)


def read_masters(lef_files):
    """Return {master: (width, height, is_block)} in um from the MACRO blocks of LEF files."""
    masters = {}
    for path in lef_files:
        name = None
        size = None
        block = False
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, size, block = words[1], None, False
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    if size:
                        masters[name] = (size[0], size[1], block)
                    name = None
    return masters


def read_def(path):
    """Return units, die box and [(name, master, x, y, orient)] from the head and COMPONENTS of a DEF."""
    units = None
    die = None
    components = []
    declared = None
    finished = False
    pending = ""
    with open(path, errors="replace") as lines:
        for line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # Read units and die area up to COMPONENTS
            if declared is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                elif pending or words[0] == "DIEAREA":
                    pending = f"{pending} {text}".strip()
                    if pending.endswith(";"):
                        points = [int(word) for word in pending.replace("(", " ").replace(")", " ").split()[1:-1]]
                        die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                        pending = ""
                continue

            # Read one component statement
            if text.startswith("END COMPONENTS"):
                finished = True
                break
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                raise Failure(f"unparsed component in {path}: {pending[:80]}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if place:
                components.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
            else:
                components.append((name, master, None, None, None))
            pending = ""

    if units is None or die is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS or DIEAREA line")
    if declared is None or not finished:
        raise Failure(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        raise Failure(f"{path} declares {declared} components and holds {len(components)}")
    return units, die, components


def draw(def_path, lef_files, image, width):
    started = time.time()
    masters = read_masters(lef_files)
    if not masters:
        raise Failure(f"no MACRO with a SIZE in {len(lef_files)} LEF files")
    say(f"read {len(masters)} masters from {len(lef_files)} LEF files")
    units, die, components = read_def(def_path)
    say(f"read {len(components)} components of {def_path} in {time.time() - started:.1f} s")

    # Make one layer for each style
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("PICTURE")
    layers = {}
    for number, style in enumerate(STYLES):
        layers[style[0]] = layout.layer(pya.LayerInfo(number + 1, 0, style[0]))
    top.shapes(layers["die"]).insert(pya.Box(*die))

    # Sort components into macros, logic and spares
    counts = {"macro": 0, "logic": 0, "spare": 0}
    clusters = {}
    for name, master, x, y, orient in components:
        spare = name.startswith("spare_")
        if not spare and (PHYSICAL_NAME.match(name) or PHYSICAL_MASTER.match(master)):
            continue
        if master not in masters:
            raise Failure(f"no LEF size for master {master} of {name} (give block_lef for a partition)")
        if x is None:
            if spare:
                raise Failure(f"spare cell {name} is not placed")
            continue
        size_x, size_y, block = masters[master]
        if orient in ROTATED:
            size_x, size_y = size_y, size_x
        box = pya.Box(x, y, x + round(size_x * units), y + round(size_y * units))
        if spare:
            fields = name.split("_")
            if len(fields) < 3 or not fields[1]:
                raise Failure(f"spare cell {name} is not named spare_<cluster>_<role>")
            clusters[fields[1]] = clusters.get(fields[1], pya.Box()) + box
            kind = "spare"
        else:
            kind = "macro" if block else "logic"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if not counts["spare"]:
        raise Failure(f"{def_path} has no spare cell (no instance named spare_*)")

    # Grow each cluster box so that it shows at picture scale
    margin = round(CLUSTER_MARGIN * units)
    for box in clusters.values():
        top.shapes(layers["cluster"]).insert(box.enlarged(margin, margin))
    say(f"drawing {len(clusters)} clusters of {counts['spare']} spare cells, "
        f"{counts['logic']} logic cells and {counts['macro']} macros")

    # Show the layers in their styles
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for number, (kind, fill, frame, dither, line_width) in enumerate(STYLES):
        node = pya.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.name = kind
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Draw the die with a small margin, at its own aspect ratio
    die_box = pya.DBox(die[0], die[1], die[2], die[3]) * layout.dbu
    border = 0.01 * max(die_box.width(), die_box.height())
    target = die_box.enlarged(border, border)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(image, width, height, 1, 1, 1, target, False)
    if not os.path.isfile(image):
        raise Failure(f"no image written to {image}")
    say(f"wrote {image}, {width} x {height} pixels of {die_box.width():.1f} x {die_box.height():.1f} um "
        f"in {time.time() - started:.1f} s")


# Take the arguments given with -rd
arguments = globals()
try:
    for required in ("def", "lef_dir", "image"):
        if not arguments.get(required):
            raise Failure(f"missing -rd {required}=...")
    lef_files = sorted(glob.glob(os.path.join(arguments["lef_dir"], "*.lef")))
    if arguments.get("block_lef"):
        lef_files.append(arguments["block_lef"])
    if not lef_files:
        raise Failure(f"no LEF files in {arguments['lef_dir']}")
    say(f"{arguments['def']} -> {arguments['image']}")
    draw(arguments["def"], lef_files, arguments["image"], int(arguments.get("width") or 1200))
except (Failure, OSError, ValueError, RuntimeError) as error:
    say(f"error: {error}")
    sys.exit(1)
