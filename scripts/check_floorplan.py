#!/usr/bin/env python3
"""Floorplan and scan targets of a placed design and of the flow's settings."""

import argparse
import os
import re
import sys

# targets
# the outline frozen with the RTL (doc/plan.rst, Outline), in um
CORE_SIZE_UM = (173.880, 260.820)
DIE_SIZE_UM = (176.040, 264.060)
OUTLINE_TOLERANCE_UM = 0.0005
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.005
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
MIN_HALO_UM = 1.0
MIN_PIN_EDGE_CLEARANCE_UM = 5.0
PIN_LAYERS = {"M4", "M6"}
TOP_SIGNAL_LAYER = 7
CHAIN_COUNT = 16
MAX_CHAIN_SPREAD = 1

LAYER_NUMBER = re.compile(r"^M(\d+)$")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.signal_wire_layers = set()
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = [number / self.units for number in numbers[:4]]
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "SPECIALNETS":
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self._statement(section, statement)
                    statement = []

    def _row(self, words):
        x, y = int(words[3]) / self.units, int(words[4]) / self.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]) / self.units, int(words[12]) / self.units
        self.rows.append({"site": words[2], "x": x, "y": y, "width": count_x * step_x,
                          "rows": count_y, "step_y": step_y})

    def row_boxes(self, sites):
        boxes = []
        for row in self.rows:
            site_width, site_height = sites[row["site"]]
            height = (row["rows"] - 1) * row["step_y"] + site_height
            boxes.append((row["x"], row["y"], row["x"] + row["width"], row["y"] + height))
        return boxes

    def _statement(self, section, words):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["location"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = [int(value) / self.units for value in words[index + 1:index + 5]]
            self.components[name] = component
        elif section == "PINS":
            pin = {"net": None, "use": None, "layers": [], "location": None}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[name] = pin
        elif section == "NETS":
            terminals = []
            index = 2
            while index < len(words) and words[index] == "(":
                terminals.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            self.nets[name] = terminals
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    self.signal_wire_layers.add(words[index + 1])


def read_sizes(lef_paths):
    """Size and class of every macro, and the size of every site, in the LEF files."""
    sizes = {}
    sites = {}
    for path in lef_paths:
        master = None
        site = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "SITE" and master is None:
                    site = words[1]
                elif site and len(words) >= 4 and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    sizes[master] = {"size": None, "class": None}
                elif master and words and words[0] == "CLASS":
                    sizes[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes, sites


def read_tcl_settings(path):
    """Plain 'set name value' lines of a settings file."""
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_pin_order(path):
    pins = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line and not line.startswith("#") and not line.startswith("@"):
                pins.append(line)
    return pins


def read_chains(path):
    chains = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "length": int(words[5]), "flops": []})
            elif words and chains:
                chains[-1]["flops"].append(words[0])
    return chains


def layer_number(layer):
    match = LAYER_NUMBER.match(layer)
    return int(match.group(1)) if match else None


class Checker:

    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, condition, target, detail):
        if condition:
            self.passes.append(f"{target}: {detail}")
        else:
            self.misses.append(f"{target}: {detail}")
        return condition


