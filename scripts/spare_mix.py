#!/usr/bin/env python3
"""Spare-cell mix of the functional fixes"""

import argparse
import collections
import concurrent.futures
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time

# Import the cone reader without leaving compiled files in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_cones  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SYNTHESIS_JOBS = 2
THREADS = 4

# Each fix since the RTL freeze, the level that it changed, and the registers
# and output ports whose next state or value its diff changed. A register
# pattern is matched against instance names, which keep the synthesis suffix
# (u_link_main.u_replace.head_bank$_SDFF_PP0_), so every pattern ends in *.
FIXES = [
    {
        "commit": "685be24",
        "level": "kankan_frl",
        "title": "sb_in_ready and sb_out_valid held low in reset",
        "patterns": [
            ("port", "sb_in_ready", "now also gated by the clk_sb side's synchronized reset"),
            ("port", "sb_out_valid", "now also gated by the clk_sb side's synchronized reset"),
            ("register", "u_sideband_tx.restart_taken*", "set from sb_out_valid, whose new gate its own reset covers"),
        ],
    },
    {
        "commit": "fcfd322",
        "level": "kankan_frl",
        "title": "stale replacements dropped in either slot",
        "patterns": [
            ("register", "u_link_*.u_replace.slot_*", "slots move on the stale drops and hold the new stale flags"),
            ("register", "u_link_*.u_replace.bank_words*", "payload words are stored only while no words are skipped"),
            ("register", "u_link_*.u_replace.head_bank*", "the bank pointer swaps on the stale releases"),
            ("register", "u_link_*.u_replace.skip_left*", "new count of the words of a dropped slot still to pop"),
            ("register", "u_link_*.u_replace.repl_dropped*", "set by the stale drop instead of the drop at a header"),
            ("register", "u_sideband_rx.u_repl_*_queue.count*", "follows repl_pop, which now also pops skipped words"),
            ("register", "u_sideband_rx.u_repl_*_queue.stored*", "follows repl_pop"),
            ("register", "u_sideband_rx.u_repl_*_queue.read_pointer*", "follows repl_pop"),
            ("register", "u_sideband_rx.u_repl_*_queue.even_row*", "follows repl_pop"),
            ("register", "u_sideband_rx.u_repl_*_queue.odd_row*", "follows repl_pop"),
            ("register", "u_sideband_rx.u_repl_*_queue.word*", "head parity copies follow repl_pop"),
            ("register", "u_sideband_tx.freed_repl_*", "freed places count repl_pop"),
        ],
    },
    {
        "commit": "d95d9cf",
        "level": "kankan_frl",
        "title": "OSD words past the window's right edge dropped",
        "patterns": [
            ("register", "u_link_*.u_osd.current_*", "follow skip_current, which the new beyond flag reaches, and hold that flag"),
            ("register", "u_link_*.u_osd.next_bank*", "swaps with take_next, which follows skip_current"),
            ("register", "u_link_*.u_osd.next_valid*", "also cleared by the new drop of the next word"),
            ("register", "u_link_*.u_osd.unit_index*", "indices come from the skipped or the kept word by skip_current"),
            ("register", "u_link_*.u_osd.osd_late*", "also set by the new drop of the next word"),
            ("register", "u_link_*.osd_enable*", "new copy of the overlay enable for the OSD stage"),
            ("register", "u_link_*.osd_x1*", "new copy of win_x1 for the OSD stage"),
        ],
    },
    {
        "commit": "f95edf3",
        "level": "frl_lane",
        "title": "error-table entry kept stale through a cut holder",
        "patterns": [
            ("register", "u_error_table.g_entry*.stale_stored*", "the stale mark now holds through a reallocation"),
            ("register", "u_error_table.g_entry*.present_stored*", "a verdict is taken only while the entry is not stale"),
            ("register", "u_error_table.g_entry*.uncorrectable_stored*", "a verdict is taken only while the entry is not stale"),
            ("register", "u_error_table.g_entry*.corrected_stored*", "a verdict is taken only while the entry is not stale"),
            ("register", "u_error_table.g_entry*.count_stored*", "an append is taken only while the entry is not stale"),
            ("register", "u_error_table.g_entry*.position_stored*", "an append is taken only while the entry is not stale"),
            ("register", "u_error_table.g_entry*.value_stored*", "an append is taken only while the entry is not stale"),
        ],
    },
]

