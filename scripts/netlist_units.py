#!/usr/bin/env python3
# Units of unnamed cells by connectivity

import re
from collections import defaultdict


class NetlistError(Exception):
    pass


def line_of(text, position):
    return text.count('\n', 0, position) + 1


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise NetlistError(f'cannot read the {what} {path}: {error.strerror}')


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\r?\n)|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+)', re.S)
SEQUENTIAL_GROUPS = {'ff', 'latch', 'ff_bank', 'latch_bank', 'memory'}
PIN_GROUPS = {'pin', 'bus', 'bundle'}


class Master:
    def __init__(self):
        self.directions = {}
        self.clock_pins = set()
        self.power_pins = set()
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    masters = {}
    for path in paths:
        text = read_text(path, 'Liberty file')
        tokens = []
        starts = []
        position = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            if match.group(2):
                tokens.append(match.group(2))
                starts.append(match.start())
        if position != len(text):
            raise NetlistError(f'{path} line {line_of(text, position)}: cannot parse the Liberty file')

        def broken(index):
            line = line_of(text, starts[min(index, len(starts) - 1)])
            return NetlistError(f'{path} line {line}: cannot parse the Liberty file')

        # Walk the groups, keeping the cells, their pins and what they hold
        stack = []
        master = None
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < count else ''
            if token == '}':
                if not stack:
                    raise broken(index)
                group, _ = stack.pop()
                if group == 'cell':
                    master = None
                index += 1
            elif following == '(':
                close = index + 2
                while close < count and tokens[close] != ')':
                    close += 1
                if close >= count:
                    raise broken(index)
                names = [word.strip('"') for word in tokens[index + 2:close] if word != ',']
                after = tokens[close + 1] if close + 1 < count else ''
                if after != '{':
                    index = close + 2 if after == ';' else close + 1
                    continue
                parent = stack[-1][0] if stack else None
                if token == 'cell' and names:
                    master = masters.setdefault(names[0], Master())
                elif master and parent == 'cell' and token in SEQUENTIAL_GROUPS:
                    master.sequential = True
                elif master and parent == 'cell' and token == 'pg_pin':
                    master.power_pins.update(names)
                stack.append((token, names))
                index = close + 2
            elif following == ':':
                if index + 2 >= count or tokens[index + 2] in '{}();:,':
                    raise broken(index)
                value = tokens[index + 2].strip('"')
                group, names = stack[-1] if stack else (None, [])
                if master and token == 'direction' and group in PIN_GROUPS:
                    for name in names:
                        master.directions.setdefault(name, value)
                elif master and token == 'clock' and value == 'true' and group in PIN_GROUPS:
                    master.clock_pins.update(names)
                elif master and token == 'clock_gating_integrated_cell' and group == 'cell':
                    master.clock_gate = True
                index += 3
                if index < count and tokens[index] == ';':
                    index += 1
            else:
                raise broken(index)
        if stack:
            raise NetlistError(f'{path}: the Liberty file ends inside {stack[-1][0]} {stack[-1][1]}')
        if 'cell' not in tokens:
            raise NetlistError(f'{path}: the Liberty file holds no cells')

    for master in masters.values():
        if master.clock_gate:
            master.sequential = False
    return masters


# Verilog netlist

