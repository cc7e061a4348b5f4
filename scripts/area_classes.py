#!/usr/bin/env python3
"""Standard cell area of a flat netlist, by class and by unit.

Reads a flat gate-level netlist (write_verilog of a layout, or synthesis) and
the Liberty views of its cells, and prints the area of each class of cell:
scan flops, synthesized logic, the repairs by kind, hold cells, clock tree,
spares, ties, port buffers, taps. Synthesized logic is split by unit: a
cell whose name carries no unit counts with the unit of the nearest register
or SRAM that it feeds, found by a walk back from the named cells.

Area is the Liberty area, or with --lef the cell's outline in the LEF, as
the floorplan check and sign-off count it. Fill and decoupling cells and the SRAMs are left
out of the total, as the floorplan check leaves them out of the standard cell
area; antenna diodes stay in, as they do there.

With --reference, the netlist before placement and repair (the floorplan's,
after the scan swap) is read too, and the area that repair gained by giving a
cell of that netlist another size is shown beside each class.

Every instance must fall into a class, every master must have a Liberty
area, and every statement of the module must be read: else the script fails.
"""
import argparse
import re
import sys
from collections import defaultdict, deque


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    """Cell areas and pin directions of every cell in the files."""
    areas, directions = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in text.splitlines():
            line = line.split("/*")[0]
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
                directions[cell] = {}
            elif cell is not None:
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match and pin is None:
                    pin, pin_depth = match.group(1), depth
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and pin is None:
                    areas[cell] = float(match.group(1))
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not areas:
        fail("no cell areas in the Liberty files")
    return areas, directions


def read_lef_areas(paths):
    """Cell outlines of the LEF files, in um2, as the floorplan check counts them."""
    areas = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if not size:
                fail(f"{path}: {match.group(1)} has no SIZE")
            areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not areas:
        fail("no cell outlines in the LEF files")
    return areas


