#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# SLVT share of the standard cells against its limit
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from layout_files import is_macro, physical_only, read_def, read_lef

# The 770 MHz database keeps room for the ECO's touches below the 32% limit
LIMIT_PCT = {"770": 29.0, "800": 32.0, "900": 32.0, "c800": 32.0, "rf800": 32.0}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--database", choices=sorted(LIMIT_PCT), required=True,
                        help="770 for the database before the ECO, 800 after it, 900, c800 and rf800 for those grades")
    arguments = parser.parse_args()
    limit = LIMIT_PCT[arguments.database]

    try:
        _, masters = read_lef(arguments.platform)
        design = read_def(arguments.def_path)
    except (OSError, IndexError, ValueError) as error:
        print(f"CHECK vt_share FAIL could not read the inputs ({error})")
        return 1

    flavours = Counter()
    for _, master in design["components"]:
        if is_macro(master, masters) or physical_only(master, masters):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        flavours[match.group(1) if match else "other"] += 1
    cells = sum(flavours.values())
    if not cells or flavours["other"]:
        print(f"CHECK vt_share FAIL {cells} standard cells, {flavours['other']} of no known flavour")
        return 1

    for flavour in ("L", "R", "SL"):
        print(f"{flavour + 'VT':5s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:6.2f} %")
    share = 100.0 * flavours["SL"] / cells
    passed = share <= limit
    print(f"CHECK vt_share {'PASS' if passed else 'FAIL'} {share:.2f} % SLVT of {cells} cells "
          f"(limit {limit:.0f} % for the {arguments.database} database)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