VERILOG_TOKEN = re.compile(r'''
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
''', re.X | re.S)
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri'}
IDENTIFIERS = {'name', 'escaped'}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, 'netlist')
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.tokens = self.scan()
        self.advance()
        self.read()
        del self.text, self.tokens

    def scan(self):
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail(position, 'an unexpected character')
            position = match.end()
            kind = match.lastgroup
            if kind != 'skip':
                yield kind, match.group(kind), match.start()
        if position != len(self.text):
            self.fail(position, 'an unexpected character')
        yield 'end', '', position

    def fail(self, position, what):
        raise NetlistError(f'{self.path} line {line_of(self.text, position)}: cannot parse the netlist at {what}')

    def advance(self):
        self.kind, self.value, self.start = next(self.tokens)

    def unexpected(self):
        if self.kind == 'end':
            raise NetlistError(f'{self.path}: the netlist ends at line {line_of(self.text, self.start)} '
                               f'before endmodule')
        self.fail(self.start, repr(self.value))

    def expect(self, symbol):
        if self.kind != 'symbol' or self.value != symbol:
            self.unexpected()
        self.advance()

    def identifier(self):
        if self.kind not in IDENTIFIERS:
            self.unexpected()
        name = self.value[1:] if self.kind == 'escaped' else self.value
        self.advance()
        return name

    def number(self):
        if self.kind != 'number' or "'" in self.value:
            self.unexpected()
        value = int(self.value)
        self.advance()
        return value

    def span(self):
        self.expect('[')
        first = self.number()
        last = first
        if self.value == ':':
            self.advance()
            last = self.number()
        self.expect(']')
        step = -1 if first >= last else 1
        return range(first, last + step, step)

    # Bits of a connection, most significant first, with None for a constant
    def expression(self):
        if self.kind == 'symbol' and self.value == '{':
            self.advance()
            bits = self.expression()
            while self.value == ',':
                self.advance()
                bits += self.expression()
            self.expect('}')
            return bits
        if self.kind == 'number':
            size = self.value.split("'")[0] if "'" in self.value else ''
            self.advance()
            return [None] * (int(size) if size else 1)
        name = self.identifier()
        if self.kind == 'symbol' and self.value == '[':
            bits = self.span()
            return [f'{name}[{bit}]' for bit in bits]
        if name in self.ranges:
            return [f'{name}[{bit}]' for bit in self.ranges[name]]
        return [name]

    def read(self):
        modules = 0
        while self.kind != 'end':
            if self.value != 'module':
                self.unexpected()
            if modules:
                raise NetlistError(f'{self.path}: holds more than one module, not a flat netlist')
            modules += 1
            self.advance()
            self.identifier()
            if self.value == '(':
                self.advance()
                while self.value != ')':
                    self.identifier()
                    if self.value == ',':
                        self.advance()
                    elif self.value != ')':
                        self.unexpected()
                self.advance()
            self.expect(';')
            self.read_items()
        if not modules:
            raise NetlistError(f'{self.path}: holds no module')

    def read_items(self):
        while True:
            if self.kind == 'name' and self.value == 'endmodule':
                self.advance()
                return
            if self.kind == 'name' and self.value in DECLARATIONS:
                self.read_declaration()
            elif self.kind == 'name' and self.value == 'assign':
                self.advance()
                target = self.expression()
                self.expect('=')
                source = self.expression()
                self.expect(';')
                if len(target) != len(source):
                    self.fail(self.start, f'an assign of {len(source)} bits to {len(target)}')
                self.aliases += [(left, right) for left, right in zip(target, source) if left and right]
            elif self.kind in IDENTIFIERS:
                self.read_instance()
            else:
                self.unexpected()

    def read_declaration(self):
        direction = self.value
        self.advance()
        bits = None
        if self.value == '[':
            bits = self.span()
        while True:
            name = self.identifier()
            if bits is not None:
                self.ranges[name] = bits
            if direction != 'wire' and direction != 'tri':
                for bit in ([f'{name}[{bit}]' for bit in bits] if bits is not None else [name]):
                    self.ports[bit] = direction
            if self.value != ',':
                break
            self.advance()
        self.expect(';')

    def read_instance(self):
        start = self.start
        master = self.identifier()
        name = self.identifier()
        self.expect('(')
        pins = {}
        while self.value != ')':
            self.expect('.')
            pin = self.identifier()
            self.expect('(')
            pins[pin] = [] if self.value == ')' else self.expression()
            self.expect(')')
            if self.value == ',':
                self.advance()
            elif self.value != ')':
                self.unexpected()
        self.advance()
        self.expect(';')
        if name in self.instances:
            self.fail(start, f'a second instance {name}')
        self.instances[name] = (master, pins)


# Nets joined by assign statements
def alias_roots(aliases):
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent.get(net, net)
        return root

    for left, right in aliases:
        left, right = find(left), find(right)
        if left != right:
            parent[right] = left
    return {net: find(net) for net in parent}


