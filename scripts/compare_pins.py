#!/usr/bin/env python3
"""Pin shapes of two abstracts"""

import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal, InvalidOperation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REFERENCE = os.path.join(ROOT, "tests", "cases", "pins_1.1", "kankan_frl.pins")
BAD_CASE = os.path.join(ROOT, "tests", "cases", "lane_order_bad", "kankan_frl.lef")
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK")
SUPPLIES = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def number(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise Unreadable(f"'{token}' is not a number") from None
    return Decimal(0) if value == 0 else value.normalize()


def text_of(value):
    return format(Decimal(0) if value == 0 else value.normalize(), "f")


def read_source(path):
    if os.path.exists(path):
        with open(path) as handle:
            return handle.read()

    # A missing path of the form COMMIT:PATH is read from the repository
    if ":" in path:
        result = subprocess.run(["git", "-C", ROOT, "show", path], capture_output=True, text=True)
        if result.returncode == 0:
            return result.stdout
        raise Unreadable(f"git show {path}: {result.stderr.strip()}")
    raise Unreadable(f"{path} does not exist")


class Tokens:
    def __init__(self, text):
        words = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text)
        self.words = [word for word in words if not word.startswith("#")]
        self.index = 0

    def next(self, context):
        if self.index >= len(self.words):
            raise Unreadable(f"file ends inside {context}")
        word = self.words[self.index]
        self.index += 1
        return word

    def done(self):
        return self.index >= len(self.words)

    def statement(self, first, context):
        words = [first]
        while words[-1] != ";":
            words.append(self.next(context))
        return words[:-1]

    def skip_block(self, name, context):
        while True:
            if self.next(context) == "END" and self.next(context) == name:
                return


def read_geometry(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.next(f"PORT of pin {pin}")
        if word == "END":
            return shapes
        words = tokens.statement(word, f"PORT of pin {pin}")
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"pin {pin} has a {words[0]} before any LAYER")
            mask = words[1:3] if words[1:2] == ["MASK"] else []
            values = [number(value) for value in words[1 + len(mask):]]
            if words[0] == "RECT":
                if len(values) != 4:
                    raise Unreadable(f"pin {pin} has a RECT of {len(values)} numbers")
                values = [min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])]
            shapes.append((layer, " ".join([words[0]] + mask), tuple(values)))
        elif words[0] in ("PATH", "VIA", "ITERATE"):
            raise Unreadable(f"pin {pin} has a {words[0]} shape, which this script does not compare")


def read_pin(tokens, name):
    pin = {"direction": "UNSET", "shapes": []}
    while True:
        word = tokens.next(f"pin {name}")
        if word == "END":
            if tokens.next(f"pin {name}") != name:
                raise Unreadable(f"pin {name} is not closed by END {name}")
            pin["shapes"].sort(key=shape_key)
            return pin
        if word == "PORT":
            pin["shapes"] += read_geometry(tokens, name)
            continue
        words = tokens.statement(word, f"pin {name}")
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "pins": {}}
    while True:
        word = tokens.next(f"macro {name}")
        if word == "END":
            if tokens.next(f"macro {name}") != name:
                raise Unreadable(f"macro {name} is not closed by END {name}")
            return macro
        if word == "PIN":
            pin = tokens.next(f"macro {name}")
            if pin in macro["pins"]:
                raise Unreadable(f"pin {pin} is given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            continue
        if word in ("OBS", "DENSITY"):
            while tokens.next(f"{word} of macro {name}") != "END":
                pass
            continue
        words = tokens.statement(word, f"macro {name}")
        if words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"macro {name} has a SIZE of unknown form: {' '.join(words)}")
            macro["size"] = (number(words[1]), number(words[3]))
        elif words[0] == "ORIGIN" and any(number(value) != 0 for value in words[1:3]):
            raise Unreadable(f"macro {name} has ORIGIN {' '.join(words[1:3])}, only 0 0 is compared")


def read_lef(text, wanted):
    tokens = Tokens(text)
    macros = {}
    while not tokens.done():
        word = tokens.next("the library")
        if word == "MACRO":
            name = tokens.next("the library")
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            tokens.next("the library")
        elif word in NAMED_BLOCKS:
            tokens.skip_block(tokens.next("the library"), word)
        elif word in KEYWORD_BLOCKS:
            tokens.skip_block(word, word)
        else:
            tokens.statement(word, "the library")
    return pick_macro(macros, wanted)