def core_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def macro_box(layout, sizes, component):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def check_outline(checker, floorplan, sizes, sites, settings):
    for key, value in zip(("core_width", "core_height"), CORE_SIZE_UM):
        setting = settings.get(key)
        checker.expect(setting is not None and abs(float(setting) - value) <= OUTLINE_TOLERANCE_UM,
                       "outline setting", f"{key} is {setting} (frozen at {value:.3f} um)")

    left, bottom, right, top = core_box(floorplan.row_boxes(sites))
    core_area = (right - left) * (top - bottom)
    area = 0.0
    for component in floorplan.components.values():
        info = sizes.get(component["master"])
        if info is None:
            checker.expect(False, "utilization", f"master {component['master']} has no LEF size")
            return
        if info["class"] and "WELLTAP" in info["class"]:
            continue
        width, height = info["size"]
        area += width * height
    utilization = area / core_area
    checker.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                   f"{100 * utilization:.2f}% of a {right - left:.3f} x {top - bottom:.3f} um core "
                   f"at the floorplan (target {100 * UTILIZATION:.0f}%)")
    checker.expect(abs(right - left - CORE_SIZE_UM[0]) <= OUTLINE_TOLERANCE_UM
                   and abs(top - bottom - CORE_SIZE_UM[1]) <= OUTLINE_TOLERANCE_UM, "core outline",
                   f"core {right - left:.3f} x {top - bottom:.3f} um "
                   f"(frozen at {CORE_SIZE_UM[0]:.3f} x {CORE_SIZE_UM[1]:.3f} um)")
    aspect = (top - bottom) / (right - left)
    checker.expect(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO, "aspect ratio",
                   f"core height over width {aspect:.4f} (target {ASPECT_RATIO})")
    die_left, die_bottom, die_right, die_top = floorplan.die
    checker.expect(abs(die_right - die_left - DIE_SIZE_UM[0]) <= OUTLINE_TOLERANCE_UM
                   and abs(die_top - die_bottom - DIE_SIZE_UM[1]) <= OUTLINE_TOLERANCE_UM, "die outline",
                   f"die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um "
                   f"(frozen at {DIE_SIZE_UM[0]:.3f} x {DIE_SIZE_UM[1]:.3f} um)")
    die_aspect = (die_top - die_bottom) / (die_right - die_left)
    checker.expect(abs(die_aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO, "die aspect ratio",
                   f"die height over width {die_aspect:.4f} (target {ASPECT_RATIO})")


def check_macros(checker, placed, sizes, sites, pin_edges, settings):
    die_left, die_bottom, die_right, die_top = placed.die
    clearance = float(settings["pin_edge_clearance"])
    checker.expect(clearance >= MIN_PIN_EDGE_CLEARANCE_UM, "pin edge clearance setting",
                   f"pin_edge_clearance is {clearance} um (at least {MIN_PIN_EDGE_CLEARANCE_UM})")
    macros = {name: component for name, component in placed.components.items()
              if sizes.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    checker.expect(len(macros) > 0, "macros", f"{len(macros)} macros in the layout")
    boxes = {}
    for name, component in sorted(macros.items()):
        orient = component["orient"]
        checker.expect(orient in MACRO_ORIENTS, "macro orientation",
                       f"{name} is {orient}" + (f" ({MACRO_ORIENTS[orient]})" if orient in MACRO_ORIENTS
                                                 else ", only R0 (N) and MY (FN) are allowed"))
        checker.expect(component["status"] in ("FIXED", "FIRM"), "macro placement",
                       f"{name} is {component['status']}")
        halo = component["halo"]
        checker.expect(halo is not None and min(halo) >= MIN_HALO_UM, "macro halo",
                       f"{name} has halo {halo} (at least {MIN_HALO_UM} um each side)")
        box = macro_box(placed, sizes, component)
        boxes[name] = (box, halo or [0, 0, 0, 0])
        distances = {"west": box[0] - die_left, "east": die_right - box[2],
                     "north": die_top - box[3], "south": box[1] - die_bottom}
        for edge in pin_edges:
            checker.expect(distances[edge] >= MIN_PIN_EDGE_CLEARANCE_UM, "macro clear of pin edges",
                           f"{name} lies {distances[edge]:.2f} um from the {edge} edge "
                           f"(at least {MIN_PIN_EDGE_CLEARANCE_UM})")

    # keep-outs: no row and no standard cell inside a macro's halo
    intruders = []
    for name, component in placed.components.items():
        info = sizes.get(component["master"])
        if name in macros or info is None or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = info["size"]
        for macro, (box, halo) in boxes.items():
            if (x < box[2] + halo[2] - 1e-6 and x + width > box[0] - halo[0] + 1e-6
                    and y < box[3] + halo[3] - 1e-6 and y + height > box[1] - halo[1] + 1e-6):
                intruders.append(f"{name} in {macro}")
    checker.expect(not intruders, "macro keep-outs",
                   f"{len(intruders)} cells inside a halo" + (f", such as {intruders[0]}" if intruders else ""))
    rows_inside = 0
    for row in placed.row_boxes(sites):
        for box, halo in boxes.values():
            if (row[0] < box[2] + halo[2] - 1e-6 and row[2] > box[0] - halo[0] + 1e-6
                    and row[1] < box[3] + halo[3] - 1e-6 and row[3] > box[1] - halo[1] + 1e-6):
                rows_inside += 1
    checker.expect(rows_inside == 0, "macro keep-outs", f"{rows_inside} rows reach into a halo")


def pin_edge(pin, die):
    x, y = pin["location"]
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get), distances


def check_pins(checker, placed, orders):
    signal_pins = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = set()
    for edge, names in orders.items():
        previous = None
        out_of_order = []
        wrong_side = []
        wrong_layer = []
        missing = []
        for name in names:
            listed.add(name)
            pin = signal_pins.get(name)
            if pin is None or pin["location"] is None:
                missing.append(name)
                continue
            side, distances = pin_edge(pin, placed.die)
            if side != edge or distances[side] > 1.0:
                wrong_side.append(f"{name} on the {side} edge")
            if not set(pin["layers"]) or not set(pin["layers"]) <= PIN_LAYERS:
                wrong_layer.append(f"{name} on {'/'.join(pin['layers'])}")
            position = pin["location"][1] if edge in ("west", "east") else pin["location"][0]
            if previous is not None and position <= previous[1]:
                out_of_order.append(f"{name} at {position:.3f} after {previous[0]} at {previous[1]:.3f}")
            previous = (name, position)
        checker.expect(not missing, "pins placed", f"{edge}: {len(missing)} listed pins not in the layout"
                       + (f", such as {missing[0]}" if missing else ""))
        checker.expect(not wrong_side, "pin sides", f"{edge}: {len(wrong_side)} pins off their edge"
                       + (f", such as {wrong_side[0]}" if wrong_side else ""))
        checker.expect(not wrong_layer, "pin layers", f"{edge}: {len(wrong_layer)} pins off M4 and M6"
                       + (f", such as {wrong_layer[0]}" if wrong_layer else ""))
        checker.expect(not out_of_order, "pin order", f"{edge}: {len(names)} pins, {len(out_of_order)} out of order"
                       + (f", such as {out_of_order[0]}" if out_of_order else ""))
    unlisted = sorted(set(signal_pins) - listed)
    checker.expect(not unlisted, "pin order", f"{len(unlisted)} ports in no order file"
                   + (f", such as {unlisted[0]}" if unlisted else ""))


def check_layers(checker, placed, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(layer) for layer in settings[key].split("-"))
        checker.expect(low is not None and high is not None and 1 <= low <= high == TOP_SIGNAL_LAYER,
                       "routing layers", f"{key} is {settings[key]} (within M1 to M{TOP_SIGNAL_LAYER}, up to M7)")
    pin_layers = set(settings["pin_layers"].split())
    checker.expect(pin_layers == PIN_LAYERS, "pin layer setting", f"pin_layers is {' '.join(sorted(pin_layers))}")
    above = sorted(layer for layer in placed.signal_wire_layers
                   if layer_number(layer) is not None and layer_number(layer) > TOP_SIGNAL_LAYER)
    checker.expect(not above, "routing layers", "no signal wire above M7" if not above
                   else f"signal wires on {', '.join(above)}")


def check_chains(checker, placed, chains):
    checker.expect(len(chains) == CHAIN_COUNT, "scan chains", f"{len(chains)} chains in the report "
                   f"(target {CHAIN_COUNT})")
    if not chains:
        return
    lengths = [chain["length"] for chain in chains]
    checker.expect(max(lengths) - min(lengths) <= MAX_CHAIN_SPREAD, "scan chain balance",
                   f"lengths {min(lengths)} to {max(lengths)}")
    scan_flops = {name for name, component in placed.components.items() if component["master"].startswith("SDF")}
    chained = [flop for chain in chains for flop in chain["flops"]]
    checker.expect(len(chained) == len(set(chained)) and set(chained) == scan_flops, "scan chains",
                   f"{len(set(chained))} flops in chains, {len(scan_flops)} scan flops in the layout")

    # follow each chain through the nets of the layout, across the buffers,
    # inverter pairs and lockup latches that may stand between two flops
    net_of_pin = {}
    for net, terminals in placed.nets.items():
        for instance, pin in terminals:
            net_of_pin[(instance, pin)] = net

    def equal_nets(start):
        reached = {start: 0}
        todo = [start]
        while todo:
            net = todo.pop()
            for instance, pin in placed.nets.get(net, []):
                master = placed.components.get(instance, {}).get("master", "")
                if pin == "A" and master.startswith(("BUF", "HB", "CKBUF")):
                    step, output = 0, "Y"
                elif pin == "A" and master.startswith(("INV", "CKINV")):
                    step, output = 1, "Y"
                elif pin == "D" and master.startswith(("DLL", "DHL")):
                    step, output = 0, "Q"
                else:
                    continue
                following = net_of_pin.get((instance, output))
                if following and following not in reached:
                    reached[following] = reached[net] ^ step
                    todo.append(following)
        return {net for net, parity in reached.items() if parity == 0}

    broken = []
    for chain in chains:
        net = net_of_pin.get(("PIN", chain["scan_in"]))
        for flop in chain["flops"]:
            if net is None or net_of_pin.get((flop, "SI")) not in equal_nets(net):
                broken.append(f"chain {chain['index']} at {flop}")
                break
            net = net_of_pin.get((flop, "QN"))
        else:
            if net is None or net_of_pin.get(("PIN", chain["scan_out"])) not in equal_nets(net):
                broken.append(f"chain {chain['index']} at {chain['scan_out']}")
    checker.expect(not broken, "scan chain connections", "every chain runs from its scan_in to its scan_out"
                   if not broken else f"{len(broken)} chains broken, such as {broken[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", name) for name in sorted(os.listdir(os.path.join(args.platform, "lef")))
            if name.startswith(("asap7sc7p5t_28_", "fake"))]
    sizes, sites = read_sizes(lefs + [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")])
    settings = read_tcl_settings(os.path.join(args.flow, "settings", "floorplan.tcl"))
    settings.update(read_tcl_settings(os.path.join(args.flow, "settings", "common.tcl")))
    orders = {edge: read_pin_order(os.path.join(args.flow, "pins", f"{edge}.txt"))
              for edge in ("west", "east", "north", "south")
              if os.path.exists(os.path.join(args.flow, "pins", f"{edge}.txt"))}

    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    chains = read_chains(args.chains)

    checker = Checker()
    check_outline(checker, floorplan, sizes, sites, settings)
    check_macros(checker, placed, sizes, sites, list(orders), settings)
    check_pins(checker, placed, orders)
    check_layers(checker, placed, settings)
    check_chains(checker, placed, chains)

    for line in checker.passes:
        print(f"ok    {line}")
    for line in checker.misses:
        print(f"MISS  {line}")
    print(f"floorplan check: {len(checker.passes)} passed, {len(checker.misses)} failed")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