class Graph:
    def __init__(self, netlist, masters):
        names = list(netlist.instances)
        self.names = names
        self.masters = [netlist.instances[name][0] for name in names]
        unknown = sorted({master for master in self.masters if master not in masters})
        if unknown:
            raise NetlistError(f'{len(unknown)} cell masters of the netlist have no pin directions in the '
                               f'Liberty files: {", ".join(unknown)}')
        self.endpoint = [masters[master].sequential for master in self.masters]

        # Sort each pin's nets into drivers and loads. The cone behind a clock
        # gate is taken through its clock pin alone, because the register that
        # drives its enable does not own the clock tree below it
        roots = alias_roots(netlist.aliases)
        drivers = defaultdict(list)
        loads = defaultdict(list)
        for number, name in enumerate(names):
            master_name, pins = netlist.instances[name]
            master = masters[master_name]
            for pin, nets in pins.items():
                if pin in master.power_pins:
                    continue
                direction = master.directions.get(pin)
                if direction not in ('input', 'output', 'inout'):
                    raise NetlistError(f'pin {pin} of {master_name} ({name}) has no direction in the '
                                       f'Liberty files')
                backward = not master.clock_gate or pin in master.clock_pins
                for net in nets:
                    if net is None:
                        continue
                    net = roots.get(net, net)
                    if direction != 'input':
                        drivers[net].append(number)
                    if direction != 'output':
                        loads[net].append((number, backward))
        self.nets = len(set(drivers) | set(loads))

        self.fanout = [set() for _ in names]
        self.fanin = [set() for _ in names]
        for net, sources in drivers.items():
            for sink, backward in loads.get(net, ()):
                for source in sources:
                    if source != sink:
                        self.fanout[source].add(sink)
                        if backward:
                            self.fanin[sink].add(source)

    # Registers and SRAMs reached from each cell, as a bit mask over them, in
    # one depth-first pass so that every cell is visited once. An edge back
    # into a cell still open is a combinational loop, which is cut and counted
    def reach(self, edges, bits, roots):
        masks = [0] * len(self.names)
        state = bytearray(len(self.names))
        loops = 0
        for root in roots:
            if state[root]:
                continue
            state[root] = 1
            stack = [(root, iter(edges[root]))]
            while stack:
                cell, pending = stack[-1]
                for child in pending:
                    if self.endpoint[child]:
                        masks[cell] |= bits[child]
                    elif state[child] == 2:
                        masks[cell] |= masks[child]
                    elif state[child] == 1:
                        loops += 1
                    else:
                        state[child] = 1
                        stack.append((child, iter(edges[child])))
                        break
                else:
                    stack.pop()
                    state[cell] = 2
                    if stack:
                        masks[stack[-1][0]] |= masks[cell]
        return masks, loops


# The unit with most of the registers in a mask, or None and the units tied
def majority(mask, unit_masks):
    if not mask:
        return None, []
    counts = {unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items()}
    most = max(counts.values())
    leaders = sorted(unit for unit, count in counts.items() if count == most)
    return (leaders[0], []) if len(leaders) == 1 else (None, leaders)


def common_unit(units):
    levels = [unit.split('/') for unit in units]
    shared = []
    for parts in zip(*levels):
        if len(set(parts)) > 1 or parts[0] == 'top':
            break
        shared.append(parts[0])
    return '/'.join(shared) or None


# Each unnamed cell takes the unit with most of the registers and SRAMs that
# its outputs reach, else the unit with most of those that reach its inputs.
# A tie that neither settles goes to the unit that holds every tied unit (four
# lanes tied go to u_fec)
def attribute(graph, unit_of, unnamed):
    bits = [0] * len(graph.names)
    unit_masks = defaultdict(int)
    endpoints = 0
    for number, name in enumerate(graph.names):
        if graph.endpoint[number]:
            bits[number] = 1 << endpoints
            unit_masks[unit_of(name)] |= bits[number]
            endpoints += 1

    roots = [number for number, name in enumerate(graph.names) if not graph.endpoint[number] and unnamed(name)]
    forward, forward_loops = graph.reach(graph.fanout, bits, roots)
    backward, backward_loops = graph.reach(graph.fanin, bits, roots)

    units = {}
    for number in roots:
        name = graph.names[number]
        unit, tied = majority(forward[number], unit_masks)
        if unit:
            units[name] = (unit, 'output')
            continue
        unit, _ = majority(backward[number], unit_masks)
        if unit:
            units[name] = (unit, 'input')
            continue
        unit = common_unit(tied) if tied else None
        units[name] = (unit, 'shared') if unit else (None, 'none')
    return units, endpoints, forward_loops + backward_loops
