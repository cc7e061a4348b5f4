"""Compare the footprint of a layout with a reference layout, both as DEF.

The footprint is what the top's floorplan rests on: the die area, each
macro's master, place and orientation, the pins with their layers, shapes and
places, and the power grid's special wiring. Standard cells and signal wires
are not compared. Each difference is printed, and any difference, an
unreadable file or a file without one of these sections fails the check.

    python3 scripts/footprint_compare.py --reference OLD.def --layout NEW.def
"""

import argparse
import re
import sys


def fail(message):
    print(f"footprint check: FAIL, {message}")
    sys.exit(1)


def statements(text, section):
    """The statements of a DEF section, each joined onto one line."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if match is None:
        return None
    body = match.group(1)
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read(path, macros):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if die is None:
        fail(f"{path} has no DIEAREA")
    components = statements(text, "COMPONENTS")
    pins = statements(text, "PINS")
    special = statements(text, "SPECIALNETS")
    for name, value in (("COMPONENTS", components), ("PINS", pins), ("SPECIALNETS", special)):
        if value is None:
            fail(f"{path} has no {name} section")
    found = {}
    for line in components:
        words = line.split()
        if len(words) >= 3 and words[0] == "-" and words[2] in macros:
            place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place is None:
                fail(f"{path}: macro {words[1]} has no place")
            found[words[1]] = (words[2], place.group(2), place.group(3), place.group(4))
    pin_shapes = {}
    for line in pins:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            pin_shapes[words[1]] = re.sub(r"\+ NET \S+ ", "", line)
    grid = {}
    for line in special:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            grid[words[1]] = line
    return " ".join(die.group(1).split()), found, pin_shapes, grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--macros", nargs="+",
                        default=["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"])
    args = parser.parse_args()
    old = read(args.reference, set(args.macros))
    new = read(args.layout, set(args.macros))
    faults = []
    if old[0] != new[0]:
        faults.append(f"die area {new[0]}, reference {old[0]}")
    if not old[1]:
        fail(f"{args.reference} holds none of the macros {' '.join(args.macros)}")
    for name in sorted(set(old[1]) | set(new[1])):
        if old[1].get(name) != new[1].get(name):
            faults.append(f"macro {name}: {new[1].get(name, 'missing')}, reference {old[1].get(name, 'missing')}")
    for name in sorted(set(old[2]) | set(new[2])):
        if old[2].get(name) != new[2].get(name):
            faults.append(f"pin {name} differs" if name in old[2] and name in new[2]
                          else f"pin {name} {'missing' if name in old[2] else 'added'}")
    for name in sorted(set(old[3]) | set(new[3])):
        if old[3].get(name) != new[3].get(name):
            faults.append(f"special net {name} differs" if name in old[3] and name in new[3]
                          else f"special net {name} {'missing' if name in old[3] else 'added'}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} differences from {args.reference}")
    print(f"footprint check: pass, die {new[0]}, {len(new[1])} macros, {len(new[2])} pins and "
          f"{len(new[3])} special nets as in {args.reference}")


if __name__ == "__main__":
    main()