# Release 1.3's ECO, whose cones the ECO flow has already extracted
RELEASE = {
    "name": "1.3 ECO",
    "level": "frl_lane",
    "title": "release 1.3 splice queue ECO",
    "cones": "eco/frl_lane/cones.tcl",
    "old": "frl_lane/synth.v",
    "registers": "eco/splice_owed.registers",
}

# Partitions that stand as black boxes in a level's netlist
BLACKBOXES = {"kankan_frl": ["frl_lane"], "frl_lane": []}

# Function families, in the order of the table; drive strength and Vt are
# ignored, and half adders count with the full adders
FAMILIES = [
    ("flip-flop", r"(ASYNC_)?DFF|SDF"),
    ("inverter", r"INV|CKINV"),
    ("buffer", r"BUF|HB\d"),
    ("NAND", r"NAND\d"),
    ("NOR", r"NOR\d"),
    ("AND", r"AND\d"),
    ("OR", r"OR\d"),
    ("AOI", r"AOI\d"),
    ("OAI", r"OAI\d"),
    ("AO", r"AO\d"),
    ("OA", r"OA\d"),
    ("XOR/XNOR", r"XN?OR\d"),
    ("adder/majority", r"FA|HA|MAJ"),
    ("tie", r"TIE(HI|LO)"),
]
OTHER = "other"
FAMILY_NAMES = [name for name, _ in FAMILIES] + [OTHER]


class Failure(Exception):
    pass


def family(master):
    for name, pattern in FAMILIES:
        if re.match(pattern, master):
            return name
    return OTHER


def base_name(register):
    return register.split("$")[0]


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    if result.returncode != 0:
        raise Failure(f"{' '.join(map(str, command))} exited {result.returncode}: {result.stderr.strip()}")
    return result.stdout.strip()


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or not os.access(path, os.R_OK):
        raise Failure(f"cannot read {path}")
    return path


# Black-box partitions end cones as macros do
class LevelNetlist(eco_cones.Netlist):
    def __init__(self, path, directions, blocks):
        self.blocks = set(blocks)
        super().__init__(str(need(path)), directions)

    def is_state(self, name):
        return super().is_state(name) or self.cells[name][0] in self.blocks

    def registers(self):
        return sorted(name for name, (master, _) in self.cells.items() if family(master) == "flip-flop")

    def output_ports(self):
        return sorted(port for port, direction in self.ports.items() if direction == "output")


# read the port directions of a black box from its RTL header
def block_directions(source, module):
    text = need(source).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(rf"\bmodule\s+{module}\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        raise Failure(f"no header of module {module} in {source}")
    directions = {}
    for declaration in re.split(r"(?=\b(?:input|output|inout)\b)", header.group(1)):
        match = re.match(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+)", declaration)
        if not match:
            continue
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match.group(1)]
        for name in [word.strip() for word in match.group(4).split(",") if word.strip()]:
            if match.group(2) is None:
                directions[name] = direction
                continue
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                directions[f"{name}[{bit}]"] = direction
    if not directions:
        raise Failure(f"no ports in the header of {module} in {source}")
    return directions


# split a pattern table into registers and ports, each pattern matching at least one
def select(netlist, patterns, label, required=True):
    registers = netlist.registers()
    ports = netlist.output_ports()
    chosen_registers = set()
    chosen_ports = set()
    counts = []
    for kind, pattern, _ in patterns:
        if kind == "register":
            matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern)]
            chosen_registers.update(matched)
        elif kind == "port":
            matched = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
            chosen_ports.update(matched)
        else:
            raise Failure(f"{label}: unknown kind {kind} of {pattern}")
        if required and not matched:
            raise Failure(f"{label}: {kind} pattern {pattern} matches no {kind} of the netlist")
        counts.append(len(matched))
    return chosen_registers, chosen_ports, counts


