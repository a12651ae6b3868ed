#!/usr/bin/env python3
"""SLVT share: cells of the final netlist whose name ends in _SL, over all standard cells, at most 25%."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

LIMIT_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        design = Netlist(arguments.netlist)
    except (FileNotFoundError, NetlistError) as error:
        print(f"own-slvt: FAIL: {error}")
        return 1
    flavours = Counter()
    physical = 0
    other = Counter()
    for cell, _ in design.instances.values():
        match = FLAVOUR.search(cell)
        if not match:
            other[cell] += 1
        elif cell.startswith(PHYSICAL):
            physical += 1
        else:
            flavours[match[1]] += 1
    cells = sum(flavours.values())
    print(f"own-slvt: read {arguments.netlist}: {cells} standard cells "
          + ", ".join(f"{flavours[name]} {name}" for name in ("L", "R", "SL", "SRAM"))
          + f"; not counted: {physical} tap, fill and decap cells, "
          + (", ".join(f"{count} {cell}" for cell, count in sorted(other.items())) or "no other cells"))
    if cells == 0:
        print("own-slvt: FAIL: no standard cell in the netlist")
        return 1
    share = 100.0 * flavours["SL"] / cells
    print(f"FIGURE own_slvt_share_pct {share:.2f}")
    verdict = share <= LIMIT_PCT
    print(f"own-slvt: {'PASS' if verdict else 'FAIL'}: SLVT {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
