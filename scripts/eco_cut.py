#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed one.

Both netlists are simulated from the same random values of their ports,
register outputs and macro outputs, register by register. A register, clock
gate enable, macro input or output port whose function differs is changed.
Each changed point's fan-in cone in the new netlist is walked back until it
reaches nets whose function the routed netlist already has, and only the
cells above that cut are copied. The cut is proved afterwards (eco_prove.py).
"""

import argparse
import collections
import gzip
import json
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def set_width(width):
    global WIDTH, MASK
    WIDTH = width
    MASK = (1 << WIDTH) - 1


# Liberty: output functions of combinational cells, and the sequential kinds
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find('}', position)
                opening = text.find('{', position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[start:position]
            cell = {'outputs': {}, 'inputs': [], 'kind': 'logic', 'buses': {}}
            if re.search(r'\bff\s*\(', body):
                cell['kind'] = 'flop'
            elif re.search(r'\blatch\s*\(', body):
                cell['kind'] = 'latch'
            elif re.search(r'clock_gating_integrated_cell', body):
                cell['kind'] = 'gate'
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                rest = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                if direction:
                    cell['buses'][bus.group(1)] = direction.group(1)
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                rest = body[pin.end():pin.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', rest.split('\n    pin')[0])
                if direction and direction.group(1) == 'output':
                    cell['outputs'][pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == 'input':
                    cell['inputs'].append(pin_name)
            cells.setdefault(name, cell)
    return cells


def compile_function(text, inputs):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    for word in set(re.findall(r'[A-Za-z_]\w*', expression)):
        if word not in inputs:
            raise ValueError(f'function {text} names {word}')
    return compile(expression, text, 'eval')


# structural Verilog, flat
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for kind, rng, names in re.findall(r'\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(':'))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{index}]'] = kind
            else:
                ports[name] = kind
    assigns = []
    for left, right in re.findall(r'\bassign\s+(.+?)\s*=\s*(.+?)\s*;', body):
        assigns.append((net_name(left), net_name(right)))
    instances = {}
    statement = re.compile(r'(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S)
    for item in body.split(';'):
        item = item.strip()
        if not item or item.startswith(('wire', 'input', 'output', 'assign', 'reg')):
            continue
        match = statement.match(item + ';')
        if not match:
            raise ValueError(f'not understood: {item[:120]}')
        master, name, connections = match.groups()
        name = name.strip()
        if name.startswith('\\'):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
            net = net.strip()
            if net.startswith('{'):
                bits = [b for b in net[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    return ports, assigns, instances


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].split()[0] + (text[1:].split()[1] if len(text[1:].split()) > 1 and text[1:].split()[1].startswith('[') else '')
    return re.sub(r'\s+', '', text)


def escape(name):
    if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', name) or name.startswith("1'"):
        return name
    return '\\' + name + ' '


def register_name(instance):
    return re.sub(r'\$_[A-Z_]+_(_\d+)?$', '', instance)


class Design:
    def __init__(self, path, library, label):
        self.label = label
        self.ports, assigns, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
                    continue
                raise ValueError(f'{label}: no Liberty for {master}')
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                base = pin.split('[')[0]
                if pin in cell['outputs'] or cell['buses'].get(base) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        self.gates = {}
        self.macros = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                continue
            if cell['kind'] == 'flop':
                self.registers[register_name(name)] = name
            elif cell['kind'] == 'gate':
                self.gates[name] = name
            elif cell['buses']:
                cell['kind'] = 'macro'
                self.macros[name] = name

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 10:
            net = self.alias[net]
            seen += 1
        return net

    # clock gate of each register, through the clock tree's buffers
    def clock_gate_of(self, instance):
        net = self.instances[instance][1].get('CLK')
        for _ in range(200):
            if net is None or net in self.ports:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            master, pins = self.instances[name]
            cell = self.library[master]
            if cell['kind'] == 'gate':
                return name
            inputs = [p for p in cell['inputs'] if p in pins]
            if len(inputs) != 1:
                raise ValueError(f'{self.label}: clock of {instance} passes {name} ({master})')
            net = pins[inputs[0]]
        raise ValueError(f'{self.label}: clock of {instance} too deep')


def source_key(design, net):
    """The shared random variable behind a net that no logic drives."""
    if design.ports.get(net) == 'input':
        return ('port', net)
    if net in ("1'b0", "1'h0"):
        return ('const', 0)
    if net in ("1'b1", "1'h1"):
        return ('const', 1)
    driver = design.driver.get(net)
    if driver is None:
        return ('undriven', net)
    name, pin = driver
    master = design.instances[name][0]
    cell = design.library[master]
    if cell['kind'] == 'flop':
        return ('register', register_name(name), pin)
    if cell['kind'] in ('gate', 'latch'):
        return ('clock', name, pin)
    if master.startswith('TIEHI'):
        return ('const', 1)
    if master.startswith('TIELO'):
        return ('const', 0)
    if cell['kind'] == 'macro' or cell['outputs'].get(pin) is None:
        return ('macro', name, pin)
    return None


class Simulator:
    def __init__(self, design, values, hold):
        self.design = design
        self.values = values
        self.hold = hold
        self.cache = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            key = source_key(self.design, current)
            if key is not None:
                self.cache[current] = self.source_value(key)
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            master, pins = self.design.instances[name]
            cell = self.design.library[master]
            missing = [pins[p] for p in cell['inputs'] if p in pins and pins[p] not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.get((master, pin))
            if code is None:
                code = compile_function(cell['outputs'][pin], cell['inputs'])
                self.compiled[(master, pin)] = code
            scope = {p: self.cache[pins[p]] for p in cell['inputs'] if p in pins}
            self.cache[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.cache[net]

    def source_value(self, key):
        if key[0] == 'const':
            return MASK if key[1] else 0
        if key[0] == 'port' and key[1] in self.hold:
            return MASK if self.hold[key[1]] else 0
        if key[0] == 'register':
            # a register's QN and Q are one variable
            base = self.values(('register', key[1]))
            return base ^ MASK if key[2] == 'Q' else base
        return self.values(key)


PORT_KEYS = {}


def source_port(key):
    port = 'source_' + re.sub(r'\W', '_', '_'.join(str(part) for part in key[1:]))
    PORT_KEYS[port] = key
    return port


def write_cones(design, nets, path, hold, extra_ports=()):
    cells = set()
    sources = {}
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = source_key(design, net)
        if key is not None:
            if key[0] == 'const':
                sources[net] = "1'b1" if key[1] else "1'b0"
            elif key[0] == 'port' and key[1] in hold:
                sources[net] = "1'b1" if hold[key[1]] else "1'b0"
            elif key[0] == 'register':
                sources[net] = ('~' if key[2] == 'Q' else '') + source_port(('register', key[1]))
            else:
                sources[net] = source_port(key)
            continue
        name, pin = design.driver[net]
        cells.add(name)
        master, pins = design.instances[name]
        for p in design.library[master]['inputs']:
            if p in pins:
                stack.append(pins[p])
    ports = sorted({value.lstrip('~') for value in sources.values() if not value.startswith("1'")} | set(extra_ports))
    outputs = [f'cut_{number}' for number in range(len(nets))]
    lines = [f'module cut_cones({", ".join(ports + outputs)});']
    lines += [f'  input {port};' for port in ports]
    lines += [f'  output {output};' for output in outputs]
    internal = {}
    for net in seen:
        if net in sources:
            continue
        internal[net] = 'n_' + re.sub(r'\W', '_', net)
        lines.append(f'  wire {internal[net]};')
    for net, value in sources.items():
        internal[net] = 'n_' + re.sub(r'\W', '_', net)
        lines.append(f'  wire {internal[net]};')
        lines.append(f'  assign {internal[net]} = {value};')
    for name in sorted(cells):
        master, pins = design.instances[name]
        cell = design.library[master]
        body = ', '.join(f'.{pin}({internal[net]})' for pin, net in sorted(pins.items())
                         if net in internal and (pin in cell['inputs'] or pin in cell['outputs']))
        lines.append(f'  {master} c_{re.sub(chr(92) + "W", "_", name)} ({body});')
    for number, net in enumerate(nets):
        lines.append(f'  assign cut_{number} = {internal[net]};')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in the routed netlist')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--cut', required=True, help='cut pairs for the proof, JSON')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--changed', help='registers found changed by the equivalence check, one a line')
    parser.add_argument('--witness', action='append', default=[],
                        help="the equivalence check's report, whose witnesses become patterns")
    parser.add_argument('--cut-points', help='changed registers to cut without substitution')
    parser.add_argument('--refuted', help='cut pairs that the proof refuted, NEW ROUTED a line')
    parser.add_argument('--proof-dir', help='where the two sides of the cut proof are written')
    parser.add_argument('--netlist-out', help='the routed netlist with the patch, for the proof')
    args = parser.parse_args()

    library = read_liberty(args.lib)
    new = Design(args.new, library, 'new')
    routed = Design(args.routed, library, 'routed')
    hold = {}
    for item in args.hold:
        port, value = item.split('=')
        hold[port] = int(value)

    # the witnesses of earlier checks, one pattern each, above the random ones
    witnesses = []
    port_keys = {}
    for path in args.witness:
        if ':' in path:
            path, ports_path = path.split(':')
            port_keys = {port: tuple(key) for port, key in json.load(open(ports_path)).items()}
        report = json.load(open(path))
        for difference in report.get('comparison', {}).get('differences', []):
            witness = {}
            for name, bit in difference['witness'].items():
                if name in port_keys:
                    key = port_keys[name]
                    witness[('port', key[1]) if key[0] == 'port' else key] = bit
                else:
                    witness[name] = bit
            witnesses.append(witness)
    random_width = WIDTH
    set_width(random_width + len(witnesses))
    witness_bits = collections.defaultdict(lambda: [None] * len(witnesses))
    for index, witness in enumerate(witnesses):
        for name, bit in witness.items():
            if isinstance(name, tuple):
                key = name
            elif name.endswith(':q'):
                # the value at the register's output pin, which is QN in both
                key = ('register', register_name(name[:-2]))
            elif ':' in name:
                instance, pin = name.rsplit(':', 1)
                key = ('macro', instance, pin)
            else:
                key = ('port', name)
            witness_bits[key][index] = bit

    shared = {}
    generator = random.Random(args.seed)

    # Each block of patterns has its own bias, the same for every register
    # (as Q) and every input, so that wide conditions such as an idle
    # pipeline come up as well as their mixes.
    depths = (0, 0, 0, 1, 2, 3, 4, 5, 6, 1, 2, 3, 4, 5, 6)
    blocks = 32
    block_width = random_width // blocks
    block_bias = [(depths[b % len(depths)], b % len(depths) >= 9) for b in range(blocks)]

    def values(key):
        if key not in shared:
            value = 0
            for block, (depth, ones) in enumerate(block_bias):
                bits = generator.getrandbits(block_width)
                for _ in range(depth):
                    bits &= generator.getrandbits(block_width)
                if ones:
                    bits ^= (1 << block_width) - 1
                value |= bits << (block * block_width)
            # registers are keyed by QN
            if key[0] == 'register':
                value ^= (1 << random_width) - 1
            bits = witness_bits.get(key, [None] * len(witnesses))
            for index, bit in enumerate(bits):
                if bit is None:
                    bit = generator.getrandbits(1)
                value |= bit << (random_width + index)
            shared[key] = value
        return shared[key]

    new_sim = Simulator(new, values, {})
    routed_sim = Simulator(routed, values, hold)

    # observed points of both netlists
    problems = []
    changed = []
    added_registers = sorted(set(new.registers) - set(routed.registers))
    removed_registers = sorted(set(routed.registers) - set(new.registers))
    if removed_registers:
        problems.append(f'registers only in the routed netlist: {removed_registers[:10]}')
    forced = set()
    if args.changed:
        for line in open(args.changed):
            if line.strip():
                forced.add(register_name(line.split(':')[0].strip()))
    forced_cut = set()
    if args.cut_points:
        for line in open(args.cut_points):
            if line.strip():
                forced_cut.add(register_name(line.split(':')[0].strip()))
    unknown = forced - set(routed.registers)
    if unknown:
        problems.append(f'registers named as changed that the routed netlist lacks: {sorted(unknown)[:5]}')
    for register in sorted(set(new.registers) & set(routed.registers)):
        new_instance = new.registers[register]
        routed_instance = routed.registers[register]
        new_d = new.instances[new_instance][1]['D']
        routed_d = routed.instances[routed_instance][1]['D']
        if register in forced or new_sim.value(new_d) != routed_sim.value(routed_d):
            changed.append(('D', register, new_instance, routed_instance))
        new_gate = new.clock_gate_of(new_instance)
        routed_gate = routed.clock_gate_of(routed_instance)
        new_enable = new_sim.value(new.instances[new_gate][1]['ENA']) if new_gate else MASK
        routed_enable = routed_sim.value(routed.instances[routed_gate][1]['ENA']) if routed_gate else MASK
        if new_enable != routed_enable:
            problems.append(f'clock gate enable of {register} differs ({new_gate} against {routed_gate})')
    for macro in sorted(new.macros):
        if macro not in routed.macros:
            problems.append(f'macro {macro} only in the new netlist')
            continue
        master, pins = new.instances[macro]
        cell = library[master]
        for pin in sorted(pins):
            base = pin.split('[')[0]
            direction = cell['buses'].get(base) or ('input' if base in cell['inputs'] else 'output')
            if direction == 'input' and 'clk' not in base:
                routed_net = routed.instances[macro][1].get(pin)
                if routed_net is None or new_sim.value(pins[pin]) != routed_sim.value(routed_net):
                    changed.append(('macro', f'{macro}/{pin}', macro, macro))
    for port, kind in sorted(new.ports.items()):
        if kind == 'output' and not port.startswith('scan_out'):
            if new_sim.value(new.resolve(port)) != routed_sim.value(routed.resolve(port)):
                changed.append(('port', port, None, None))

    # routed nets by function, earliest first
    level = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            if source_key(routed, current) is not None:
                level[current] = 0
                stack.pop()
                continue
            name, pin = routed.driver[current]
            master, pins = routed.instances[name]
            inputs = [pins[p] for p in library[master]['inputs'] if p in pins]
            missing = [n for n in inputs if n not in level]
            if missing:
                stack.extend(missing)
                continue
            level[current] = 1 + max((level[n] for n in inputs), default=0)
            stack.pop()
        return level[net]

    by_value = {}
    for net in list(routed.driver) + list(routed.ports):
        if net in routed.ports and routed.ports[net] != 'input':
            continue
        key = source_key(routed, net)
        if key is not None and key[0] in ('clock', 'undriven'):
            continue
        if net in routed.ports and net in hold:
            continue
        try:
            value = routed_sim.value(net)
        except KeyError:
            continue
        if value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)
    for nets in by_value.values():
        nets.sort(key=lambda net: (depth(net), net))

    # pairs that the cut proof refuted
    refuted = set()
    if args.refuted:
        for line in open(args.refuted):
            if line.strip():
                refuted.add(tuple(line.split()))
    refuted_count = collections.Counter(pair[0] for pair in refuted)

    # cones above the cut
    copied = {}
    cut = {}

    added_reach = {}

    def reads_added(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in added_reach:
                stack.pop()
                continue
            key = source_key(new, current)
            if key is not None:
                added_reach[current] = key[0] == 'register' and key[1] in added_registers
                stack.pop()
                continue
            name, pin = new.driver[current]
            master, pins = new.instances[name]
            inputs = [pins[p] for p in library[master]['inputs'] if p in pins]
            missing = [n for n in inputs if n not in added_reach]
            if missing:
                stack.extend(missing)
                continue
            added_reach[current] = any(added_reach[n] for n in inputs)
            stack.pop()
        return added_reach[net]

    def routed_match(net):
        key = source_key(new, net)
        if key is not None:
            if key[0] == 'register' and key[1] in added_registers:
                return None
            if key[0] == 'const':
                return net
            if key[0] == 'port':
                return net
            if key[0] == 'register':
                return routed.instances[routed.registers[key[1]]][1].get(key[2])
            if key[0] == 'macro':
                return routed.instances[key[1]][1].get(key[2])
        # a net refuted twice is copied, and so is a net that reads an added
        # register, which the routed netlist cannot hold
        if refuted_count[net] >= 2 or reads_added(net):
            return None
        for candidate in by_value.get(new_sim.value(net), []):
            if (net, candidate) not in refuted:
                return candidate
        return None

    def walk(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cut or current in copied:
                continue
            match = routed_match(current)
            if match is not None:
                cut[current] = match
                continue
            key = source_key(new, current)
            if key is not None:
                if key[0] == 'register' and key[1] in added_registers:
                    copied[current] = ('register', key[1])
                    continue
                raise ValueError(f'no routed net for source {key}')
            name, pin = new.driver[current]
            copied[current] = ('cell', name)
            master, pins = new.instances[name]
            for p in library[master]['inputs']:
                if p in pins:
                    stack.append(pins[p])

    # Substitution: a new net that reads an added register, and that equals
    # a routed net while the added registers hold their reset value, takes
    # that net's place at all of its loads. The changed points behind it then
    # keep their routed logic. A point that the proof still finds changed is
    # cut as usual in the next round.
    def held_values(key):
        if key[0] == 'register' and key[1] in added_registers:
            return MASK
        return values(key)

    held_sim = Simulator(new, held_values, {})
    routed_fanin = {}

    def routed_cone(net, limit=4000):
        if net in routed_fanin:
            return routed_fanin[net]
        cone = set()
        stack = [net]
        while stack and len(cone) < limit:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            if source_key(routed, current) is not None:
                continue
            name, pin = routed.driver[current]
            master, pins = routed.instances[name]
            stack.extend(pins[p] for p in library[master]['inputs'] if p in pins)
        routed_fanin[net] = cone
        return cone

    substitutions = {}

    def substitute(point_net, routed_d):
        found = False
        stack = [point_net]
        seen = set()
        cone = routed_cone(routed_d)
        while stack:
            current = stack.pop()
            if current in seen or not reads_added(current):
                continue
            seen.add(current)
            key = source_key(new, current)
            if key is not None:
                continue
            value = held_sim.value(current)
            match = None
            if value not in (0, MASK):
                for candidate in by_value.get(value, []):
                    if candidate in cone and (current, candidate) not in refuted:
                        match = candidate
                        break
            if match is not None:
                substitutions.setdefault(match, current)
                found = True
                continue
            name, pin = new.driver[current]
            master, pins = new.instances[name]
            stack.extend(pins[p] for p in library[master]['inputs'] if p in pins)
        return found

    reconnect = []
    for kind, point, _, _ in changed:
        print('eco_cut: changed', kind, point)
    for kind, point, new_instance, routed_instance in changed:
        if kind == 'D':
            net = new.instances[new_instance][1]['D']
            routed_d = routed.instances[routed_instance][1]['D']
            found = substitute(net, routed_d)
            if found and point not in forced_cut:
                continue
            walk(net)
            reconnect.append((routed_instance, 'D', net))
        elif kind == 'macro':
            macro, pin = point.split('/')
            net = new.instances[macro][1][pin]
            walk(net)
            reconnect.append((macro, pin, net))
        else:
            problems.append(f'output port {point} changed')
    for routed_net, new_net in sorted(substitutions.items()):
        walk(new_net)
        for instance, pin in routed.loads[routed_net]:
            reconnect.append((instance, pin, new_net))

    # An added register takes the clock of a routed register behind a clock
    # gate of the same enable. Every such register is a candidate, those of
    # its own unit first, and the layout stage picks one.
    clock_reference = {}
    routed_gate_of = {}
    for register, instance in routed.registers.items():
        routed_gate_of[register] = routed.clock_gate_of(instance)
    for register in added_registers:
        instance = new.registers[register]
        walk(new.instances[instance][1]['D'])
        gate = new.clock_gate_of(instance)
        enable = new_sim.value(new.instances[gate][1]['ENA']) if gate else None
        candidates = []
        for other, routed_gate in routed_gate_of.items():
            if other in forced or other not in new.registers:
                continue
            other_enable = routed_sim.value(routed.instances[routed_gate][1]['ENA']) if routed_gate else None
            if other_enable == enable:
                same_unit = other.split('.')[0] == register.split('.')[0]
                candidates.append((not same_unit, other))
        if not candidates:
            problems.append(f'no routed register shares the clock gate of added register {register}')
            continue
        clock_reference[register] = '{' + ' '.join(routed.registers[name] for _, name in sorted(candidates)) + '}'

    if problems:
        for problem in problems:
            print('eco_cut:', problem, file=sys.stderr)
        sys.exit(1)

    # both sides of each cut net, as modules of the same ports, for the
    # equivalence check
    if args.proof_dir:
        pairs = sorted((n, r) for n, r in cut.items() if source_key(new, n) is None)
        ports = set()
        for _ in range(2):
            for side, design, index in (('new', new, 0), ('routed', routed, 1)):
                ports |= set(write_cones(design, [pair[index] for pair in pairs], f'{args.proof_dir}/{side}.v',
                                         hold if side == 'routed' else {}, ports))
        with open(f'{args.proof_dir}/ports.json', 'w') as handle:
            json.dump(PORT_KEYS, handle)
        with open(f'{args.proof_dir}/pairs.txt', 'w') as handle:
            for number, (n, r) in enumerate(pairs):
                handle.write(f'cut_{number} {n} {r}\n')

    # the patch as data for the layout script
    cells = sorted({name for kind, name in copied.values() if kind == 'cell'})
    new_nets = sorted(copied)
    net_map = {}
    for index, net in enumerate(new_nets):
        net_map[net] = f'{args.prefix}_net_{index}'
    for net, match in cut.items():
        net_map[net] = match

    def tcl_list(items):
        return '{' + ' '.join('{' + ' '.join(str(x) for x in item) + '}' if isinstance(item, (list, tuple)) else '{' + str(item) + '}' for item in items) + '}'

    lines = []
    lines.append(f'set eco_nets {tcl_list(net_map[n] for n in new_nets)}')
    cell_items = []
    for index, name in enumerate(cells):
        master, pins = new.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if net not in net_map and pin in library[master]['outputs']:
                continue
            connections += [pin, net_map[net]]
        cell_items.append([f'{args.prefix}_cell_{index}', master, name, '{' + ' '.join(connections) + '}'])
    lines.append('set eco_cells ' + tcl_list(cell_items))
    flops = []
    for register in added_registers:
        instance = new.registers[register]
        master, pins = new.instances[instance]
        q_pin = 'QN' if 'QN' in pins else 'Q'
        flops.append([instance, master, net_map[pins['D']], q_pin, net_map[pins[q_pin]], clock_reference[register]])
    lines.append('set eco_flops ' + tcl_list(flops))
    lines.append('set eco_reconnect ' + tcl_list([inst, pin, net_map[net]] for inst, pin, net in reconnect))
    with open(args.tcl, 'w') as handle:
        handle.write('# generated by scripts/eco_cut.py\n' + '\n'.join(lines) + '\n')

    if args.netlist_out:
        text = open(args.routed).read()
        for routed_instance, pin, net in reconnect:
            pattern = re.compile(r'(\\?' + re.escape(routed_instance) + r'\s*\((?:[^;]*?))\.' + pin +
                                 r'\s*\(\s*[^()]*?\s*\)', re.S)
            text, count = pattern.subn(lambda m: m.group(1) + f'.{pin}({escape(net_map[net])})', text, count=1)
            if count != 1:
                sys.exit(f'eco_cut: cannot reconnect {routed_instance}/{pin}')
        added = []
        declarations = ''.join(f'  wire {net_map[net]};\n' for net in new_nets)
        first_wire = re.search(r'^\s*wire\b', text, re.M)
        text = text[:first_wire.start()] + '\n' + declarations + text[first_wire.start():]
        for name, master, original, connections in cell_items:
            pins = connections.strip('{}').split()
            body = ', '.join(f'.{pins[i]}({escape(pins[i + 1])})' for i in range(0, len(pins), 2))
            added.append(f'  {master} {name} ({body});')
        for instance, master, d_net, q_pin, q_net, reference in flops:
            # any candidate gives the same clock enable
            clock = routed.instances[reference.strip('{}').split()[0]][1]['CLK']
            added.append(f'  {master} \\{instance} (.CLK({escape(clock)}), .D({escape(d_net)}), '
                         f'.{q_pin}({escape(q_net)}));')
        close = text.rfind('endmodule')
        text = text[:close] + '\n'.join(added) + '\n' + text[close:]
        with open(args.netlist_out, 'w') as handle:
            handle.write(text)

    with open(args.cut, 'w') as handle:
        json.dump(sorted([new_net, routed_net] for new_net, routed_net in cut.items()
                         if source_key(new, new_net) is None), handle, indent=1)

    with open(args.report, 'w') as handle:
        handle.write(f'changed points {len(changed)}\n')
        for kind, point, _, _ in changed:
            handle.write(f'  {kind} {point}\n')
        handle.write(f'added registers {len(added_registers)}\n')
        for register in added_registers:
            handle.write(f'  {register}\n')
        handle.write(f'cells copied {len(cells)}\n')
        masters = collections.Counter(new.instances[name][0] for name in cells)
        for master, count in sorted(masters.items()):
            handle.write(f'  {master} {count}\n')
        handle.write(f'substituted nets {len(substitutions)}\n')
        for routed_net, new_net in sorted(substitutions.items()):
            handle.write(f'  {routed_net} ({len(routed.loads[routed_net])} loads) by new netlist {new_net}\n')
        handle.write(f'cut nets {len(cut)}\n')
        for new_net, routed_net in sorted(cut.items(), key=lambda item: item[1]):
            handle.write(f'  {routed_net} (new netlist {new_net})\n')
    print(f'eco_cut: {len(substitutions)} substituted nets')
    print(f'eco_cut: {len(changed)} changed points, {len(added_registers)} added registers, '
          f'{len(cells)} cells copied, {len(cut)} cut nets')


if __name__ == '__main__':
    main()