# gather the gates of the cones that end at the chosen registers and ports
def cone_gates(netlist, registers, ports):
    gates = set()
    for (name, pin), net in sorted(netlist.sinks().items()):
        if (name == "port" and pin in ports) or name in registers:
            netlist.cone(net, gates)
    return gates


def count(masters):
    return collections.Counter(family(master) for master in masters)


# count the old and new cones of one fix from its two netlists
def measure(old, new, patterns, label):
    new_registers, new_ports, new_counts = select(new, patterns, f"{label} new netlist")
    old_registers, old_ports, old_counts = select(old, patterns, f"{label} old netlist", required=False)
    for (kind, pattern, _), new_count, old_count in zip(patterns, new_counts, old_counts):
        print(f"{label}: {kind} {pattern}: {new_count} new, {old_count} old")

    # Take every register that the fix adds or removes, as scripts/eco_cones.py
    # does, and know a register by its name without the synthesis suffix,
    # which changes with the kind of reset or enable.
    old_bases = {base_name(name) for name in old.registers()}
    new_bases = {base_name(name) for name in new.registers()}
    added = sorted(name for name in new.registers() if base_name(name) not in old_bases)
    removed = sorted(name for name in old.registers() if base_name(name) not in new_bases)
    for name in sorted(set(added) - new_registers):
        print(f"{label}: added register {name} matches no pattern, its cone is counted")
    for name in sorted(set(removed) - old_registers):
        print(f"{label}: removed register {name} matches no pattern, its cone is counted")
    new_registers.update(added)
    old_registers.update(removed)

    new_gates = cone_gates(new, new_registers, new_ports)
    old_gates = cone_gates(old, old_registers, old_ports)
    new_cells = [new.cells[name][0] for name in sorted(new_gates) + added]
    old_cells = [old.cells[name][0] for name in sorted(old_gates) + removed]
    print(f"{label}: {len(new_registers)} registers and {len(new_ports)} ports, {len(added)} registers added, "
          f"{len(removed)} removed, {len(new_gates)} gates in the new cones, {len(old_gates)} in the old")
    return {
        "old": count(old_cells),
        "new": count(new_cells),
        "registers": len(new_registers),
        "ports": len(new_ports),
        "added": len(added),
        "removed": len(removed),
    }


# read the cells and added registers of the ECO's cones
def read_cones(path):
    cells = []
    added = []
    removed = []
    block = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        opening = re.match(r"^set (eco_\w+) \{$", text)
        if opening:
            block = opening.group(1)
            continue
        if text == "}":
            block = None
            continue
        if block == "eco_cells":
            match = re.match(r"^\{(\S+) (\S+) \{(.*)\}\}$", text)
            if not match:
                raise Failure(f"{path}:{number}: unparsed cell {text}")
            cells.append(match.group(2))
        elif block == "eco_added":
            match = re.match(r"^\{\{(.*)\} (\S+)\}$", text)
            if not match:
                raise Failure(f"{path}:{number}: unparsed added register {text}")
            added.append((match.group(1), match.group(2)))
        elif block == "eco_removed":
            match = re.match(r"^\{(.*)\}$", text)
            if not match:
                raise Failure(f"{path}:{number}: unparsed removed register {text}")
            removed.append(match.group(1))
        elif block not in ("eco_leaves", "eco_connections", "eco_sinks"):
            raise Failure(f"{path}:{number}: unparsed line {text}")
    if not cells:
        raise Failure(f"{path} holds no cells of the ECO's cones")
    return cells, added, removed


