#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict


class EcoError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    for token in LIBERTY_TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def liberty_group(tokens):
    """Body of a group up to its closing brace, as a list of (name, args, value, children)."""
    items = []
    for token in tokens:
        if token == '}':
            return items
        if token == ';':
            continue
        name = token
        separator = next(tokens)
        if separator == ':':
            value = []
            for part in tokens:
                if part == ';':
                    break
                value.append(part)
            items.append((name, [], ' '.join(value), None))
            continue
        if separator != '(':
            raise EcoError(f'liberty: unexpected {separator!r} after {name}')
        args = []
        for part in tokens:
            if part == ')':
                break
            if part != ',':
                args.append(part)
        after = next(tokens)
        if after == '{':
            items.append((name, args, None, liberty_group(tokens)))
        else:
            items.append((name, args, None, None))
    return items


class CellType:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.flop = None
        self.sequential = False
        self.clocks = set()
        self.source = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as source:
            tokens = liberty_tokens(source.read())
        for name, args, value, library in liberty_group(tokens):
            if name != 'library':
                continue
            widths = {}
            for item, item_args, _, children in library:
                if item == 'type' and children:
                    attributes = {key: val for key, _, val, _ in children if val is not None}
                    widths[item_args[0]] = (int(attributes['bit_from']), int(attributes['bit_to']))
            for item, item_args, _, children in library:
                if item == 'cell' and children is not None:
                    cells[item_args[0]] = liberty_cell(item_args[0], children, widths)
                    cells[item_args[0]].source = path
    return cells


def liberty_cell(name, items, widths):
    cell = CellType(name)
    for kind, args, _, children in items:
        if kind == 'pin' and children is not None:
            liberty_pin(cell, args[0], children)
        elif kind == 'bus' and children is not None:
            attributes = {key: val for key, _, val, _ in children if val is not None}
            first, last = widths[attributes['bus_type']]
            step = -1 if first > last else 1
            bits = list(range(first, last + step, step))
            cell.buses[args[0]] = bits
            for bit in bits:
                cell.directions[f'{args[0]}[{bit}]'] = attributes.get('direction', 'input')
        elif kind in ('ff', 'latch', 'statetable', 'clock_gating_integrated_cell'):
            cell.sequential = True
            if kind == 'ff' and children is not None:
                cell.flop = {key: val for key, _, val, _ in children if val is not None}
    return cell


def liberty_pin(cell, pin, items):
    for key, _, value, _ in items:
        if key == 'direction':
            cell.directions[pin] = value
        elif key == 'function':
            cell.functions[pin] = value
        elif key in ('clock', 'clock_gate_clock_pin') and value == 'true':
            cell.clocks.add(pin)


# BOOLEAN FUNCTIONS
# Liberty's operators: ! and ' negate, ^ is exclusive or, * & and a blank are
# and, + and | are or.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == '!':
            result = f'(~{factor()})'
        elif token == '(':
            result = disjunction()
            if take() != ')':
                raise EcoError(f'function {text!r}: unbalanced parentheses')
        elif token == '0':
            result = '0'
        elif token == '1':
            result = '-1'
        else:
            result = f'v[{token!r}]'
        while peek() == "'":
            take()
            result = f'(~{result})'
        return result

    def exclusive():
        result = factor()
        while peek() == '^':
            take()
            result = f'({result} ^ {factor()})'
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {conjunction()})'
        return result

    expression = disjunction()
    if position != len(tokens):
        raise EcoError(f'function {text!r}: unparsed tail')
    return eval(f'lambda v: {expression}')


# STRUCTURAL VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def verilog_name(token):
    return token[1:] if token.startswith('\\') else token


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise EcoError(f'{path}: expected {expected!r}, found {token!r}')
        return token

    def expression():
        if tokens[position] == '{':
            take('{')
            parts = [expression()]
            while tokens[position] == ',':
                take(',')
                parts.append(expression())
            take('}')
            return ('concat', parts)
        token = take()
        if "'" in token:
            return ('constant', token)
        name = verilog_name(token)
        if tokens[position] == '[':
            take('[')
            high = int(take())
            low = high
            if tokens[position] == ':':
                take(':')
                low = int(take())
            take(']')
            return ('slice', name, high, low)
        return ('name', name)

    while position < len(tokens):
        if take() != 'module':
            continue
        module = Module(verilog_name(take()))
        take('(')
        while tokens[position] != ')':
            token = take()
            if token != ',':
                module.ports.append(verilog_name(token))
        take(')')
        take(';')
        while tokens[position] != 'endmodule':
            keyword = take()
            if keyword in ('input', 'output', 'inout', 'wire'):
                bounds = None
                if tokens[position] == '[':
                    take('[')
                    high = int(take())
                    take(':')
                    bounds = (high, int(take()))
                    take(']')
                while True:
                    name = verilog_name(take())
                    module.ranges[name] = bounds
                    if keyword != 'wire':
                        module.directions[name] = keyword
                    if take() == ';':
                        break
            elif keyword == 'assign':
                target = expression()
                take('=')
                module.assigns.append((target, expression()))
                take(';')
            else:
                instance = verilog_name(take())
                take('(')
                connections = {}
                while tokens[position] != ')':
                    if tokens[position] == ',':
                        take(',')
                        continue
                    take('.')
                    pin = verilog_name(take())
                    take('(')
                    if tokens[position] == ')':
                        connections[pin] = None
                    else:
                        connections[pin] = expression()
                    take(')')
                take(')')
                take(';')
                module.instances.append((verilog_name(keyword), instance, connections))
        take('endmodule')
        modules[module.name] = module
    return modules


def wire_bits(module, name):
    bounds = module.ranges.get(name)
    if bounds is None:
        return [(name, None)]
    high, low = bounds
    step = -1 if high >= low else 1
    return [(name, bit) for bit in range(high, low + step, step)]


