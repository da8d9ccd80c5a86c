#!/usr/bin/env python3
"""Threshold flavour share of a netlist"""

import re
import sys
from pathlib import Path

LIMIT_SLVT = 28.0


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: vt_share.py NETLIST...")
    failed = False
    for netlist in sys.argv[1:]:
        path = Path(netlist)
        if not path.exists():
            sys.exit(f"vt_share: {netlist} does not exist")
        cells = re.findall(r"^\s*\w+_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", path.read_text(errors="replace"), re.M)
        if not cells:
            sys.exit(f"vt_share: {netlist} has no ASAP7 cells")
        share = {vt: 100.0 * cells.count(vt) / len(cells) for vt in ("R", "L", "SL")}
        verdict = "PASS" if share["SL"] <= LIMIT_SLVT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"vt_share: {netlist}: {len(cells)} cells, RVT {share['R']:.1f}%, LVT {share['L']:.1f}%, "
              f"SLVT {share['SL']:.1f}% (at most {LIMIT_SLVT:g}%) {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