def read_register_patterns(path):
    patterns = []
    for line in need(path).read_text().splitlines():
        pattern = line.split("#")[0].strip()
        if pattern:
            patterns.append(("register", pattern, f"listed in {path.name}"))
    if not patterns:
        raise Failure(f"{path} lists no register pattern")
    return patterns


# count the ECO's new cones from its cone file and its old cones in release 1.2's netlist
def measure_release(repository, release_build, directions):
    label = RELEASE["name"]
    cones = release_build / RELEASE["cones"]
    old_path = release_build / RELEASE["old"]
    patterns = read_register_patterns(repository / RELEASE["registers"])
    print(f"{label}: reading {cones}")
    cells, added, removed = read_cones(cones)
    print(f"{label}: reading {old_path}")
    old = LevelNetlist(old_path, directions, [])
    old_registers, old_ports, old_counts = select(old, patterns, f"{label} old netlist")
    for (kind, pattern, _), old_count in zip(patterns, old_counts):
        print(f"{label}: {kind} {pattern}: {old_count} old")
    old_gates = cone_gates(old, old_registers, old_ports)
    for name in removed:
        if name not in old.cells:
            raise Failure(f"{label}: removed register {name} is not in {old_path}")
    new_cells = cells + [master for _, master in added]
    old_cells = [old.cells[name][0] for name in sorted(old_gates)] + [old.cells[name][0] for name in removed]
    print(f"{label}: {len(cells)} gates and {len(added)} added registers in the new cones, "
          f"{len(old_gates)} gates of {len(old_registers)} registers in the old")
    return {
        "old": count(old_cells),
        "new": count(new_cells),
        "registers": len(old_registers) + len(added),
        "ports": 0,
        "added": len(added),
        "removed": len(removed),
    }


# make a detached worktree of a commit, or check the one that is there
def worktree(repository, build, commit):
    path = build / "worktrees" / commit[:7]
    if path.exists():
        head = run(["git", "-C", str(path), "rev-parse", "HEAD"])
        if head != commit:
            raise Failure(f"{path} holds {head}, not {commit}: remove it")
        if run(["git", "-C", str(path), "status", "--porcelain"]):
            raise Failure(f"{path} has local changes: remove it")
        print(f"worktree: {path} is at {commit[:7]}")
        return path
    path.parent.mkdir(parents=True, exist_ok=True)
    run(["git", "-C", str(repository), "worktree", "add", "--detach", str(path), commit])
    print(f"worktree: added {path} at {commit[:7]}")
    return path


# synthesize one level in a worktree with that worktree's own Makefile
def synthesize(build, tree, commit, level):
    output = build / "synth" / commit[:7]
    output.mkdir(parents=True, exist_ok=True)
    log = output / f"{level}.make.log"
    start = time.monotonic()
    print(f"synthesis: {level} at {commit[:7]} started", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", str(tree), f"BUILD={output}", f"THREADS={THREADS}", f"synth-{level}"],
                                stdout=handle, stderr=subprocess.STDOUT, env=dict(os.environ, FLOW_HOME=str(FLOW_HOME)))
    if result.returncode != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        raise Failure(f"synthesis of {level} at {commit[:7]} exited {result.returncode}, see {log}:\n{tail}")
    print(f"synthesis: {level} at {commit[:7]} done in {time.monotonic() - start:.0f} s", flush=True)
    return output / level / "synth.v"


def difference(fix):
    return {name: fix["new"][name] - fix["old"][name] for name in FAMILY_NAMES}


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signed(value):
    return f"+{value}" if value > 0 else str(value)


