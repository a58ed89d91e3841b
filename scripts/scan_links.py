#!/usr/bin/env python3
"""Counts the scan links of a layout by clock leaf and by the hold buffers on them.

A link runs from the QN pin of one scan flop to the SI pin of the next, across
the hold buffers (instances named hold<N>) that repair put between them. Two
flops share a leaf when their CLK pins are on one net. Exits 1 when the DEF
cannot be read or holds no link.
"""

import argparse
import collections
import sys

from count_cells import HOLD_NAME, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        components, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"scan_links: {error}")
        return 1
    net_of_pin = {}
    driver = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = name
            if pin in ("Y", "QN", "Q"):
                driver[name] = instance
    links = collections.Counter()
    buffers = collections.Counter()
    for instance, master in components.items():
        if not master.startswith("SDF"):
            continue
        net = net_of_pin.get((instance, "SI"))
        count = 0
        while net in driver and HOLD_NAME.match(driver[net]):
            net = net_of_pin.get((driver[net], "A"))
            count += 1
        source = driver.get(net)
        if source is None or not components.get(source, "").startswith("SDF"):
            continue
        same = net_of_pin.get((instance, "CLK")) == net_of_pin.get((source, "CLK"))
        kind = "same leaf" if same else "other leaf"
        links[(kind, count > 0)] += 1
        buffers[kind] += count
    if not links:
        print("scan_links: no link from flop to flop")
        return 1
    print(f"{'links':<12} {'count':>7} {'buffered':>9} {'hold buffers':>13}")
    for kind in ("same leaf", "other leaf"):
        total = links[(kind, False)] + links[(kind, True)]
        print(f"{kind:<12} {total:>7} {links[(kind, True)]:>9} {buffers[kind]:>13}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
