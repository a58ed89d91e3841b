#!/usr/bin/env python3
"""Counts the standard cells of a layout and its hold buffers, as run record r4 counts them.

Standard cells are all placed instances but the macros, tap cells, edge cells, fill
and decap, and an area is the LEF area of the cell. A hold buffer is an instance
named hold<N>, the name that the layout tool's hold repair gives. Each one is put
on the path that it delays: a scan-in path if the buffers behind it reach an SI
pin, a macro input if they reach a pin of a macro, and a functional path else.
The script exits 1 when the DEF or a LEF that it needs cannot be read, when a
component's master has no LEF, or when the counts exceed --max-hold or --max-area.
"""

import argparse
import collections
import gzip
import re
import sys

NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                if words[1] == "BLOCK":
                    blocks.add(macro)
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    pins_open = False
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in read_text(path).splitlines():
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = "components"
            continue
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
            continue
        if section == "components" and text.startswith("- "):
            words = text.split()
            components[words[1]] = words[2]
        elif section == "nets":
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = []
                pins_open = True
                text = text[2 + len(net):]
            if net is not None:
                # the pins come first; wiring and properties follow a '+'
                if pins_open:
                    head, plus, _ = text.partition("+")
                    nets[net].extend(pin_pattern.findall(head))
                    pins_open = not plus
                if text.endswith(";"):
                    net = None
    if not components or not nets:
        raise ValueError(f"{path}: no components or nets read")
    return components, nets


def classify_holds(components, nets, blocks):
    net_of_pin = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = name
    kinds = collections.Counter()
    for instance, master in components.items():
        if not HOLD_NAME.match(instance):
            continue
        kind = "functional"
        todo = [net_of_pin.get((instance, "Y"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in nets.get(net, []):
                load_master = components.get(load, "")
                if pin == "SI":
                    kind = "scan-in"
                elif load_master in blocks and kind != "scan-in":
                    kind = "macro input"
                elif pin == "A" and BUFFER_MASTER.match(load_master) and HOLD_NAME.match(load):
                    todo.append(net_of_pin.get((load, "Y")))
        kinds[kind] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes; repeat")
    parser.add_argument("--max-hold", type=int, help="fail above this many hold buffers")
    parser.add_argument("--max-area", type=float, help="fail above this standard-cell area, um2")
    args = parser.parse_args()
    try:
        sizes, blocks = read_lef_sizes(args.lef)
        components, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"count_cells: {error}")
        return 1
    missing = sorted({master for master in components.values() if master not in sizes})
    if missing:
        print(f"count_cells: {len(missing)} masters without a LEF size, such as {missing[0]}")
        return 1
    cells = 0
    area = 0.0
    hold_area = 0.0
    holds = 0
    for instance, master in components.items():
        if master in blocks or NOT_COUNTED.match(master) or instance.startswith(("TAP_", "PHY_")):
            continue
        cells += 1
        area += sizes[master]
        if HOLD_NAME.match(instance):
            holds += 1
            hold_area += sizes[master]
    kinds = classify_holds(components, nets, blocks)
    delay_cells = sum(1 for instance, master in components.items()
                      if HOLD_NAME.match(instance) and master.startswith("HB"))
    print(f"standard cells {cells} area {area:.1f} um2")
    print(f"hold buffers {holds} area {hold_area:.1f} um2 delay cells {delay_cells}")
    for kind in ("scan-in", "functional", "macro input"):
        print(f"hold buffers on {kind} paths {kinds[kind]}")
    status = 0
    if args.max_hold is not None and holds > args.max_hold:
        print(f"count_cells: {holds} hold buffers, over the limit of {args.max_hold}")
        status = 1
    if args.max_area is not None and area > args.max_area:
        print(f"count_cells: {area:.1f} um2 of standard cells, over the limit of {args.max_area:.1f}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
