#!/usr/bin/env python3
"""Unchanged layout check"""

import argparse
import pathlib
import re
import sys
import tempfile

# DEF sections that hold the outline, pins, cells, wires and supply wires
SECTIONS = ["DIEAREA", "ROW", "TRACKS", "PINS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"]


# split a DEF into its sections, each as its list of lines
def sections(path):
    result = {name: [] for name in SECTIONS}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("DIEAREA", "ROW", "TRACKS"):
                    result[words[0]].append(line.rstrip())
                elif words[0] in SECTIONS:
                    current = words[0]
                    result[current].append(line.rstrip())
            else:
                result[current].append(line.rstrip())
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
    if not result["COMPONENTS"] or not result["NETS"]:
        sys.exit(f"layout_unchanged: FAIL, {path} has no components or no nets")
    return result


# compare two layouts section by section and print each difference
def compare(start, final):
    before = sections(start)
    after = sections(final)
    differences = 0
    for name in SECTIONS:
        if before[name] == after[name]:
            print(f"layout_unchanged: {name:12} {len(after[name]):9} lines, equal")
            continue
        differences += 1
        count = sum(1 for a, b in zip(before[name], after[name]) if a != b) + abs(len(before[name]) - len(after[name]))
        first = next((index for index, (a, b) in enumerate(zip(before[name], after[name])) if a != b),
                     min(len(before[name]), len(after[name])))
        print(f"layout_unchanged: {name:12} {count} lines differ, first at line {first + 1} of the section")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", nargs="?", help="DEF of the release")
    parser.add_argument("final", nargs="?", help="DEF of the new release")
    parser.add_argument("--self-test", action="store_true", help="show that one moved cell fails the check")
    args = parser.parse_args()

    if args.self_test:
        # move the first placed cell by one site in a copy
        text = pathlib.Path(args.start).read_text()
        moved, count = re.subn(r"(\+ PLACED \( )(\d+)", lambda match: f"{match[1]}{int(match[2]) + 54}", text, count=1)
        if count != 1:
            sys.exit("layout_unchanged: FAIL, the self-test found no placed cell to move")
        with tempfile.NamedTemporaryFile("w", suffix=".def") as copy:
            copy.write(moved)
            copy.flush()
            if compare(args.start, copy.name) == 0:
                sys.exit("layout_unchanged: FAIL, a moved cell went unseen")
        print("layout_unchanged: self-test PASS, the moved cell was caught")
        return

    if not args.start or not args.final:
        sys.exit("layout_unchanged: FAIL, give the start and the final DEF")
    differences = compare(args.start, args.final)
    if differences:
        sys.exit(f"layout_unchanged: FAIL, {differences} sections of {args.final} differ from {args.start}")
    print(f"layout_unchanged: PASS, {args.final} equals {args.start} in outline, rows, tracks, pins, cells and wires")


if __name__ == "__main__":
    main()