def bit_name(name, bit):
    return name if bit is None else f'{name}[{bit}]'


# FLATTENING
class Design:
    """A flat netlist: cells by hierarchical name, nets by number."""

    def __init__(self, library):
        self.library = library
        self.parent = []
        self.names = []
        self.cells = {}
        self.constants = {}
        self.ports = {}
        self.places = {}

    @classmethod
    def from_verilog(cls, modules, library, top):
        design = cls(library)
        if top not in modules:
            raise EcoError(f'no module {top}')
        top_module = modules[top]
        local = {}
        for name in top_module.ranges:
            for wire, bit in wire_bits(top_module, name):
                local[(wire, bit)] = design.new_net(bit_name(wire, bit))
        for name, direction in top_module.directions.items():
            for wire, bit in wire_bits(top_module, name):
                design.ports[bit_name(wire, bit)] = (direction, local[(wire, bit)])
        design.elaborate(modules, top_module, '', local)
        design.finish()
        return design

    @classmethod
    def from_table(cls, path, library):
        """The start database as eco_swap.tcl lists it: ports, and cells with their centres in um."""
        design = cls(library)
        nets = {}

        def net(name):
            if name not in nets:
                nets[name] = design.new_net(name)
            return nets[name]

        with open(path) as table:
            for line in table:
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'port':
                    _, name, direction, net_name = fields
                    design.ports[name] = (direction, net(net_name))
                elif fields[0] == 'cell':
                    name, kind, x, y = fields[1:5]
                    if kind not in library:
                        raise EcoError(f'{name}: cell {kind} is in no Liberty file')
                    pins = {}
                    for field in fields[5:]:
                        pin, _, net_name = field.partition('=')
                        if pin not in library[kind].directions:
                            raise EcoError(f'{name}: {kind} has no pin {pin}')
                        pins[pin] = net(net_name)
                    design.cells[name] = (kind, pins)
                    design.places[name] = (float(x), float(y))
                else:
                    raise EcoError(f'{path}: unparsed line {line.strip()!r}')
        design.finish()
        return design

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append([name])
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first
            self.names[first].extend(self.names[second])

    def bits(self, module, local, expression, prefix):
        if expression is None:
            return []
        kind = expression[0]
        if kind == 'concat':
            return [net for part in expression[1] for net in self.bits(module, local, part, prefix)]
        if kind == 'constant':
            size, digits = expression[1].split("'")
            value = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[digits[0].lower()])
            width = int(size)
            nets = []
            for index in reversed(range(width)):
                net = self.new_net(f'{prefix}constant')
                self.constants[net] = (value >> index) & 1
                nets.append(net)
            return nets
        if kind == 'name':
            return [local[key] for key in wire_bits(module, expression[1])]
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [local[(name, bit)] for bit in range(high, low + step, step)]

    def elaborate(self, modules, module, prefix, local):
        for target, source in module.assigns:
            targets = self.bits(module, local, target, prefix)
            for first, second in zip(targets, self.bits(module, local, source, prefix)):
                self.join(first, second)
        for kind, instance, connections in module.instances:
            name = prefix + instance
            if kind in modules:
                child = modules[kind]
                child_local = {}
                for wire in child.ranges:
                    for key in wire_bits(child, wire):
                        child_local[key] = self.new_net(f'{name}/{bit_name(*key)}')
                for pin, expression in connections.items():
                    outer = self.bits(module, local, expression, prefix)
                    inner = [child_local[key] for key in wire_bits(child, pin)]
                    if len(outer) != len(inner):
                        raise EcoError(f'{name}: pin {pin} has {len(inner)} bits, connection {len(outer)}')
                    for first, second in zip(inner, outer):
                        self.join(second, first)
                self.elaborate(modules, child, name + '/', child_local)
                continue
            if kind not in self.library:
                raise EcoError(f'{name}: cell {kind} is in no Liberty file')
            cell_type = self.library[kind]
            pins = {}
            for pin, expression in connections.items():
                nets = self.bits(module, local, expression, prefix)
                if pin in cell_type.buses:
                    for bit, net in zip(cell_type.buses[pin], nets):
                        pins[f'{pin}[{bit}]'] = net
                elif pin in cell_type.directions:
                    if len(nets) > 1:
                        raise EcoError(f'{name}: pin {pin} takes one bit')
                    if nets:
                        pins[pin] = nets[0]
                else:
                    raise EcoError(f'{name}: {kind} has no pin {pin}')
            self.cells[name] = (kind, pins)

    def finish(self):
        self.cells = {name: (kind, {pin: self.find(net) for pin, net in pins.items()})
                      for name, (kind, pins) in self.cells.items()}
        self.ports = {name: (direction, self.find(net)) for name, (direction, net) in self.ports.items()}
        self.constants = {self.find(net): value for net, value in self.constants.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if direction == 'input':
                self.driver[net] = ('port', name)
            else:
                self.loads[net].append(('port', name))
        for name, (kind, pins) in self.cells.items():
            directions = self.library[kind].directions
            for pin, net in pins.items():
                if directions[pin] == 'output':
                    if net in self.driver:
                        raise EcoError(f'net {self.net_name(net)} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net_name(self, net):
        names = self.names[self.find(net)]
        return min(names, key=lambda name: (name.count('/'), names.index(name)))

    def kind(self, cell):
        return self.library[self.cells[cell][0]]

    def registers(self):
        return sorted(name for name in self.cells if self.kind(name).flop)

    def is_tie(self, cell):
        cell_type = self.kind(cell)
        return not cell_type.inputs() and all(cell_type.functions.get(pin) in ('0', '1')
                                              for pin in cell_type.outputs())

    def is_boundary(self, cell, pin):
        cell_type = self.kind(cell)
        return cell_type.sequential or pin not in cell_type.functions


# REGISTER NEXT STATE
# Every boundary signal (register or macro output, input port) gets the same
# random words in both designs, so a register whose inputs read differently
# has changed. A cone that reads a new register has changed too: an address
# decode lets a new readback bit through in one vector of thousands. A change
# that neither shows goes unseen here.
VECTORS = 4096
MASK = (1 << VECTORS) - 1


def random_word(name):
    return random.Random(hashlib.sha256(name.encode()).hexdigest()).getrandbits(VECTORS)


class Simulation:
    """Words on nets: one bit a vector, boundary signals from word(), held ports constant."""

    def __init__(self, design, held=None, word=random_word, mask=MASK):
        self.design = design
        self.held = held or {}
        self.word = word
        self.mask = mask
        self.values = {}
        self.functions = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in design.constants:
                self.values[current] = self.mask if design.constants[current] else 0
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None:
                self.values[current] = 0
            elif source[0] == 'port':
                if source[1] in self.held:
                    self.values[current] = self.mask if self.held[source[1]] else 0
                else:
                    self.values[current] = self.word('port:' + source[1])
            elif design.is_boundary(*source):
                self.values[current] = self.word(f'pin:{source[0]}/{source[1]}')
            else:
                cell, pin = source
                kind, pins = design.cells[cell]
                inputs = [pins.get(name) for name in design.library[kind].inputs()]
                waiting = [item for item in inputs if item is not None and item not in self.values]
                if waiting:
                    stack.extend(waiting)
                    continue
                key = (kind, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(design.library[kind].functions[pin])
                values = {name: (self.values[pins[name]] if name in pins else 0)
                          for name in design.library[kind].inputs()}
                self.values[current] = self.functions[key](values) & self.mask
            stack.pop()
        return self.values[net]


def compare(patched, base):
    """Points whose inputs read differently, and registers on one side only."""
    patched_sim, base_sim = Simulation(patched), Simulation(base)
    changed = []
    patched_registers, base_registers = set(patched.registers()), set(base.registers())
    added = patched_registers - base_registers
    for name in sorted(patched_registers & base_registers):
        pins = sorted(set(patched.cells[name][1]) | set(base.cells[name][1]))
        differ = []
        for pin in pins:
            if patched.library[patched.cells[name][0]].directions.get(pin) != 'input':
                continue
            net_patched = patched.cells[name][1].get(pin)
            net_base = base.cells[name][1].get(pin)
            value_patched = 0 if net_patched is None else patched_sim.net(net_patched)
            value_base = 0 if net_base is None else base_sim.net(net_base)
            if value_patched != value_base or (net_patched is not None and fan_in(patched, net_patched) & added):
                differ.append(pin)
        if differ:
            changed.append((name, differ))
    others = []
    for name, (direction, net) in sorted(patched.ports.items()):
        if direction == 'output' and name in base.ports and patched_sim.net(net) != base_sim.net(base.ports[name][1]):
            others.append(f'output port {name}')
    for name, (kind, pins) in sorted(patched.cells.items()):
        cell_type = patched.library[kind]
        if cell_type.flop or not (cell_type.sequential or not cell_type.functions) or name not in base.cells:
            continue
        for pin, net in sorted(pins.items()):
            if cell_type.directions[pin] == 'input' and pin in base.cells[name][1] and \
                    patched_sim.net(net) != base_sim.net(base.cells[name][1][pin]):
                others.append(f'{name}/{pin}')
    return changed, sorted(patched_registers - base_registers), sorted(base_registers - patched_registers), others


# START NETS
# A net of a copied cone that a start net already computes is taken from the
# start database instead. Both netlists are simulated with the same random
# words on every register, macro and input port output, with scan_en and
# test_mode held at 0, and a start net with the same words, or with their
# complement behind a new inverter, is a candidate. Clock, reset and scan nets
# are never taken, nor nets that test_mode or scan_en reach, nor nets on the
# paths of the lane macros and the spectral port registers, whose budgets are
# fixed. A candidate needs a load free under the fanout limit and must lie
# within reach of the cone's register, and the nearest is taken. Random words
# can agree on different functions (a decode that is true in one vector of
# thousands), so a match with at most EXACT_INPUTS inputs is checked over every
# input value and a wider one is proven by SAT.
HELD = {'scan_en': 0, 'test_mode': 0}
SCAN_DATA, SCAN_ENABLE = 'SCD', 'SCE'
EXACT_INPUTS = 20


def logic_cone(design, nets, forward):
    """Nets reached from nets through gates, towards the loads or towards the drivers."""
    seen = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        following = []
        if forward:
            for cell, _ in design.loads.get(net, []):
                if cell == 'port' or design.kind(cell).sequential or not design.kind(cell).functions:
                    continue
                following += [pin_net for pin, pin_net in design.cells[cell][1].items()
                              if design.kind(cell).directions[pin] == 'output']
        else:
            source = design.driver.get(net)
            if source is not None and source[0] != 'port' and not design.is_boundary(*source):
                cell = source[0]
                following += [pin_net for pin, pin_net in design.cells[cell][1].items()
                              if design.kind(cell).directions[pin] == 'input']
        for item in following:
            if item not in seen:
                seen.add(item)
                stack.append(item)
    return seen


def reserved_nets(design):
    ends = set()
    starts = {design.ports[name][1] for name in HELD if name in design.ports}
    for name, (kind, pins) in design.cells.items():
        cell_type = design.library[kind]
        inputs = [net for pin, net in pins.items() if cell_type.directions[pin] == 'input']
        outputs = [net for pin, net in pins.items() if cell_type.directions[pin] == 'output']
        if cell_type.flop:
            clock, asynchronous, data = flop_pins(cell_type)
            ends.update(pins[pin] for pin in clock + asynchronous + [SCAN_DATA, SCAN_ENABLE] if pin in pins)
            if name.startswith('u_spectral_port/'):
                ends.update(inputs)
                starts.update(outputs)
        elif cell_type.sequential:
            ends.update(inputs)
        elif not cell_type.functions and outputs:
            ends.update(inputs)
            starts.update(outputs)
        ends.update(pins[pin] for pin in cell_type.clocks if pin in pins)
    return logic_cone(design, ends, False) | logic_cone(design, starts, True)


def load_count(design, net):
    """Loads as the flow counts fanout: every port on the net, and gate inputs but no antenna diode."""
    count = sum(1 for cell, _ in design.loads.get(net, []) if cell == 'port' or design.kind(cell).outputs())
    source = design.driver.get(net)
    return count + (1 if source is not None and source[0] == 'port' else 0)


def support(design, net):
    """Boundary signals that net reads through gates, as Simulation names them."""
    found = set()
    for current in logic_cone(design, [net], False):
        source = design.driver.get(current)
        if source is None:
            continue
        if source[0] == 'port':
            if source[1] not in HELD:
                found.add('port:' + source[1])
        elif design.is_boundary(*source):
            found.add(f'pin:{source[0]}/{source[1]}')
    return found


def counting_word(index, width):
    """Bit v of the word is bit index of v, so the words of all inputs count through every value."""
    half = 1 << index
    return (((1 << half) - 1) << half) * (((1 << width) - 1) // ((1 << (2 * half)) - 1))


def exact_match(first, first_net, second, second_net, inverted):
    """Whether the two nets agree on every input value, or None where they have too many inputs."""
    keys = sorted(support(first, first_net) | support(second, second_net))
    if len(keys) > EXACT_INPUTS:
        return None, len(keys)
    width = 1 << len(keys)
    words = {key: counting_word(index, width) for index, key in enumerate(keys)}
    mask = (1 << width) - 1
    one = Simulation(first, HELD, words.__getitem__, mask).net(first_net)
    other = Simulation(second, HELD, words.__getitem__, mask).net(second_net)
    return one == (other ^ mask if inverted else other), len(keys)


class StartNets:
    def __init__(self, start, patched, reach, fanout_limit, rejected):
        self.start = start
        self.patched = patched
        self.reach = reach
        self.rejected = rejected
        self.patched_words = Simulation(patched, HELD)
        words = Simulation(start, HELD)
        reserved = reserved_nets(start)
        self.boundary = {}
        logic = defaultdict(list)
        for net, source in start.driver.items():
            value = words.net(net)
            if value in (0, MASK):
                continue
            if source[0] == 'port':
                self.boundary[value] = (net, 'port:' + source[1])
            elif start.is_boundary(*source):
                self.boundary[value] = (net, f'pin:{source[0]}/{source[1]}')
            elif net not in reserved:
                logic[value].append(net)
        # Buffered copies of a register or port output go through its reference
        self.candidates = {value: nets for value, nets in logic.items() if value not in self.boundary}
        self.free = {net: fanout_limit - load_count(start, net) for nets in self.candidates.values() for net in nets}
        self.taken = defaultdict(int)
        self.matches = {}
        self.mismatches = set()

    def distance(self, net, anchor):
        if anchor is None:
            return 0.0
        start = self.start
        cells = [cell for cell, _ in start.loads.get(net, []) if cell != 'port']
        source = start.driver.get(net)
        if source is not None and source[0] != 'port':
            cells.append(source[0])
        return min((abs(start.places[cell][0] - anchor[0]) + abs(start.places[cell][1] - anchor[1])
                    for cell in cells if cell in start.places), default=float('inf'))

    def check(self, net, item, inverted):
        """False where the two differ for some input value, else the number of inputs checked, or None."""
        if (net, item, inverted) in self.rejected:
            return False
        equal, inputs = exact_match(self.patched, net, self.start, item, inverted)
        if equal is None:
            return None
        if not equal:
            self.mismatches.add((self.patched.net_name(net), self.start.net_name(item), inputs))
            return False
        return inputs

    def record(self, net, item, inverted, reference, distance, inputs):
        """Matches by patched net, start net and complement: reference, distance, inputs checked and loads."""
        self.matches.setdefault((net, item, inverted), [reference, distance, inputs, 0])[3] += 1
        return reference, inverted

    def find(self, net, anchor):
        """A start reference that computes the patched net, and whether it is the complement."""
        value = self.patched_words.net(net)
        if value in (0, MASK):
            return None
        if value in self.boundary:
            item, reference = self.boundary[value]
            inputs = self.check(net, item, False)
            return None if inputs is False else self.record(net, item, False, reference, 0.0, inputs)
        for wanted, inverted in ((value, False), (MASK ^ value, True)):
            nets = [item for item in self.candidates.get(wanted, [])
                    if self.free[item] > 0 and self.distance(item, anchor) <= self.reach]
            nets.sort(key=lambda item: (self.distance(item, anchor), self.start.net_name(item)))
            for item in nets:
                inputs = self.check(net, item, inverted)
                if inputs is False:
                    continue
                self.free[item] -= 1
                self.taken[item] += 1
                reference = 'start:' + self.start.net_name(item)
                return self.record(net, item, inverted, reference, self.distance(item, anchor), inputs)
        return None


# CONES
def eco_name(text):
    return 'eco_' + re.sub(r'[^A-Za-z0-9_]', '_', text)


class Edits:
    def __init__(self, design, start=None):
        self.design = design
        self.start = start
        self.cells = {}
        self.nets = {}
        self.ties = 0
        self.inverters = {}

    def net_reference(self, net):
        if net not in self.nets:
            name = eco_name(self.design.net_name(net))
            while name in self.nets.values():
                name += '_'
            self.nets[net] = name
        return 'net:' + self.nets[net]

    def tie(self, value):
        self.ties += 1
        name = f'eco_tie_{self.ties}'
        master = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
        pin = 'L_HI' if value else 'L_LO'
        self.cells[name] = (master, {pin: 'net:' + name + '_net'})
        return 'net:' + name + '_net'

    def reuse(self, net, anchor):
        if net in self.inverters:
            return self.inverters[net]
        found = self.start.find(net, anchor)
        if found is None:
            return None
        reference, inverted = found
        if not inverted:
            return reference
        name = f'eco_inverter_{len(self.inverters) + 1}'
        self.cells[name] = ('sg13g2_inv_1', {'Y': 'net:' + name + '_net', 'A': reference})
        self.inverters[net] = 'net:' + name + '_net'
        return self.inverters[net]

    def reference(self, net, anchor=None):
        """The edit list's name for a net of the patched synthesis, from the start or a copy of its cone."""
        design = self.design
        if net in design.constants:
            return self.tie(design.constants[net])
        source = design.driver.get(net)
        if source is None:
            raise EcoError(f'net {design.net_name(net)} has no driver')
        if source[0] == 'port':
            return 'port:' + source[1]
        cell, pin = source
        if design.is_tie(cell):
            return self.tie(design.kind(cell).functions[pin] == '1')
        if design.is_boundary(cell, pin):
            return f'pin:{cell}/{pin}'
        name = eco_name(cell)
        if name not in self.cells and self.start is not None:
            reference = self.reuse(net, anchor)
            if reference is not None:
                return reference
        if name not in self.cells:
            kind, pins = design.cells[cell]
            self.cells[name] = None
            connections = {}
            for cell_pin, cell_net in pins.items():
                if design.library[kind].directions[cell_pin] == 'output':
                    connections[cell_pin] = self.net_reference(cell_net)
            for cell_pin, cell_net in pins.items():
                if design.library[kind].directions[cell_pin] == 'input':
                    connections[cell_pin] = self.reference(cell_net, anchor)
            self.cells[name] = (kind, connections)
        return self.net_reference(net)


def flop_pins(cell_type):
    flop = cell_type.flop
    clock = re.findall(r'[A-Za-z_]\w*', flop['clocked_on'])
    asynchronous = re.findall(r'[A-Za-z_]\w*', flop.get('clear', '') + ' ' + flop.get('preset', ''))
    data = [pin for pin in cell_type.inputs() if pin not in clock and pin not in asynchronous]
    return clock, asynchronous, data


def fan_in(design, net, seen=None):
    """Registers whose outputs reach net through gates."""
    seen = set() if seen is None else seen
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = design.driver.get(current)
        if source is None or source[0] == 'port':
            continue
        cell, pin = source
        if design.is_boundary(cell, pin):
            if design.kind(cell).flop:
                found.add(cell)
            continue
        stack.extend(design.cells[cell][1][name] for name in design.kind(cell).inputs()
                     if name in design.cells[cell][1])
    return found


def sharing(design, register, pin, exclude):
    """Registers that are not new and whose same pin is on the same net."""
    net = design.cells[register][1].get(pin)
    return sorted(cell for cell, load_pin in design.loads.get(net, [])
                  if load_pin == pin and cell in design.cells and design.kind(cell).flop and cell not in exclude)


def match_registers(design, wanted):
    found = {}
    for name in wanted:
        matches = [register for register in design.registers() if register.split('$')[0] == name]
        if len(matches) != 1:
            raise EcoError(f'register {name}: {len(matches)} flops of that name in the patched synthesis')
        found[name] = matches[0]
    return found


def draw_cones(patched, start_nets, registers, wanted, new, added, anchors):
    """Edit lines of the new and changed registers, and the cells that their cones copy."""
    edits = Edits(patched, start_nets)
    lines = []
    for register in new:
        cell_type = patched.kind(register)
        clock, asynchronous, data = flop_pins(cell_type)
        kind, pins = patched.cells[register]
        connections = {pin: edits.net_reference(pins[pin]) for pin in cell_type.outputs() if pin in pins}
        for pin in data:
            connections[pin] = edits.reference(pins[pin], anchors.get(register))
        hangs = []
        for pin in clock + asynchronous:
            source = patched.driver.get(pins[pin])
            if source and source[0] != 'port' and patched.is_tie(source[0]):
                connections[pin] = edits.reference(pins[pin])
            else:
                hangs.append((pin, sharing(patched, register, pin, set(added))))
        fields = [f'{pin}={reference}' for pin, reference in connections.items()]
        lines.append('\t'.join(['register', register, kind] + fields))
        for pin, siblings in hangs:
            if not siblings:
                raise EcoError(f'{register}/{pin}: no existing register shares its net')
            lines.append('\t'.join(['hang', register, pin, ' '.join(siblings)]))
    for name in wanted:
        register = registers[name]
        if register in added:
            continue
        _, _, data = flop_pins(patched.kind(register))
        for pin in data:
            reference = edits.reference(patched.cells[register][1][pin], anchors.get(register))
            lines.append('\t'.join(['drive', register, pin, reference]))
    return edits, lines


def write_edits(patched, base, start, reach, fanout_limit, wanted, path, work, timeout):
    registers = match_registers(patched, wanted)
    changed, added, removed, others = compare(patched, base)
    listed = set(registers.values())
    problems = []
    for name, pins in changed:
        if name not in listed:
            problems.append(f'{name} changed ({", ".join(pins)}) but is not in the list')
        elif set(pins) - set(flop_pins(patched.kind(name))[2]):
            problems.append(f'{name} changed on {", ".join(pins)}; the edit list covers data pins only')
    for name in added:
        if name not in listed:
            problems.append(f'{name} is new but is not in the list')
    for name in removed:
        problems.append(f'{name} is gone from the patched synthesis')
    for name in sorted(listed - {name for name, _ in changed} - set(added)):
        problems.append(f'{name} is in the list but its next state did not change')
    for point in others:
        problems.append(f'{point} changed; the edit list covers registers only')
    if problems:
        raise EcoError('register list does not match the syntheses:\n  ' + '\n  '.join(problems))

    # Placement: the registers of its own block that the new flop reads or feeds
    new = [registers[name] for name in wanted if registers[name] in added]
    readers = defaultdict(set)
    for other in patched.registers():
        kind, pins = patched.cells[other]
        for pin in flop_pins(patched.library[kind])[2]:
            for source in fan_in(patched, pins[pin]):
                readers[source].add(other)
    near = {}
    for register in new:
        scope = register.rsplit('/', 1)[0] + '/'
        kind, pins = patched.cells[register]
        related = set()
        for pin in flop_pins(patched.kind(register))[2]:
            related |= fan_in(patched, pins[pin])
        related |= readers[register]
        near[register] = sorted(name for name in related if name.startswith(scope) and name not in added)
        if not near[register]:
            near[register] = sorted(name for name in patched.registers()
                                    if name.startswith(scope) and name not in added)

    # A cone's start nets are chosen near its register, a new one near the registers that it reads or feeds
    anchors = {}
    if start is not None:
        for register in listed:
            points = [start.places[name] for name in near.get(register, [register]) if name in start.places]
            if points:
                anchors[register] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # A match that the words alone carry is proven, and the cones are drawn
    # again without the matches that the proof rejects.
    rejected, proven = set(), set()
    attempt = 0
    while True:
        attempt += 1
        start_nets = StartNets(start, patched, reach, fanout_limit, rejected) if start is not None else None
        edits, lines = draw_cones(patched, start_nets, registers, wanted, new, set(added), anchors)
        if start_nets is None:
            break
        open_matches = {key: match for key, match in start_nets.matches.items() if key not in proven}
        good, bad = prove_matches(patched, start, open_matches, work, f'eco_swap_matches_{attempt}', timeout)
        proven |= good
        rejected |= bad
        if not bad:
            break
    for register in new:
        lines.append('\t'.join(['near', register, ' '.join(near[register])]))

    cell_lines = []
    for name, (kind, connections) in edits.cells.items():
        cell_lines.append('\t'.join(['cell', name, kind] + [f'{pin}={ref}' for pin, ref in connections.items()]))
    with open(path, 'w') as table:
        table.write('# Edit list of the Walsh swap ECO, written by flow/top/eco_cones.py\n')
        for line in lines:
            table.write(line + '\n')
        for line in cell_lines:
            table.write(line + '\n')

    summary = defaultdict(int)
    for kind, _ in edits.cells.values():
        summary[kind] += 1
    print(f'eco_cones: {len(new)} new registers, {len(listed) - len(new)} with a new next state')
    for name, pins in changed:
        print(f'eco_cones: changed {name} ({", ".join(pins)})')
    for name in added:
        print(f'eco_cones: new {name}')
    if start is not None:
        by_sat = 0
        for (net, item, inverted), (reference, distance, inputs, count) in start_nets.matches.items():
            if inputs is None:
                if (net, item, inverted) not in proven:
                    raise EcoError(f'{patched.net_name(net)} is taken from {start.net_name(item)} without a proof')
                by_sat += 1
            how = f'equal for all values of {inputs} inputs' if inputs is not None else 'proven equal by SAT'
            if reference.startswith('start:'):
                print(f'eco_cones: {patched.net_name(net)} from start net {start.net_name(item)}'
                      f'{" through an inverter" if inverted else ""} ({count} loads, {distance:.1f} um from the'
                      f' register, {how})')
            else:
                print(f'eco_cones: {patched.net_name(net)} from {reference.split(":", 1)[1]} ({how})')
        for patched_net, start_net, inputs in sorted(start_nets.mismatches):
            print(f'eco_cones: start net {start_net} has the words of {patched_net} but differs over {inputs} inputs')
        for net, item, _ in sorted(rejected):
            print(f'eco_cones: start net {start.net_name(item)} has the words of {patched.net_name(net)}'
                  f' but SAT finds a difference')
        outputs = sum(1 for match in start_nets.matches.values() if not match[0].startswith('start:'))
        print(f'eco_cones: {len(start_nets.taken)} start nets taken for {sum(start_nets.taken.values())} loads'
              f' ({len(edits.inverters)} through an inverter), {outputs} cone nets from register or port outputs;'
              f' {len(start_nets.matches) - by_sat} matches checked over every input value, {by_sat} proven by SAT,'
              f' {len(start_nets.mismatches) + len(rejected)} rejected')
    print(f'eco_cones: {len(edits.cells)} cells to copy: ' +
          ', '.join(f'{count} {kind}' for kind, count in sorted(summary.items())))


# EQUIVALENCE
# Nets of two netlists are compared by a SAT miter in Yosys. Both are cut at
# every flop, clock gate and macro, matched by name, and the compared nets
# must be the same function of the cuts' outputs and the input ports, with
# scan_en and test_mode at 0.
def escaped(name):
    return '\\' + name + ' '


def cut_logic(design, tag, nets):
    """Instances and assignments of the gates that feed nets, and the boundary signals that they read."""
    wires = {}

    def wire(net):
        if net not in wires:
            wires[net] = f'{tag}_{len(wires)}'
        return wires[net]

    body = []
    inputs = set()
    emitted = set()
    for net in sorted(logic_cone(design, nets, False)):
        source = design.driver.get(net)
        if net in design.constants:
            body.append(f"  assign {wire(net)} = 1'b{design.constants[net]};")
        elif source is None:
            name = f'undriven:{tag}:{design.net_name(net)}'
            inputs.add(name)
            body.append(f'  assign {wire(net)} = {escaped(name)};')
        elif source[0] == 'port' and source[1] in HELD:
            body.append(f"  assign {wire(net)} = 1'b{HELD[source[1]]};")
        elif source[0] == 'port' or design.is_boundary(*source):
            name = 'port:' + source[1] if source[0] == 'port' else f'pin:{source[0]}/{source[1]}'
            inputs.add(name)
            body.append(f'  assign {wire(net)} = {escaped(name)};')
        elif source[0] not in emitted:
            emitted.add(source[0])
            kind, pins = design.cells[source[0]]
            connections = ', '.join(f'.{pin}({wire(pin_net)})' for pin, pin_net in sorted(pins.items()))
            body.append(f'  {kind} {escaped("cell:" + source[0])}({connections});')
    return body, inputs, wire, wires


def cut_pair(tag, gold, gold_outputs, gate, gate_outputs):
    """Modules tag_gold and tag_gate with the same ports. An output is a net, ('not', net) or the constant 0."""
    sides = []
    for side, design, outputs in (('gold', gold, gold_outputs), ('gate', gate, gate_outputs)):
        nets = [value[1] if isinstance(value, tuple) else value for _, value in outputs if value is not None]
        sides.append((side, outputs) + cut_logic(design, f'{tag}_{side}', nets))
    inputs = sorted(sides[0][3] | sides[1][3])
    names = [name for name, _ in gold_outputs]
    text = []
    for side, outputs, body, _, wire, wires in sides:
        text.append(f'module {tag}_{side} ({", ".join(escaped(name) for name in inputs + names)});')
        text += [f'  input {escaped(name)};' for name in inputs]
        text += [f'  output {escaped(name)};' for name in names]
        assigns = []
        for name, value in outputs:
            if value is None:
                assigns.append(f"  assign {escaped(name)} = 1'b0;")
            elif isinstance(value, tuple):
                assigns.append(f'  assign {escaped(name)} = ~{wire(value[1])};')
            else:
                assigns.append(f'  assign {escaped(name)} = {wire(value)};')
        text += [f'  wire {name};' for name in sorted(wires.values())]
        text += body + assigns + ['endmodule']
    return '\n'.join(text) + '\n'


def run_miters(designs, pairs, work, stem, timeout):
    """Proves each pair of cut modules equal; the Yosys log of each, by tag."""
    # The gates' Liberty files only: Yosys reads a macro's file as a blackbox, and the cuts hold no macro
    sources = sorted({design.library[kind].source for design in designs for kind, _ in design.cells.values()
                      if design.library[kind].functions and not design.library[kind].sequential})
    with open(f'{work}/{stem}.v', 'w') as netlist:
        netlist.write(''.join(text for _, text in pairs))
    with open(f'{work}/{stem}.ys', 'w') as script:
        script.writelines(f'read_liberty -ignore_miss_func -ignore_miss_dir {path}\n' for path in sources)
        script.write(f'read_verilog {work}/{stem}.v\nhierarchy -check\nflatten\n')
        for tag, _ in pairs:
            script.write(f'miter -equiv -flatten -make_outputs {tag}_gold {tag}_gate {tag}_miter\n'
                         f'log eco_miter {tag}\nsat -prove trigger 0 -show-outputs {tag}_miter\n')
    log_path = f'{work}/{stem}.log'
    try:
        run = subprocess.run(['yosys', '-q', '-l', log_path, f'{work}/{stem}.ys'],
                             capture_output=True, text=True, timeout=timeout)
        with open(log_path) as log_file:
            log = log_file.read()
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EcoError(f'the proof in {work}/{stem}.ys did not run: {error}')
    parts = dict(re.findall(r'^eco_miter (\S+)\n(.*?)(?=^eco_miter |\Z)', log, re.M | re.S))
    results = {}
    for tag, _ in pairs:
        part = parts.get(tag, '')
        if 'SAT proof finished - no model found: SUCCESS!' in part:
            results[tag] = (True, part)
        elif 'SAT proof finished - model found: FAIL!' in part:
            results[tag] = (False, part)
        else:
            raise EcoError(f'the proof in {work}/{stem}.ys did not run: yosys exited with {run.returncode}, '
                           f'no result for {tag}\n{run.stderr[-2000:]}')
    return results


def prove_matches(patched, start, matches, work, stem, timeout):
    """Matches proven equal and matches disproven, for those that exact_match left open."""
    open_matches = sorted(key for key, (_, _, inputs, _) in matches.items() if inputs is None)
    if not open_matches:
        return set(), set()
    pairs = []
    for index, (net, item, inverted) in enumerate(open_matches):
        pairs.append((f'match{index}', cut_pair(f'match{index}', patched, [('o', net)],
                                                start, [('o', ('not', item) if inverted else item)])))
    results = run_miters([patched, start], pairs, work, stem, timeout)
    proven = {key for key, (tag, _) in zip(open_matches, pairs) if results[tag][0]}
    return proven, set(open_matches) - proven


# EDITED NETLIST
# Every input pin of a cut and every output port of the edited netlist must
# equal the patched synthesis. A scan flop's SCE must read 0, which leaves its
# SCD free, and every flop keeps its clock, clear, preset and next state. The
# scan outputs are left out: the database holds them low outside test mode,
# and the synthesis does not.
SCAN_OUTPUT = 'scan_out'


def cut_points(design):
    points = {}
    for name, (kind, pins) in design.cells.items():
        cell_type = design.library[kind]
        if (cell_type.functions and not cell_type.sequential) or not cell_type.outputs():
            continue
        for pin, net in pins.items():
            if cell_type.directions[pin] == 'input':
                points[f'{name}/{pin}'] = net
    for name, (direction, net) in design.ports.items():
        if direction == 'output' and name.split('[')[0] != SCAN_OUTPUT:
            points['port:' + name] = net
    return points


def flop_difference(gold_type, gate_type):
    if not gold_type.flop or not gate_type.flop:
        if gold_type.flop or gate_type.flop or set(gold_type.directions) != set(gate_type.directions):
            return f'{gold_type.name} against {gate_type.name}'
        return None
    for key in ('clocked_on', 'clear', 'preset'):
        if gold_type.flop.get(key, '').replace(' ', '') != gate_type.flop.get(key, '').replace(' ', ''):
            return f'{key} {gold_type.flop.get(key)} against {gate_type.flop.get(key)}'
    words = {pin: random_word(pin) for pin in gate_type.inputs() + gold_type.inputs()}
    words[SCAN_ENABLE] = 0
    gold_state = compile_function(gold_type.flop['next_state'])(words) & MASK
    gate_state = compile_function(gate_type.flop['next_state'])(words) & MASK
    if gold_state != gate_state:
        return f'next state {gold_type.flop["next_state"]} against {gate_type.flop["next_state"]}'
    return None


def prove(gold, gate, work, timeout):
    gold_points, gate_points = cut_points(gold), cut_points(gate)
    common = sorted(set(gold_points) & set(gate_points))
    enables = sorted(point for point in set(gate_points) - set(gold_points) if point.endswith('/' + SCAN_ENABLE))
    problems = [f'{point} is in the patched synthesis only' for point in sorted(set(gold_points) - set(gate_points))]
    problems += [f'{point} is in the edited netlist only' for point in sorted(set(gate_points) - set(gold_points))
                 if not point.endswith(('/' + SCAN_ENABLE, '/' + SCAN_DATA))]
    for name in sorted(set(gold.cells) & set(gate.cells)):
        gold_type, gate_type = gold.kind(name), gate.kind(name)
        if gold_type.sequential or not gold_type.functions or gate_type.sequential or not gate_type.functions:
            difference = flop_difference(gold_type, gate_type)
            if difference:
                problems.append(f'{name}: {difference}')
    if problems:
        raise EcoError('the edited netlist does not match the patched synthesis cell for cell:\n  ' +
                       '\n  '.join(problems))

    gold_outputs = [('o:' + point, gold_points[point]) for point in common]
    gold_outputs += [('o:' + point, None) for point in enables]
    gate_outputs = [('o:' + point, gate_points[point]) for point in common + enables]
    results = run_miters([gold, gate], [('edited', cut_pair('edited', gold, gold_outputs, gate, gate_outputs))],
                         work, 'eco_swap_proof', timeout)
    equal, log = results['edited']
    if equal:
        print(f'eco_cones: proof: {len(common)} points and {len(enables)} scan enables of the edited netlist equal the'
              f' patched synthesis with scan_en and test_mode at 0')
        return True
    values = defaultdict(dict)
    for side, point, value in re.findall(r'\\(gold|gate)_o:(\S+)\s+\S+\s+\S+\s+(\S+)', log):
        values[point][side] = value
    differ = sorted(point for point, sides in values.items() if sides.get('gold') != sides.get('gate'))
    print(f'eco_cones: proof failed: {len(differ)} points differ in the counterexample of {work}/eco_swap_proof.log')
    for point in differ:
        print(f'eco_cones:   {point} patched {values[point].get("gold")} edited {values[point].get("gate")}')
    return False


def main():
    parser = argparse.ArgumentParser(description='Functional ECO from two syntheses: edit list and proof')
    commands = parser.add_subparsers(dest='command', required=True)
    edits = commands.add_parser('edits', help='edit list of the new and changed registers')
    edits.add_argument('--patched', required=True, help='synthesis of the patched RTL')
    edits.add_argument('--base', required=True, help='synthesis of the RTL of the database')
    edits.add_argument('--start', help='connectivity of the start database, whose nets the cones may take')
    edits.add_argument('--reach', type=float, default=float('inf'),
                       help='largest distance in um from a cone\'s register to a start net that it takes')
    edits.add_argument('--fanout-limit', type=int, default=8, help='most loads that a start net may carry')
    edits.add_argument('--registers', nargs='+', required=True,
                       help='new and changed registers, named as in the patched synthesis without the cell suffix')
    edits.add_argument('--out', required=True)
    proof = commands.add_parser('prove', help='equivalence of the edited netlist with the patched synthesis')
    proof.add_argument('--patched', required=True)
    proof.add_argument('--edited', required=True)
    for command in (edits, proof):
        command.add_argument('--liberty', nargs='+', required=True)
        command.add_argument('--top', default='sbs_top')
        command.add_argument('--work', required=True, help='folder for the miter netlists, scripts and logs')
        command.add_argument('--timeout', type=float, default=1800.0, help='seconds for each run of Yosys')
    arguments = parser.parse_args()
    try:
        library = read_liberty(arguments.liberty)
        patched = Design.from_verilog(read_verilog(arguments.patched), library, arguments.top)
        if arguments.command == 'prove':
            edited = Design.from_verilog(read_verilog(arguments.edited), library, arguments.top)
            if not prove(patched, edited, arguments.work, arguments.timeout):
                sys.exit(1)
            return
        base = Design.from_verilog(read_verilog(arguments.base), library, arguments.top)
        start = Design.from_table(arguments.start, library) if arguments.start else None
        write_edits(patched, base, start, arguments.reach, arguments.fanout_limit, arguments.registers,
                    arguments.out, arguments.work, arguments.timeout)
    except EcoError as error:
        print(f'eco_cones: error: {error}', file=sys.stderr)
        sys.exit(2 if arguments.command == 'prove' else 1)


if __name__ == '__main__':
    main()