# write the tables of every fix and their total
def report(results):
    lines = []
    for name, title, level, result in results:
        heading = f"{name}: {title} ({level})"
        lines += [heading, "-" * len(heading), ""]
        lines.append(f"{result['registers']} registers and {result['ports']} output ports, "
                     f"{result['added']} registers added, {result['removed']} removed.")
        lines.append("")
        change = difference(result)
        rows = [[family_name, result["old"][family_name], result["new"][family_name], signed(change[family_name])]
                for family_name in FAMILY_NAMES]
        rows.append(["total", sum(result["old"].values()), sum(result["new"].values()),
                     signed(sum(result["new"].values()) - sum(result["old"].values()))])
        lines += rst_table(["Family", "Old cones", "New cones", "New - old"], rows)
        lines.append("")

    heading = "Total"
    lines += [heading, "-" * len(heading), ""]
    header = ["Family"] + [name for name, _, _, _ in results] + ["New cones", "New - old"]
    rows = []
    for family_name in FAMILY_NAMES + ["total"]:
        if family_name == "total":
            news = [sum(result["new"].values()) for _, _, _, result in results]
            changes = [sum(difference(result).values()) for _, _, _, result in results]
        else:
            news = [result["new"][family_name] for _, _, _, result in results]
            changes = [difference(result)[family_name] for _, _, _, result in results]
        rows.append([family_name] + news + [sum(news), signed(sum(changes))])
    lines += rst_table(header, rows)
    lines.append("")
    lines.append("Each fix's columns count the cells of its new cones.")
    return lines


