#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

# Folders and files of the release that an ECO copy takes
COPIED = ["rtl", "tb", "model", "tests/cases", "tests/unit", "tests/faults", "designs", "design.json"]


# prefix every project path of a design file with the copy's folder
def relocate_design(path, prefix):
    design = json.loads(path.read_text())

    def moved(name):
        if name.split("/")[0] in ("rtl", "tb", "tests"):
            return f"{prefix}/{name}"
        return name

    design["files"] = [moved(name) for name in design["files"]]
    bench = design.get("bench") or {}
    for key in ("files", "data"):
        if key in bench:
            bench[key] = [moved(name) for name in bench[key]]
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    # copy the release's sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = pathlib.Path(name)
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)
    print(f"eco_source: copied {', '.join(COPIED)} into {out}")

    # apply the patches in order, failing on any rejected hunk
    for patch in args.patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out)],
                                    stdin=text, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch} does not apply")
        print(f"eco_source: applied {patch}")

    # point the copy's design files and benches at the copy
    for design in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
        relocate_design(design, args.out)
    for bench in [*sorted((out / "tb").glob("*.sv")), *sorted((out / "tests/unit").rglob("*.sv"))]:
        text = bench.read_text()
        if '"tests/' in text:
            bench.write_text(text.replace('"tests/', f'"{args.out}/tests/'))
    for fault in sorted((out / "tests/faults").glob("*.patch")):
        text = fault.read_text()
        text = re.sub(r"^(---|\+\+\+) ([ab])/(rtl|tb|tests)/", lambda match: f"{match[1]} {match[2]}/{args.out}/{match[3]}/",
                      text, flags=re.M)
        fault.write_text(text)
    print(f"eco_source: design files, benches and faults read from {out}")


if __name__ == "__main__":
    main()