def read_pins(text, wanted):
    macros = {}
    macro = None
    for number_of_line, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO" and len(words) == 6 and words[2] == "SIZE" and words[4] == "BY":
            macro = {"name": words[1], "size": (number(words[3]), number(words[5])), "pins": {}}
            macros[words[1]] = macro
        elif words[0] == "PIN" and macro and (len(words) == 3 or len(words) >= 9):
            pin = macro["pins"].setdefault(words[1], {"direction": words[2], "shapes": []})
            if len(words) > 3:
                mask = words[5:7] if words[5:6] == ["MASK"] else []
                values = tuple(number(value) for value in words[5 + len(mask):])
                if words[4] == "RECT" and len(values) != 4:
                    raise Unreadable(f"line {number_of_line} has a RECT of {len(values)} numbers")
                pin["shapes"].append((words[3], " ".join([words[4]] + mask), values))
        else:
            raise Unreadable(f"line {number_of_line} is neither a MACRO nor a PIN line: {line.strip()}")
    for macro in macros.values():
        for pin in macro["pins"].values():
            pin["shapes"].sort(key=shape_key)
    return pick_macro(macros, wanted)


def pick_macro(macros, wanted):
    if wanted:
        if wanted not in macros:
            raise Unreadable(f"no macro {wanted}, only {', '.join(sorted(macros)) or 'none'}")
        macro = macros[wanted]
    elif len(macros) == 1:
        macro = next(iter(macros.values()))
    else:
        raise Unreadable(f"{len(macros)} macros ({', '.join(sorted(macros))}), name one with --macro")
    if macro["size"] is None:
        raise Unreadable(f"macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"macro {macro['name']} has no pins")
    return macro


def read_abstract(path, wanted=None):
    text = read_source(path)
    try:
        if path.endswith(".pins"):
            macro = read_pins(text, wanted)
        else:
            macro = read_lef(text, wanted)
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}") from None
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"compare_pins: {path}: macro {macro['name']}, {len(macro['pins'])} pins, {shapes} shapes, "
          f"size {text_of(macro['size'][0])} x {text_of(macro['size'][1])} um")
    return macro


def shape_key(shape):
    return (natural_key(shape[0]), shape[1], shape[2])


def shape_text(shape):
    return " ".join([shape[0], shape[1]] + [text_of(value) for value in shape[2]])


def pins_lines(macro):
    lines = [f"MACRO {macro['name']} SIZE {text_of(macro['size'][0])} BY {text_of(macro['size'][1])}"]
    for name in sorted(macro["pins"], key=natural_key):
        pin = macro["pins"][name]
        if not pin["shapes"]:
            lines.append(f"PIN {name} {pin['direction']}")
        for shape in pin["shapes"]:
            lines.append(f"PIN {name} {pin['direction']} {shape_text(shape)}")
    return lines


def write_pins(macro, path, origin):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/compare_pins.py --write from {origin}. Do not edit.\n")
        handle.write("\n".join(pins_lines(macro)) + "\n")
    print(f"compare_pins: wrote {path}")


def centre(shapes):
    xs = [x for shape in shapes for x in shape[2][0::2]]
    ys = [y for shape in shapes for y in shape[2][1::2]]
    return f"({text_of((min(xs) + max(xs)) / 2)}, {text_of((min(ys) + max(ys)) / 2)})"


def layers(shapes):
    return "/".join(sorted({shape[0] for shape in shapes}, key=natural_key)) or "no layer"


def translation(old, new):
    """The offset that carries every old shape onto the new ones, if there is one."""
    if len(old) != len(new) or not old:
        return None
    dx = min(min(shape[2][0::2]) for shape in new) - min(min(shape[2][0::2]) for shape in old)
    dy = min(min(shape[2][1::2]) for shape in new) - min(min(shape[2][1::2]) for shape in old)
    moved = sorted(((layer, kind, tuple(value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)))
                    for layer, kind, values in old), key=shape_key)
    return (dx, dy) if moved == new else None