def self_test():
    print("self-test: families of some masters")
    cases = {
        "DFFHQNx1_ASAP7_75t_R": "flip-flop", "HB1xp67_ASAP7_75t_L": "buffer", "NOR2x1_ASAP7_75t_R": "NOR",
        "OR5x1_ASAP7_75t_R": "OR", "AOI21xp5_ASAP7_75t_R": "AOI", "OAI22x1_ASAP7_75t_R": "OAI",
        "AO332x1_ASAP7_75t_L": "AO", "OA332x1_ASAP7_75t_R": "OA", "XNOR2x2_ASAP7_75t_R": "XOR/XNOR",
        "MAJx2_ASAP7_75t_R": "adder/majority", "ICGx1_ASAP7_75t_R": OTHER,
    }
    for master, expected in cases.items():
        if family(master) != expected:
            print(f"self-test: FAIL, {master} is counted as {family(master)}, not {expected}")
            return 1

    print("self-test: a register pattern that matches nothing must fail")
    directions = {
        "DFFHQNx1_ASAP7_75t_R": {"D": "INPUT", "CLK": "INPUT", "QN": "OUTPUT"},
        "INVx1_ASAP7_75t_R": {"A": "INPUT", "Y": "OUTPUT"},
        "NAND2xp5_ASAP7_75t_R": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    }
    text = "\n".join([
        "module case_top(clk, a, y);",
        "  input clk;",
        "  input a;",
        "  output y;",
        "  wire n1;",
        "  wire n2;",
        "  wire q;",
        "  INVx1_ASAP7_75t_R g1 (.A(a), .Y(n1));",
        "  NAND2xp5_ASAP7_75t_R g2 (.A(n1), .B(q), .Y(n2));",
        "  DFFHQNx1_ASAP7_75t_R \\u_unit.state$_DFF_P_  (.CLK(clk), .D(n2), .QN(q));",
        "  INVx1_ASAP7_75t_R g3 (.A(q), .Y(y));",
        "endmodule",
    ])
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "case.v"
        path.write_text(text + "\n")
        netlist = LevelNetlist(path, directions, [])
        good = [("register", "u_unit.state*", "case register")]
        result = measure(netlist, netlist, good, "self-test good")
        if result["new"] != collections.Counter({"inverter": 1, "NAND": 1}):
            print(f"self-test: FAIL, the good pattern gave {dict(result['new'])}")
            return 1
        for kind, pattern in (("register", "u_unit.missing*"), ("port", "z")):
            try:
                measure(netlist, netlist, [(kind, pattern, "case")], "self-test bad")
            except Failure as failure:
                print(f"self-test: the {kind} pattern {pattern} failed as it must: {failure}")
                continue
            print(f"self-test: FAIL, the {kind} pattern {pattern} that matches nothing passed")
            return 1
    print("self-test: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the cells of the fixes' cones by function family")
    parser.add_argument("--build", type=pathlib.Path, help="folder for the worktrees and syntheses")
    parser.add_argument("--out", type=pathlib.Path, help="reStructuredText file of the tables")
    parser.add_argument("--release-build", type=pathlib.Path, default=REPOSITORY / "build",
                        help="build folder of release 1.3 (default: the repository's build)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.build:
        parser.error("--build is required")
    start = time.monotonic()
    build = args.build.resolve()
    sys.setrecursionlimit(100000)

    # resolve each fix and its parent
    for fix in FIXES:
        fix["full"] = run(["git", "-C", str(REPOSITORY), "rev-parse", "--verify", f"{fix['commit']}^{{commit}}"])
        fix["parent"] = run(["git", "-C", str(REPOSITORY), "rev-parse", "--verify", f"{fix['commit']}^1"])

    # make the worktrees
    trees = {}
    for fix in FIXES:
        for commit in (fix["parent"], fix["full"]):
            if commit not in trees:
                trees[commit] = worktree(REPOSITORY, build, commit)

    # synthesize every changed level before and after its fix, two at a time
    jobs = sorted({(commit, fix["level"]) for fix in FIXES for commit in (fix["parent"], fix["full"])})
    netlist_paths = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=SYNTHESIS_JOBS) as pool:
        futures = {pool.submit(synthesize, build, trees[commit], commit, level): (commit, level)
                   for commit, level in jobs}
        failures = []
        for future in concurrent.futures.as_completed(futures):
            try:
                netlist_paths[futures[future]] = future.result()
            except Failure as failure:
                failures.append(str(failure))
    if failures:
        raise Failure("\n".join(sorted(failures)))

    # read the kit's pin directions once
    lef = FLOW_HOME / "platforms" / "asap7" / "lef"
    if not sorted(lef.glob("*.lef")):
        raise Failure(f"no abstracts in {lef}")
    kit = eco_cones.read_directions(lef)

    # count each fix's cones, each netlist read once
    netlists = {}

    def netlist(commit, level):
        if (commit, level) not in netlists:
            directions = dict(kit)
            for block in BLACKBOXES[level]:
                directions[block] = block_directions(trees[commit] / "rtl" / f"{block}.sv", block)
            print(f"netlist: reading {level} at {commit[:7]}", flush=True)
            netlists[(commit, level)] = LevelNetlist(netlist_paths[(commit, level)], directions, BLACKBOXES[level])
        return netlists[(commit, level)]

    results = []
    for fix in FIXES:
        old = netlist(fix["parent"], fix["level"])
        new = netlist(fix["full"], fix["level"])
        result = measure(old, new, fix["patterns"], fix["commit"])
        results.append((fix["commit"], fix["title"], fix["level"], result))
    release = measure_release(REPOSITORY, args.release_build.resolve(), kit)
    results.append((RELEASE["name"], RELEASE["title"], RELEASE["level"], release))

    # print and write the tables
    lines = report(results)
    print()
    print("\n".join(lines))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(".. generated by scripts/spare_mix.py, do not edit\n\n" + "\n".join(lines) + "\n")
        print(f"spare_mix: wrote {args.out}")

    # name the smallest and largest fix by the cells of their new cones, and by the cells they add
    sizes = sorted((sum(result["new"].values()), index) for index, (_, _, _, result) in enumerate(results))
    changes = sorted((sum(difference(result).values()), index) for index, (_, _, _, result) in enumerate(results))
    for label, (size, index) in (("smallest", sizes[0]), ("largest", sizes[-1])):
        change = sum(difference(results[index][3]).values())
        print(f"spare_mix: {label} fix by its new cones {results[index][0]}, {size} cells, {signed(change)} over its old")
    for label, (change, index) in (("smallest", changes[0]), ("largest", changes[-1])):
        size = sum(results[index][3]["new"].values())
        print(f"spare_mix: {label} fix by new minus old {results[index][0]}, {signed(change)} cells, {size} in its new cones")
    print(f"spare_mix: done in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"spare_mix: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