def read_def_masters(path):
    """Instances and masters of a DEF's COMPONENTS section."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        fail(f"{path}: {len(found)} components read, {section.group(1)} declared")
    return {name.replace("\\", ""): (master, {}) for name, master in found}


# NETLIST
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances (name -> master, connections) and ports of the one module."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, not one flat module")
    body = text.split("endmodule")
    if len(body) != 2 or body[1].strip():
        fail(f"{path}: the module does not end with endmodule")
    head, rest = body[0].split(";", 1)
    instances, outputs = {}, set()
    for statement in rest.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "wire", "inout"):
            continue
        if word == "output":
            for name in re.split(r"[\s,]+", re.sub(r"\[[^]]*\]", "", statement)[6:].strip()):
                if name:
                    outputs.add(clean(name))
            continue
        if word == "assign":
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin, value in CONNECTION.findall(pins):
            nets = [clean(n.strip()) for n in value.strip("{} ").split(",")] if value.startswith("{") else [clean(value)]
            connections[pin] = [n for n in nets if n and not re.match(r"^\d*'[bh][01xz]+$", n)]
        if pins.strip() and not connections:
            fail(f"{path}: cannot read the connections of {clean(name)}")
        instances[clean(name)] = (master, connections)
    if not instances:
        fail(f"{path}: no instances")
    return instances, outputs


# CLASSES
# Names given by the flow and by the repairs; the rest is synthesis's.
REPAIR_NAMES = [
    (r"^rebuffer\d+$", "repair rebuffering"),
    (r"^(fanout|load_slew|wire|max_cap|max_length|split)\d+$", "fan-out and load-slew repair"),
    (r"^clone\d+$", "gate copies of repair"),
    (r"^hold\d+$", "hold repair"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^(clkbuf|clkload|clkinv|cts)\w*$|^clk_core_\w+$|^lead_\w+$", "clock tree"),
]
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
FLOP = re.compile(r"^sg13g2_(sdf|df)\w+$")
GATE = re.compile(r"^sg13g2_(s?lgcp)\w*$")
TAP = re.compile(r"^sg13g2_tap\w*$")
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap)_\d+$")
ANTENNA = re.compile(r"^sg13g2_antenna\w*$")
SYNTHESIZED = re.compile(r"^_\d+_$|^[A-Za-z_][\w$]*(\.[\w$\[\]]+)+$|^[\w$\[\]]+\$\w+$|^[\w$]+(\[\d+\])?$")


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def classify(name, master, macros, tie_kind):
    if master in macros:
        return "SRAMs (left out)"
    if LEFT_OUT.match(master):
        return "fill and decoupling (left out)"
    if name.startswith("spare_"):
        return "spares"
    if TIE.match(master):
        return tie_kind
    if ANTENNA.match(master):
        return "antenna diodes"
    if TAP.match(master):
        return "taps"
    for pattern, kind in REPAIR_NAMES:
        if re.match(pattern, name):
            return kind
    if GATE.match(master):
        return "clock gates"
    if SCAN_FLOP.match(master):
        return "scan flops"
    if FLOP.match(master):
        return "flops without scan"
    if SYNTHESIZED.match(name):
        return "synthesized logic"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="take the areas from these cell outlines")
    parser.add_argument("--reference", help="netlist or DEF of the floorplan, before any repair")
    parser.add_argument("--macros", nargs="*", default=["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"])
    parser.add_argument("--csv", help="also write the class table here")
    args = parser.parse_args()

    areas, directions = read_liberty(args.liberty)
    if args.lef:
        areas.update(read_lef_areas(args.lef))
    instances, outputs = read_netlist(args.netlist)
    macros = set(args.macros)

    missing = sorted({master for master, _ in instances.values() if master not in areas})
    if missing:
        fail(f"no Liberty area for {len(missing)} masters: {' '.join(missing[:5])}")

    # Drivers and loads of each net.
    driver, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                fail(f"{name}: {master} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    # Ties by what they hold.
    def tie_kind(name, pins):
        net = next((n[0] for p, n in pins.items() if n and directions[instances[name][0]][p] == "output"), None)
        held = [instances[load][0] for load, _ in loads.get(net, [])]
        if any(master in macros for master in held):
            return "ties at SRAM pins"
        if held and all(FLOP.match(master) for master in held):
            return "ties at register resets"
        return "ties, other"

    kind = {}
    for name, (master, pins) in instances.items():
        found = classify(name, master, macros, tie_kind(name, pins) if TIE.match(master) else None)
        if found is None:
            fail(f"instance {name} ({master}) falls into no class")
        kind[name] = found

    # Units: named cells by name, the rest by the nearest named cell they feed.
    unit = {}
    queue = deque()
    for name in instances:
        if "." in name and not name.startswith("spare_"):
            unit[name] = unit_of(name)
            queue.append(name)
    for net in outputs:
        if net in driver and driver[net] not in unit:
            unit[driver[net]] = "ports"
            queue.append(driver[net])
    while queue:
        name = queue.popleft()
        master, pins = instances[name]
        for pin, nets in pins.items():
            if directions[master].get(pin) == "output":
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and source not in unit and not source.startswith("spare_"):
                    unit[source] = unit[name]
                    queue.append(source)

    # Resizing against the reference.
    resized = defaultdict(float)
    resized_count = defaultdict(int)
    gone = [0, 0.0]
    if args.reference:
        if args.reference.endswith(".def"):
            reference = read_def_masters(args.reference)
        else:
            reference, _ = read_netlist(args.reference)
        for name, (master, _) in reference.items():
            if master not in areas:
                fail(f"no Liberty area for {master} of the reference")
            if name not in instances and not LEFT_OUT.match(master):
                gone[0] += 1
                gone[1] += areas[master]
            elif name in instances and instances[name][0] != master:
                resized[kind[name]] += areas[instances[name][0]] - areas[master]
                resized_count[kind[name]] += 1

    # TABLES
    count, area = defaultdict(int), defaultdict(float)
    for name, (master, _) in instances.items():
        count[kind[name]] += 1
        area[kind[name]] += areas[master]
    order = ["scan flops", "flops without scan", "synthesized logic", "clock gates", "repair rebuffering",
             "fan-out and load-slew repair", "gate copies of repair", "hold repair", "clock tree", "spares",
             "ties at SRAM pins", "ties at register resets", "ties, other", "port buffers", "antenna diodes", "taps"]
    total_area = sum(area[k] for k in order)
    total_count = sum(count[k] for k in order)
    print(f"netlist {args.netlist}")
    print(f"{'class':32s} {'cells':>7s} {'um2':>12s} {'share':>7s}" + (f" {'resized':>8s} {'resize um2':>11s}" if args.reference else ""))
    rows = []
    for k in order:
        share = 100 * area[k] / total_area if total_area else 0
        line = f"{k:32s} {count[k]:7d} {area[k]:12.1f} {share:6.2f}%"
        if args.reference:
            line += f" {resized_count[k]:8d} {resized[k]:+11.1f}"
        print(line)
        rows.append((k, count[k], area[k]))
    print(f"{'standard cells':32s} {total_count:7d} {total_area:12.1f}")
    if args.reference:
        print(f"{'cells of the reference taken out':32s} {gone[0]:7d} {gone[1]:12.1f}")
    for k in ("SRAMs (left out)", "fill and decoupling (left out)"):
        print(f"{k:32s} {count[k]:7d} {area[k]:12.1f}")

    print()
    print("by unit (a cell without a unit in its name counts with the nearest register or SRAM it feeds)")
    columns = ["scan flops", "synthesized logic", "repair rebuffering", "fan-out and load-slew repair", "hold repair"]
    print(f"{'unit':12s}" + "".join(f" {c[:16]:>16s}" for c in columns))
    units = sorted({unit.get(n, "none") for n in instances if kind[n] in columns})
    by_unit = defaultdict(float)
    for name, (master, _) in instances.items():
        if kind[name] in columns:
            by_unit[(unit.get(name, "none"), kind[name])] += areas[master]
    for u in units:
        print(f"{u:12s}" + "".join(f" {by_unit[(u, c)]:16.1f}" for c in columns))

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("class,cells,um2\n")
            for k, c, a in rows:
                handle.write(f"{k},{c},{a:.1f}\n")
            handle.write(f"standard cells,{total_count},{total_area:.1f}\n")


if __name__ == "__main__":
    main()
