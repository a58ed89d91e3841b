#!/usr/bin/env python3
"""Read-back of the hand-off views, and their port timing against the budgets."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

DESIGN = "rmc"
WRAPPER_TOP = "rmc_parent"
WRAPPER_INSTANCE = "u_rmc"
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
SESSION_TIMEOUT_S = 1800
MISSES_SHOWN = 20
# The views carry the block's derated port slack, so each port arc timed on a
# view must come within this of the block's own, edge by edge.
AGREEMENT_PS = 1.0
ARC_EDGES = (("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall"))

# a session's own messages that a clean read-back never prints
WARNING = re.compile(r"\bwarning\b|\berror\b|\[warn", re.IGNORECASE)
BUDGET_COLUMNS = ("Ports", "Input delay", "Output delay", "Minimum", "Driver", "Load")
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04\x00"


class Checker:

    def __init__(self):
        self.misses = []
        self.passes = []
        self.figures = []

    def expect(self, condition, target, detail):
        (self.passes if condition else self.misses).append(f"{target}: {detail}")
        return condition


def section_lines(path, title):
    with open(path) as source:
        lines = source.read().splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            body = []
            for next_index in range(index + 2, len(lines)):
                following = lines[next_index + 1] if next_index + 1 < len(lines) else ""
                if re.fullmatch(r"[-=~]{3,}", following.strip()) and lines[next_index].strip():
                    break
                body.append(lines[next_index])
            return body
    return None


def simple_table(lines):
    """The first simple table of an rst section, as a list of rows of cells."""
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        return None
    spans = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for index in range(rules[0] + 1, rules[2]):
        line = lines[index]
        if index == rules[1] or not line.strip():
            continue
        cells = [line[start:end].strip() for start, end in zip(spans, spans[1:] + [len(line)])]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
    return rows


def quantity(text, unit):
    match = re.fullmatch(rf"(-?\d+(?:\.\d+)?) {unit}", text.strip())
    if not match:
        raise ValueError(f"'{text}' is not a figure in {unit}")
    return float(match.group(1))


def read_budgets(path):
    lines = section_lines(path, "Port timing")
    if lines is None:
        raise ValueError(f"{path} has no section Port timing")
    rows = simple_table(lines)
    if not rows or tuple(rows[0]) != BUDGET_COLUMNS:
        raise ValueError(f"the table of Port timing in {path} does not have the columns {', '.join(BUDGET_COLUMNS)}")
    budgets = []
    for row in rows[1:]:
        pattern = row[0].strip("`")
        budgets.append({"pattern": pattern, "input": quantity(row[1], "ps"), "output": quantity(row[2], "ps"),
                        "minimum": quantity(row[3], "ps"), "driver": row[4].strip("`"), "load": quantity(row[5], "fF")})
    if not budgets:
        raise ValueError(f"the table of Port timing in {path} has no rows")
    return budgets


def joined_commands(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_files(checker, views, names):
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    checker.expect(not missing, "view files", f"{len(names)} present" if not missing
                   else f"missing or empty: {' '.join(missing)}")
    gds = [name for name in names if name.endswith(".gds") and name not in missing]
    for name in gds:
        path = os.path.join(views, name)
        with open(path, "rb") as stream:
            head = stream.read(4)
            stream.seek(-4, os.SEEK_END)
            tail = stream.read(4)
        checker.expect(head == GDS_HEADER and tail == GDS_END, f"gds {name}",
                       "opens with a header and ends with the library's end" if head == GDS_HEADER and tail == GDS_END
                       else "not a complete GDS stream")
    return not missing


def check_sdc(checker, path, label="sdc"):
    commands = joined_commands(path)
    sourced = [command for command in commands if command.split()[0] in ("source", "read_sdc", "load")]
    unresolved = []
    delays = 0
    for command in commands:
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if "$" in bare or "[expr" in bare:
            unresolved.append(command)
        words = command.split()
        if words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            if not re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
                unresolved.append(command)
    checker.expect(not sourced, f"{label} sources nothing", "no file sourced" if not sourced else sourced[0])
    checker.expect(delays and not unresolved, f"{label} port delays",
                   f"{delays} port delays given as numbers" if delays and not unresolved
                   else (unresolved[0] if unresolved else "no port delay"))
    clock = period = uncertainty = None
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{?([^\s\}]+)\}?\]", command)
        if match:
            clock, period = {"name": match.group(1), "port": match.group(3)}, float(match.group(2))
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+)", command)
        if match:
            uncertainty = uncertainty or {}
            uncertainty[match.group(1)] = float(match.group(2))
    complete = period is not None and uncertainty is not None and len(uncertainty) == 2
    checker.expect(complete, f"{label} clock", f"{clock['name']} at port {clock['port']}, period {period:g} ps, uncertainty"
                   f" {uncertainty['setup']:g} ps setup and {uncertainty['hold']:g} ps hold" if complete
                   else "no clock period or uncertainty in the SDC")
    return clock, period, uncertainty


def check_mode(checker, path, label, scan_enable):
    """The case analysis on the scan enable that selects the mode."""
    held = [command for command in joined_commands(path) if command.split()[0] == "set_case_analysis"
            and re.search(r"\[get_ports \{?scan_en\}?\]", command)]
    values = sorted({command.split()[1] for command in held})
    checker.expect(values == [str(scan_enable)], f"{label} mode",
                   f"scan_en held at {scan_enable}" if values == [str(scan_enable)]
                   else f"scan_en held at {', '.join(values) or 'nothing'}, not {scan_enable}")


def run_session(step, corner, views, work, command, extra, name=None):
    name = name or f"{step}_{corner}"
    out = os.path.join(work, f"{name}.txt")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_STEP=step, CHECK_CORNER=corner, CHECK_VIEWS=views, CHECK_OUT=out, **extra)
    with open(log, "w") as stream:
        try:
            status = subprocess.run(shlex.split(command) + [SESSION_SCRIPT], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    with open(log) as stream:
        warnings = [line.strip() for line in stream if WARNING.search(line)]
    records = []
    if os.path.exists(out):
        with open(out) as stream:
            records = [line.split() for line in stream if line.strip()]
    return status, warnings, records, log


def session_ok(checker, label, status, warnings, records, log):
    clean = status == 0 and not warnings and records
    detail = "read with no warning"
    if status != 0:
        detail = f"ended with status {status}, log {log}"
    elif warnings:
        detail = f"{len(warnings)} warnings, such as '{warnings[0]}' (log {log})"
    elif not records:
        detail = f"wrote no results (log {log})"
    return checker.expect(clean, label, detail)


def slack_value(text):
    return None if text in ("none", "inf") else float(text)


def budget_of(budgets, port):
    for budget in budgets:
        if fnmatch.fnmatchcase(port, budget["pattern"]):
            return budget
    return None


def port_groups(ports):
    """Ports by name, with their direction and bit range."""
    groups = {}
    for name, direction in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = groups.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            group["bits"].append(bit)
    return groups


def write_wrapper(path, ports):
    groups = port_groups(ports)
    lines = [f"module {WRAPPER_TOP} ({', '.join(groups)});"]
    for base, group in groups.items():
        width = f" [{max(group['bits'])}:{min(group['bits'])}]" if group["bits"] else ""
        lines.append(f"  {group['direction']}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in groups)
    lines += [f"  {DESIGN} {WRAPPER_INSTANCE} (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def driver_lines(budgets):
    return [f'set_driving_cell -lib_cell {budget["driver"]} [get_ports -filter "direction == input" {budget["pattern"]}]'
            for budget in budgets]


def write_driver_sdc(path, budgets):
    with open(path, "w") as stream:
        stream.write("\n".join(driver_lines(budgets)) + "\n")


def write_budget_sdc(path, budgets, clock, period, uncertainty, mean_arrival):
    name = clock["name"]
    lines = [f"create_clock -name {name} -period {period} [get_ports {clock['port']}]",
             f"set_clock_uncertainty -setup {uncertainty['setup']} [get_clocks {name}]",
             f"set_clock_uncertainty -hold {uncertainty['hold']} [get_clocks {name}]",
             # An ideal clock would back the model's own clock tree path out of
             # every arc, so the clock is propagated as in the design that takes it.
             f"set_propagated_clock [get_clocks {name}]"]
    for budget in budgets:
        inputs = f'[get_ports -filter "direction == input" {budget["pattern"]}]'
        outputs = f'[get_ports -filter "direction == output" {budget["pattern"]}]'
        lines += driver_lines([budget]) + [
                  f"set_load {budget['load']} {outputs}",
                  f"set_input_delay -clock {name} -max {mean_arrival + budget['input']:.3f} {inputs}",
                  f"set_input_delay -clock {name} -min {mean_arrival + budget['minimum']:.3f} {inputs}",
                  f"set_output_delay -clock {name} -max {budget['output'] - mean_arrival:.3f} {outputs}",
                  f"set_output_delay -clock {name} -min {budget['minimum'] - mean_arrival:.3f} {outputs}"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def judge_slacks(checker, label, corner, slacks, directions, budgets):
    """Worst setup and hold slack of each budget row and direction, and every port over its budget."""
    over = []
    worst = {}
    unconstrained = []
    for port, (setup, hold) in sorted(slacks.items()):
        budget = budget_of(budgets, port)
        if budget is None:
            continue
        if setup is None and hold is None:
            unconstrained.append(port)
            continue
        key = (budget["pattern"], directions[port])
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack is None:
                continue
            if slack < 0:
                over.append(f"{port} {check} slack {slack:+.1f} ps")
            if (key, check) not in worst or slack < worst[(key, check)][0]:
                worst[(key, check)] = (slack, port)
    for (key, check), (slack, port) in sorted(worst.items()):
        checker.figures.append(f"{label} {corner} {key[0]} {key[1]} {check}: worst slack {slack:+.1f} ps at {port}")
    for line in over[:MISSES_SHOWN]:
        checker.misses.append(f"{label} {corner}: {line}")
    if len(over) > MISSES_SHOWN:
        checker.misses.append(f"{label} {corner}: {len(over) - MISSES_SHOWN} more port checks over budget")
    if not over:
        judged = sum(1 for port in slacks if budget_of(budgets, port)) - len(unconstrained)
        checker.passes.append(f"{label} {corner}: {judged} ports within their budgets")
    if unconstrained:
        checker.figures.append(f"{label} {corner}: {len(unconstrained)} ports with no timing arc, such as"
                               f" {unconstrained[0]}")
    return not over


def arc_slacks(checker, label, records):
    """Each port's slack edge by edge from a session's arc records, or None on an unread record."""
    arcs = {}
    for record in records:
        if record[0] != "arc":
            continue
        try:
            if len(record) != 2 + len(ARC_EDGES):
                raise ValueError("wrong number of fields")
            arcs[record[1]] = [slack_value(value) for value in record[2:]]
        except ValueError as error:
            checker.misses.append(f"{label}: unread arc record '{' '.join(record)}' ({error})")
            return None
    if not arcs:
        checker.misses.append(f"{label}: no arc records")
        return None
    return arcs


def compare_arcs(checker, corner, block, view, budgets, work):
    """Each port arc's slack on the view against the block's own, edge by edge; a figure on one side only fails."""
    label = f"view against block {corner}"
    differ = []
    compared = 0
    worst = None
    rows = []
    for port in sorted(set(block) | set(view)):
        if budget_of(budgets, port) is None:
            continue
        for column, (check, edge) in enumerate(ARC_EDGES):
            own = block[port][column] if port in block else None
            modelled = view[port][column] if port in view else None
            if own is None and modelled is None:
                continue
            if own is None or modelled is None:
                rows.append(f"{port} {check} {edge} {modelled or 'none'} {own or 'none'} missing")
                differ.append((float("inf"), port, check, edge, modelled, own))
                continue
            compared += 1
            difference = modelled - own
            rows.append(f"{port} {check} {edge} {modelled:.3f} {own:.3f} {difference:+.3f}")
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port, check, edge, modelled, own)
            if abs(difference) > AGREEMENT_PS:
                differ.append((abs(difference), port, check, edge, modelled, own))
    path = os.path.join(work, f"arcs_{corner}.txt")
    with open(path, "w") as stream:
        stream.write("# port check edge view block difference, in ps\n" + "\n".join(rows) + "\n")

    def figure(value):
        return "none" if value is None else f"{value:+.2f} ps"

    if not compared and not differ:
        checker.misses.append(f"{label}: no port arc with a figure on either side ({path})")
        return False
    if differ:
        _, port, check, edge, modelled, own = max(differ, key=lambda item: item[0])
        checker.misses.append(f"{label}: {len(differ)} of {compared + sum(1 for item in differ if item[0] == float('inf'))}"
                              f" port arcs differ by more than {AGREEMENT_PS:g} ps or lack a figure, such as {port}"
                              f" {check} {edge}: view {figure(modelled)}, block {figure(own)} ({path})")
        return False
    difference, port, check, edge, modelled, own = worst
    checker.passes.append(f"{label}: {compared} port arcs within {AGREEMENT_PS:g} ps of the block's own slack")
    checker.figures.append(f"{label}: worst difference {difference:+.3f} ps at {port} {check} {edge}"
                           f" (view {figure(modelled)}, block {figure(own)})")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--files", required=True, help="names of the view files")
    parser.add_argument("--corners", required=True, help="corners of the timing views")
    parser.add_argument("--budgets", required=True, help="document with the table of port budgets")
    parser.add_argument("--run", required=True, help="command that runs a timing session on a Tcl script")
    parser.add_argument("--work", required=True, help="folder for the sessions' files")
    args = parser.parse_args()

    checker = Checker()
    os.makedirs(args.work, exist_ok=True)
    views = os.path.abspath(args.views)
    corners = args.corners.split()
    try:
        budgets = read_budgets(args.budgets)
    except (OSError, ValueError) as error:
        print(f"MISS  port budgets: {error}")
        return 1
    checker.passes.append("port budgets: " + ", ".join(
        f"{budget['pattern']} in {budget['input']:g} out {budget['output']:g} min {budget['minimum']:g} ps"
        for budget in budgets))

    if not check_files(checker, views, args.files.split()):
        return report(checker)
    clock, period, uncertainty = check_sdc(checker, os.path.join(views, f"{DESIGN}.sdc"))
    check_mode(checker, os.path.join(views, f"{DESIGN}.sdc"), "sdc", 0)
    shift_sdc = f"{DESIGN}_shift.sdc"
    if shift_sdc in args.files.split():
        check_sdc(checker, os.path.join(views, shift_sdc), "shift sdc")
        check_mode(checker, os.path.join(views, shift_sdc), "shift sdc", 1)
    if checker.misses:
        return report(checker)

    clock_to_output = {}
    # the block's own slack takes the budgets' drivers, as the views do
    drivers = os.path.join(args.work, "drivers.sdc")
    write_driver_sdc(drivers, budgets)
    for corner in corners:
        status, warnings, records, log = run_session("netlist", corner, views, args.work, args.run,
                                                     {"CHECK_CLOCK": clock["name"], "CHECK_DRIVERS": drivers})
        if not session_ok(checker, f"read-back {corner}", status, warnings, records, log):
            continue
        ports = {}
        for record in records:
            if record[0] == "port":
                ports.setdefault(record[2], {})[record[1]] = record[3]
        netlist = {name: kinds.get("netlist") for name, kinds in ports.items()}
        disagree = [name for name, kinds in ports.items()
                    if len(kinds) != 3 or len(set(kinds.values())) != 1]
        checker.expect(not disagree, f"ports {corner}",
                       f"netlist, LEF and Liberty agree on {len(ports)} ports" if not disagree
                       else f"{len(disagree)} ports differ, such as {disagree[0]} {ports[disagree[0]]}")
        fields = {record[0]: record[1:] for record in records if record[0] in ("registers", "mean_arrival", "outline")}
        if "mean_arrival" not in fields:
            checker.misses.append(f"clock {corner}: no register clock arrival found")
            continue
        mean_arrival = float(fields["mean_arrival"][0])
        checker.figures.append(f"clock {corner}: mean arrival {mean_arrival:.1f} ps at {fields['registers'][0]}"
                               " registers")
        if corner == corners[0]:
            checker.figures.append(f"outline: {fields['outline'][0]} x {fields['outline'][1]} um")
        for record in records:
            if record[0] == "reference":
                checker.figures.append(f"clock {corner}: reference pin {record[1]} at {float(record[2]):.1f} ps,"
                                       f" {float(record[2]) - mean_arrival:+.1f} ps from the mean")
        slacks = {record[1]: (slack_value(record[2]), slack_value(record[3])) for record in records
                  if record[0] == "slack"}
        judge_slacks(checker, "block constraints", corner, slacks, netlist, budgets)
        block_arcs = arc_slacks(checker, f"read-back {corner}", records)

        # the netlist and parasitics under the constraints of mode shift
        if shift_sdc in args.files.split():
            status, warnings, records, log = run_session("netlist", corner, views, args.work, args.run,
                                                         {"CHECK_CLOCK": clock["name"], "CHECK_SDC": shift_sdc},
                                                         name=f"shift_{corner}")
            # The scan ports have no row of their own in the budgets, and the
            # block's shift constraints give them the west budget as numbers.
            if session_ok(checker, f"read-back shift {corner}", status, warnings, records, log):
                judge_slacks(checker, "shift constraints", corner,
                             {record[1]: (slack_value(record[2]), slack_value(record[3])) for record in records
                              if record[0] == "slack"}, netlist, budgets + [{"pattern": "scan_*"}])

        wrapper = os.path.join(args.work, f"{WRAPPER_TOP}.v")
        write_wrapper(wrapper, [(name, direction) for name, direction in netlist.items() if direction])
        budget_sdc = os.path.join(args.work, f"budgets_{corner}.sdc")
        write_budget_sdc(budget_sdc, budgets, clock, period, uncertainty, mean_arrival)
        status, warnings, records, log = run_session(
            "model", corner, views, args.work, args.run,
            {"CHECK_WRAPPER": wrapper, "CHECK_TOP": WRAPPER_TOP, "CHECK_BUDGETS": budget_sdc,
             "CHECK_INSTANCE": WRAPPER_INSTANCE})
        if not session_ok(checker, f"timing model {corner}", status, warnings, records, log):
            continue
        slacks = {record[1]: (slack_value(record[2]), slack_value(record[3])) for record in records
                  if record[0] == "slack"}
        judge_slacks(checker, "port budget", corner, slacks, netlist, budgets)
        view_arcs = arc_slacks(checker, f"timing model {corner}", records)
        if block_arcs is not None and view_arcs is not None:
            compare_arcs(checker, corner, block_arcs, view_arcs, budgets, args.work)
        clock_to_output[corner] = {record[1].split("/", 1)[1]: [slack_value(value) for value in record[2:]]
                                   for record in records if record[0] == "clock_to_output"}

    # A fast view with the slow clock-to-output hides hold misses in the design
    # that takes the block, so the early clock-to-output must fall corner by corner.
    if len(corners) < 2:
        checker.misses.append("corner order: needs two corners or more")
    elif len(clock_to_output) == len(corners):
        slower = [f"{port} {faster} {early_fast} against {slow} {early_slow}"
                  for slow, faster in zip(corners, corners[1:])
                  for port, early_fast in clock_to_output[faster].items()
                  for early_slow in [clock_to_output[slow].get(port)]
                  if None in early_fast or early_slow is None or None in early_slow
                  or min(early_fast) >= min(early_slow)]
        checker.expect(not slower, "corner order",
                       f"early clock-to-output of {len(clock_to_output[corners[-1]])} outputs falls from "
                       + " to ".join(corners) if not slower else f"{len(slower)} outputs out of order, such as "
                       + slower[0])
    else:
        checker.misses.append("corner order: not every corner's timing model was read")
    return report(checker)


def report(checker):
    for line in checker.passes:
        print(f"ok    {line}")
    for line in checker.figures:
        print(f"      {line}")
    for line in checker.misses:
        print(f"MISS  {line}")
    print(f"views check: {len(checker.passes)} passed, {len(checker.misses)} failed")
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
