#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_placement.py   Macros of a layout placed as in the base
# ------------------------------------------------------------------------------

"""Usage: macro_placement.py BASE.def FINAL.def MASTER_PATTERN...

Compares the place and orientation of every component whose master matches
one of the patterns, and fails on any difference or on a macro missing from
either side.
"""

import fnmatch
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path, patterns):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match and any(fnmatch.fnmatch(match.group(2), p) for p in patterns):
                name, master, _, x, y, orient = match.groups()
                found[name] = (master, int(x), int(y), orient)
    if not inside:
        raise SystemExit(f"FAIL macro_placement no COMPONENTS section in {path}")
    return found


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    base_path, final_path, patterns = sys.argv[1], sys.argv[2], sys.argv[3:]
    base = macros(base_path, patterns)
    final = macros(final_path, patterns)
    if not base:
        print(f"FAIL macro_placement no macro matching {' '.join(patterns)} in {base_path}")
        return 1
    faults = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            faults.append(f"{name} missing from the final")
        elif name not in base:
            faults.append(f"{name} not in the base")
        elif base[name] != final[name]:
            faults.append(f"{name} {base[name]} in the base, {final[name]} in the final")
    for fault in faults:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} macro_placement {len(base) - len(faults)}/{len(base)} macros as in the base")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