def compare_pin(name, old, new):
    problems = []
    if old["direction"] != new["direction"]:
        problems.append(("direction", f"pin {name}: direction {old['direction']} became {new['direction']}"))
    if old["shapes"] == new["shapes"]:
        return problems
    if not old["shapes"] or not new["shapes"]:
        problems.append(("shape", f"pin {name}: {len(old['shapes'])} shapes became {len(new['shapes'])}"))
        return problems
    offset = translation(old["shapes"], new["shapes"])
    if offset:
        problems.append(("moved", f"pin {name}: moved by ({text_of(offset[0])}, {text_of(offset[1])}) um on "
                                  f"{layers(new['shapes'])}, from {centre(old['shapes'])} to {centre(new['shapes'])}"))
        return problems
    if layers(old["shapes"]) != layers(new["shapes"]):
        before, after = centre(old["shapes"]), centre(new["shapes"])
        place = f"at {after}" if before == after else f"from {before} to {after}"
        problems.append(("layer", f"pin {name}: layer {layers(old['shapes'])} became {layers(new['shapes'])}, {place}"))
        return problems
    lost = [shape for shape in old["shapes"] if shape not in new["shapes"]]
    added = [shape for shape in new["shapes"] if shape not in old["shapes"]]
    details = [f"lost {shape_text(shape)}" for shape in lost] + [f"new {shape_text(shape)}" for shape in added]
    problems.append(("shape", f"pin {name}: shape changed, " + ", ".join(details)))
    return problems


def compare(reference, abstract):
    problems = []
    if reference["name"] != abstract["name"]:
        problems.append(("macro", f"macro name {reference['name']} became {abstract['name']}"))
    if reference["size"] != abstract["size"]:
        old, new = (" x ".join(text_of(value) for value in macro["size"]) for macro in (reference, abstract))
        problems.append(("size", f"macro size {old} um became {new} um"))
    names = sorted(set(reference["pins"]) | set(abstract["pins"]), key=natural_key)
    for name in names:
        old = reference["pins"].get(name)
        new = abstract["pins"].get(name)
        if new is None:
            problems.append(("gone", f"pin {name}: disappeared, was {old['direction']} on "
                                     f"{layers(old['shapes'])} at {centre(old['shapes']) if old['shapes'] else 'no shape'}"))
        elif old is None:
            problems.append(("new", f"pin {name}: appeared, {new['direction']} on "
                                    f"{layers(new['shapes'])} at {centre(new['shapes']) if new['shapes'] else 'no shape'}"))
        else:
            problems += compare_pin(name, old, new)
    return problems


def grow(reference, size):
    """The reference's signal pins carried with the north and east edges onto a larger outline."""
    width, height = reference["size"]
    dx, dy = size[0] - width, size[1] - height
    pins = {}
    for name, pin in reference["pins"].items():
        if name in SUPPLIES:
            continue
        shapes = []
        for layer, kind, values in pin["shapes"]:
            shift_x = dx if max(values[0::2]) == width else Decimal(0)
            shift_y = dy if max(values[1::2]) == height else Decimal(0)
            moved = tuple(value + (shift_x if index % 2 == 0 else shift_y) for index, value in enumerate(values))
            shapes.append((layer, kind, tuple(number(text_of(value)) for value in moved)))
        pins[name] = {"direction": pin["direction"], "shapes": sorted(shapes, key=shape_key)}
    print(f"compare_pins: reference grown by {text_of(dx)} x {text_of(dy)} um, north and east pins moved with "
          f"their edges, supply pins left out")
    return {"name": reference["name"], "size": size, "pins": pins}


def signal_pins(macro):
    return {"name": macro["name"], "size": macro["size"],
            "pins": {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}}


def report(problems, reference_path, abstract_path, count, grown=False):
    for _, line in problems:
        print(f"  {line}")
    if not problems:
        if grown:
            print(f"compare_pins: pass, {abstract_path} has the {count} signal pins of {reference_path}, "
                  f"north and east pins moved with the grown outline")
        else:
            print(f"compare_pins: pass, {abstract_path} has the {count} pins and the size of {reference_path}")
        return 0
    kinds = {}
    for kind, _ in problems:
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"compare_pins: FAIL, {len(problems)} differences from {reference_path} (" +
          ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)) + ")")
    return 1


