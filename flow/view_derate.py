#!/usr/bin/env python3
"""Moves each port arc of a timing model onto the block's own derated port slack.

write_timing_model takes the derates into the input checks and the clock pin's
checks, but not into the clock-to-output arcs, and no model can hold port delays
that count from a register's derated clock arrival. flow/views.tcl therefore
writes the block's own port slack beside the model, with the derates, and
flow/view_timing.tcl times the model in a design that takes it under the same
port delays counted from the mean clock arrival. Each arc then moves by the
difference, edge by edge: a setup or hold check by the setup or hold slack that
the model has over the block, a late clock-to-output by the setup slack, an early one
(the group with an sdf_cond) by the hold slack. Transitions, loads and the clock
pin stay as written. Any arc that cannot be moved, and any unread line, stops
the script.
"""

import argparse
import re
import sys

# slack columns of the figure files, by check and edge
COLUMNS = {("setup", "rise"): 0, ("setup", "fall"): 1, ("hold", "rise"): 2, ("hold", "fall"): 3}
# tables of each kind of group, by the edge that they time
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
KEPT_TABLES = ("rise_transition", "fall_transition")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


class ModelError(Exception):
    pass


def slack(text):
    if text == "none":
        return None
    if not NUMBER.fullmatch(text):
        raise ModelError(f"'{text}' is not a slack")
    return float(text)


def read_figures(path):
    """A figure file: {port: [setup rise, setup fall, hold rise, hold fall]}, the ports kept as written, the mean."""
    figures, kept, mean = {}, set(), None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "arc" and len(words) == 7:
                figures[words[1]] = [slack(word) for word in words[3:]]
            elif words[0] == "keep" and len(words) == 2:
                kept.add(words[1])
            elif words[0] == "mean" and len(words) == 2:
                mean = float(words[1])
            else:
                raise ModelError(f"{path}:{number}: unread line '{line.strip()}'")
    if not figures:
        raise ModelError(f"{path} holds no port slack")
    return figures, kept, mean


def offset(port, check, edge, block, model):
    """Slack that the model has over the block for one check and edge of a port."""
    if port not in block or port not in model:
        raise ModelError(f"{port}: no {check} slack in the {'block' if port not in block else 'model'} figures")
    own, modelled = block[port][COLUMNS[(check, edge)]], model[port][COLUMNS[(check, edge)]]
    if own is None or modelled is None:
        raise ModelError(f"{port} {check} {edge}: the arc has no slack in the "
                         f"{'block' if own is None else 'model'} figures")
    return modelled - own


def moved(values, amount):
    def shift(match):
        return f"{float(match.group(0)) + amount:.3f}".rstrip("0").rstrip(".")
    return NUMBER.sub(shift, values)


def move_group(port, lines, block, model, moves):
    """The lines of one timing group of a pin, with its tables moved."""
    kind = None
    early = False
    for line in lines:
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        if re.match(r"\s*sdf_cond :", line):
            early = True
    if kind in ("setup_rising", "hold_rising"):
        check, tables, sign = kind.split("_")[0], CHECK_TABLES, 1.0
    elif kind == "rising_edge":
        # the early clock-to-output serves hold, and less delay there is less hold slack
        check, tables, sign = ("hold", DELAY_TABLES, -1.0) if early else ("setup", DELAY_TABLES, 1.0)
    else:
        raise ModelError(f"{port}: no rule to move a group of type {kind}")
    out = []
    table = None
    seen = set()
    for line in lines:
        match = re.match(r"\s*(\w+)\([^)]*\) \{$", line)
        if match and match.group(1) != "timing":
            name = match.group(1)
            if name in tables:
                table = name
                seen.add(tables[name])
                amount = sign * offset(port, check, tables[name], block, model)
                moves.append(abs(amount))
            elif name in KEPT_TABLES:
                table = None
            else:
                raise ModelError(f"{port} {kind}: no rule to move a table {name}")
            out.append(line)
            continue
        if table and re.match(r"\s*\}$", line):
            table = None
        elif table:
            if not re.match(r'\s*(values\()?"[-0-9., eE+]*"(,\\|\);)$', line):
                raise ModelError(f"{port} {kind}: unread table line '{line.strip()}'")
            prefix, numbers = line.split('"', 1)
            line = prefix + '"' + moved(numbers, amount)
        out.append(line)
    if not seen:
        raise ModelError(f"{port} {kind}: a group with no table to move")
    return out


def derate(model_lib, block, model, kept):
    lines = model_lib.splitlines()
    out = []
    pin = None
    moves = []
    ports = set()
    clocks = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("(.+)"\) \{$', line)
        if match:
            pin = match.group(1)
        # the clock pin's checks and clock tree delays stay as written
        if re.match(r"\s*clock : true;$", line):
            clocks.add(pin)
        if re.match(r"\s*timing\(\) \{$", line) and pin is not None and pin not in clocks:
            depth = 0
            group = []
            while True:
                if index >= len(lines):
                    raise ModelError(f"{pin}: a timing group without its end")
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            if pin in kept:
                out += group
            else:
                out += move_group(pin, group, block, model, moves)
                ports.add(pin)
            continue
        out.append(line)
        index += 1
    missing = sorted(port for port, figures in block.items() if port not in ports and port not in kept
                     and port not in clocks and any(value is not None for value in figures))
    if missing:
        raise ModelError(f"{len(missing)} ports have a slack but no arc in the model, such as {missing[0]}")
    return out, ports, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    parser.add_argument("--block", required=True, help="the block's own port slack, from flow/views.tcl")
    parser.add_argument("--timed", required=True, help="the model's port slack, from flow/view_timing.tcl")
    parser.add_argument("--out", required=True, help="Liberty with the arcs moved")
    args = parser.parse_args()
    try:
        block, kept, mean = read_figures(args.block)
        model, _, _ = read_figures(args.timed)
        if mean is None:
            raise ModelError(f"{args.block} gives no mean clock arrival")
        with open(args.model) as stream:
            text = stream.read()
        lines, ports, moves = derate(text, block, model, kept)
    except (OSError, ValueError, ModelError) as error:
        print(f"view_derate: {error}", file=sys.stderr)
        return 1
    header = [index for index, line in enumerate(lines) if line.startswith("library (")]
    if len(header) != 1:
        print(f"view_derate: {args.model} does not hold one library", file=sys.stderr)
        return 1
    lines.insert(header[0] + 1, f"  /* Port arcs moved onto the block's own derated slack by flow/view_derate.py:"
                                f" {len(ports)} ports, by {min(moves):.1f} to {max(moves):.1f} ps. They hold for port"
                                f" delays counted from the mean clock arrival at the registers, {mean:.3f} ps. */")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"view_derate: {len(ports)} ports, {len(moves)} tables moved by {min(moves):.1f} to {max(moves):.1f} ps;"
          f" kept as written: {' '.join(sorted(kept)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