def self_test(reference_path):
    print("compare_pins: self-test")
    reference = read_abstract(reference_path)

    # Round trip the reference through its own text form
    again = read_pins("\n".join(pins_lines(reference)), reference["name"])
    if compare(reference, again):
        print("compare_pins: FAIL, the reference does not read back equal to itself")
        return 1
    print("compare_pins: the reference reads back equal to itself")

    # Release 1.0 had the transmit lanes of each row swapped on the east edge
    bad = read_abstract(BAD_CASE)
    problems = compare(reference, bad)
    status = report(problems, reference_path, BAD_CASE, len(bad["pins"]))
    moved = {line.split()[1].rstrip(":") for kind, line in problems if kind == "moved"}
    transmit = {name for name in reference["pins"] if name.startswith("tx_lane")}
    missed = sorted(transmit - moved, key=natural_key)
    if status == 0 or missed:
        print(f"compare_pins: FAIL, the release 1.0 abstract was not caught: {len(missed)} of "
              f"{len(transmit)} transmit pins not reported moved ({', '.join(missed[:8])})")
        return 1

    # Release 1.0 also lacked the west VSS strap at x = 6 um
    if not any(kind == "shape" and line.startswith("pin VSS:") for kind, line in problems):
        print("compare_pins: FAIL, the missing west VSS strap of release 1.0 went unseen")
        return 1
    print(f"compare_pins: self-test passed, the release 1.0 abstract failed with all {len(transmit)} "
          f"transmit pins moved and the VSS strap missing, among {len(problems)} differences")

    # A grown outline takes the north and east pins along, and still catches release 1.0
    size = (reference["size"][0] + Decimal("9.18"), reference["size"][1] + Decimal("10.8"))
    grown = grow(reference, size)
    if compare(grown, signal_pins(grown)):
        print("compare_pins: FAIL, a grown reference does not compare equal to itself")
        return 1
    moved_pins = sum(1 for name, pin in grown["pins"].items() if pin["shapes"] != reference["pins"][name]["shapes"])
    if moved_pins == 0:
        print("compare_pins: FAIL, growing the outline moved no pin")
        return 1
    bad_grown = grow(bad, size)
    bad_problems = compare(grown, signal_pins(bad_grown))
    if not any(kind == "moved" and "tx_lane" in line for kind, line in bad_problems):
        print("compare_pins: FAIL, the release 1.0 abstract grown alike was not caught")
        return 1
    print(f"compare_pins: self-test passed with a grown outline, {moved_pins} pins moved with their edges and "
          f"release 1.0 still caught ({len(bad_problems)} differences)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", metavar="FILE",
                        help="reference and abstract to compare, or with --write the abstract to list; "
                             "a LEF, a .pins list or COMMIT:PATH")
    parser.add_argument("--write", metavar="PINS", help="write the pin list of one abstract to PINS")
    parser.add_argument("--origin", help="where the abstract of --write comes from, for the first line")
    parser.add_argument("--macro", help="macro to read when a LEF holds several")
    parser.add_argument("--self-test", action="store_true", help="check that release 1.0's abstract fails")
    parser.add_argument("--grown", action="store_true",
                        help="allow a larger outline: north and east pins move with their edges, supplies are not compared")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.files[0] if args.files else REFERENCE)
        if args.write:
            if len(args.files) != 1:
                parser.error("--write takes exactly one abstract")
            write_pins(read_abstract(args.files[0], args.macro), args.write, args.origin or args.files[0])
            return 0
        if len(args.files) != 2:
            parser.error("give a reference and an abstract")
        reference = read_abstract(args.files[0], args.macro)
        abstract = read_abstract(args.files[1], args.macro)
        if args.grown:
            if any(new < old for old, new in zip(reference["size"], abstract["size"])):
                print("compare_pins: FAIL, the outline shrank, which --grown does not allow")
                return 1
            reference = grow(reference, abstract["size"])
            abstract = signal_pins(abstract)
        return report(compare(reference, abstract), args.files[0], args.files[1], len(abstract["pins"]), args.grown)
    except (Unreadable, OSError) as error:
        print(f"compare_pins: FAIL, cannot compare: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
