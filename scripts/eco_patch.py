#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import gzip
import heapq
import itertools
import json
import os
import random
import re
import subprocess
import sys
import time


# LIBERTY

class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}                 # pin -> direction
        self.functions = {}            # output pin -> expression
        self.clock_pins = set()
        self.buses = {}                # bus -> (from, to)
        self.bus_types = {}
        self.kind = 'comb'
        self.state = None              # (first, second) state variables
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clocked_on = None
        self.enable = None
        self.gate_enables = []
        self.gate_clock = None
        self.evaluators = {}

    def inputs(self):
        return [p for p, d in self.pins.items() if d == 'input']

    def outputs(self):
        return [p for p, d in self.pins.items() if d == 'output']


GROUP_RE = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*(?:,[^)]*)?\)\s*\{')
ATTR_RE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def read_liberty(path, masters):
    opener = gzip.open if path.endswith('.gz') else open
    types = {}
    stack = []
    cell = None
    pin = None
    with opener(path, 'rt') as handle:
        for line in handle:
            stripped = line.lstrip()
            if not stripped or stripped[0] in '"\\' or stripped.startswith(('values', 'index_')):
                stack_change = line.count('{') - line.count('}')
                if stack_change < 0:
                    for _ in range(-stack_change):
                        stack.pop()
                continue
            opened = GROUP_RE.match(line)
            if opened:
                group, name = opened.group(1), opened.group(2).strip()
                stack.append((group, name))
                if group == 'cell' and len(stack) == 2:
                    cell = Master(name)
                    masters[name] = cell
                    pin = None
                elif cell is not None and group in ('pin', 'bus') and len(stack) == 3:
                    pin = name
                elif group == 'type' and len(stack) == 2:
                    types[name] = [None, None]
                    pin = None
                elif cell is not None and group in ('ff', 'latch') and len(stack) == 3:
                    cell.kind = group
                    cell.state = tuple(v.strip() for v in line[line.index('(') + 1:line.index(')')].split(','))
                elif cell is not None and group == 'statetable' and len(stack) == 3:
                    cell.kind = 'statetable' if cell.kind == 'comb' else cell.kind
            else:
                attribute = ATTR_RE.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2)
                    group, name = stack[-1]
                    if group == 'type' and len(stack) == 2:
                        if key == 'bit_from':
                            types[name][0] = int(value)
                        elif key == 'bit_to':
                            types[name][1] = int(value)
                    elif cell is not None and len(stack) == 2 and key == 'clock_gating_integrated_cell':
                        cell.kind = 'icg'
                    elif cell is not None and group in ('pin', 'bus') and len(stack) == 3:
                        if key == 'direction':
                            cell.pins[pin] = value
                        elif key == 'function':
                            cell.functions[pin] = value
                        elif key == 'clock' and value == 'true':
                            cell.clock_pins.add(pin)
                        elif key == 'clock_gate_clock_pin' and value == 'true':
                            cell.gate_clock = pin
                            cell.clock_pins.add(pin)
                        elif key in ('clock_gate_enable_pin', 'clock_gate_test_pin') and value == 'true':
                            cell.gate_enables.append(pin)
                        elif key == 'bus_type':
                            cell.bus_types[pin] = value
                    elif cell is not None and group in ('ff', 'latch') and len(stack) == 3:
                        if key in ('next_state', 'data_in'):
                            cell.next_state = value
                        elif key == 'clear':
                            cell.clear = value
                        elif key == 'preset':
                            cell.preset = value
                        elif key == 'clocked_on':
                            cell.clocked_on = value
                        elif key == 'enable':
                            cell.enable = value
            change = line.count('{') - line.count('}') - (1 if opened else 0)
            if change < 0:
                for _ in range(-change):
                    if stack:
                        closed = stack.pop()
                        if closed[0] == 'cell':
                            cell = None
    for master in masters.values():
        for bus, type_name in master.bus_types.items():
            if type_name in types and None not in types[type_name]:
                master.buses[bus] = tuple(types[type_name])
                direction = master.pins.pop(bus, None)
                low, high = sorted(master.buses[bus])
                for bit in range(low, high + 1):
                    master.pins['%s[%d]' % (bus, bit)] = direction
    return masters


# Boolean expressions of the Liberty functions, parsed once into a tree and
# written either as big-integer Python over a mask M or as SMT-LIB.
EXPR_TOKEN = re.compile(r'\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))')


def parse_function(text):
    tokens = [t for t in EXPR_TOKEN.findall(text) if any(t)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ('', '', '')

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_list(operator, symbols, parse_next):
        terms = [parse_next()]
        while peek()[2] in symbols:
            take()
            terms.append(parse_next())
        return terms[0] if len(terms) == 1 else (operator, terms)

    def parse_or():
        return parse_list('or', ('+', '|'), parse_xor)

    def parse_xor():
        return parse_list('xor', ('^',), parse_and)

    def parse_and():
        terms = [parse_not()]
        while True:
            token = peek()
            if token[2] in ('*', '&'):
                take()
                terms.append(parse_not())
            elif token[0] or token[1] or token[2] in ('(', '!'):
                terms.append(parse_not())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_not():
        if peek()[2] == '!':
            take()
            return ('not', parse_not())
        value = parse_atom()
        while peek()[2] == "'":
            take()
            value = ('not', value)
        return value

    def parse_atom():
        token = take()
        if token[2] == '(':
            value = parse_or()
            if take()[2] != ')':
                raise ValueError('unbalanced expression: ' + text)
            return value
        if token[1]:
            return ('const', int(token[1]))
        if token[0]:
            return ('name', token[0])
        raise ValueError('bad expression: ' + text)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError('trailing text in expression: ' + text)
    return tree


PYTHON_OPERATORS = {'or': ' | ', 'xor': ' ^ ', 'and': ' & '}


def python_text(tree, names):
    kind, value = tree
    if kind == 'name':
        if value not in names:
            raise ValueError('unknown name %s' % value)
        return '_v[%d]' % names.index(value)
    if kind == 'const':
        return 'M' if value else '0'
    if kind == 'not':
        return '(~%s)' % python_text(value, names)
    return '(' + PYTHON_OPERATORS[kind].join(python_text(t, names) for t in value) + ')'


def smt_text(tree, symbols):
    kind, value = tree
    if kind == 'name':
        return symbols[value]
    if kind == 'const':
        return 'true' if value else 'false'
    if kind == 'not':
        return '(not %s)' % smt_text(value, symbols)
    return '(%s %s)' % (kind, ' '.join(smt_text(t, symbols) for t in value))


def compile_expression(text, names):
    return eval('lambda _v, M: (%s) & M' % python_text(parse_function(text), names))


def smt_expression(text, symbols):
    return smt_text(parse_function(text), symbols)


def expression_names(text):
    return sorted(set(t[0] for t in EXPR_TOKEN.findall(text) if t[0]))


def prepare_master(master):
    """Classify the master and compile its functions."""
    if master.evaluators or master.kind == 'prepared':
        return
    if master.kind in ('ff', 'latch'):
        names = list(master.inputs()) + list(master.state)
        for pin in master.outputs():
            if pin in master.functions:
                master.evaluators[pin] = (compile_expression(master.functions[pin], names), names)
        master.next_fn = compile_expression(master.next_state, names)
        master.data_pin = 'D' if 'D' in master.pins else expression_names(master.next_state)[0]
        probe = [0] * len(names)
        probe[names.index(master.data_pin)] = 1
        # The shared register value is the value of D that was taken, so a
        # flop that stores the inverse gets its state flipped.
        master.invert = 0 if master.next_fn(probe, 1) else 1
        master.extra = {}
        for label, text in (('clear', master.clear), ('preset', master.preset), ('enable', master.enable)):
            if text:
                master.extra[label] = compile_expression(text, names)
        master.fn_names = names
    elif master.kind == 'icg' or master.kind == 'statetable':
        master.kind = 'icg'
    elif master.kind == 'comb':
        outputs = master.outputs()
        if outputs and all(p in master.functions for p in outputs):
            names = master.inputs()
            for pin in outputs:
                master.evaluators[pin] = (compile_expression(master.functions[pin], names), names)
        elif outputs:
            master.kind = 'macro'


# NETLIST

TOKEN_RE = re.compile(
    r'\(\*.*?\*\)|//[^\n]*|/\*.*?\*/'
    r'|\\(\S+)'
    r'|(\d*\'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)'
    r'|([A-Za-z_][A-Za-z0-9_$]*)'
    r'|(\d+)'
    r'|([()\[\]{}:;,.=#])', re.S)

CONST0 = "1'b0"
CONST1 = "1'b1"


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}                # port bit -> direction
        self.ranges = {}               # vector -> (msb, lsb)
        self.inst_names = []
        self.inst_masters = []
        self.inst_conns = []           # pin -> net
        self.inst_index = {}

    def add_instance(self, name, master, conns):
        self.inst_index[name] = len(self.inst_names)
        self.inst_names.append(name)
        self.inst_masters.append(master)
        self.inst_conns.append(conns)
        return len(self.inst_names) - 1


def tokenize(text):
    for match in TOKEN_RE.finditer(text):
        escaped, number, ident, integer, punct = match.groups()
        if escaped is not None:
            # OpenDB keeps the brackets of an escaped name escaped, so the
            # names are kept in that form for the database edit.
            yield ('id', escaped.replace('[', '\\[').replace(']', '\\]'))
        elif number is not None:
            yield ('const', number)
        elif ident is not None:
            yield ('id', ident)
        elif integer is not None:
            yield ('int', int(integer))
        elif punct is not None:
            yield ('p', punct)


def constant_bits(text):
    width_text, rest = text.split("'")
    rest = rest.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    digits = re.sub('[xXzZ]', '0', digits)
    value = int(digits, base)
    width = int(width_text) if width_text else 32
    return [CONST1 if (value >> bit) & 1 else CONST0 for bit in range(width - 1, -1, -1)]


def read_netlist(path, masters):
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise ValueError('%s: expected %r near token %d, got %r' % (path, value, position, tokens[position]))
        position += 1

    def bits_of(name):
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def parse_expression():
        nonlocal position
        kind, value = tokens[position]
        if value == '{':
            position += 1
            bits = []
            while True:
                bits.extend(parse_expression())
                if tokens[position][1] == ',':
                    position += 1
                    continue
                expect('}')
                return bits
        if kind == 'const':
            position += 1
            return constant_bits(value)
        if kind == 'int':
            position += 1
            return constant_bits("32'd%d" % value)
        position += 1
        if position < len(tokens) and tokens[position][1] == '[':
            position += 1
            high = tokens[position][1]
            position += 1
            if tokens[position][1] == ':':
                low = tokens[position + 1][1]
                position += 2
                expect(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (value, i) for i in range(high, low + step, step)]
            expect(']')
            return ['%s[%d]' % (value, high)]
        return bits_of(value)

    assign_count = 0
    while position < len(tokens):
        kind, value = tokens[position]
        if value == 'module':
            if netlist.module is not None:
                raise ValueError('%s: more than one module; the netlist must be flat' % path)
            netlist.module = tokens[position + 1][1]
            while tokens[position][1] != ';':
                position += 1
            position += 1
        elif value in ('input', 'output', 'inout', 'wire'):
            position += 1
            if tokens[position][1] == '[':
                msb, lsb = tokens[position + 1][1], tokens[position + 3][1]
                position += 5
            else:
                msb = lsb = None
            while True:
                name = tokens[position][1]
                position += 1
                if msb is not None:
                    netlist.ranges[name] = (msb, lsb)
                if value != 'wire':
                    for bit in bits_of(name):
                        netlist.ports[bit] = value
                if tokens[position][1] == ',':
                    position += 1
                    continue
                expect(';')
                break
        elif value == 'assign':
            position += 1
            left = parse_expression()
            expect('=')
            right = parse_expression()
            expect(';')
            if len(left) != len(right):
                raise ValueError('%s: assign of unequal widths' % path)
            for target, source in zip(left, right):
                netlist.add_instance('$assign%d' % assign_count, '$assign', {'A': source, 'Y': target})
                assign_count += 1
        elif value == 'endmodule':
            position += 1
        elif kind == 'id':
            master_name = value
            position += 1
            if tokens[position][1] == '#':
                depth = 0
                position += 1
                while True:
                    if tokens[position][1] == '(':
                        depth += 1
                    elif tokens[position][1] == ')':
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
                    position += 1
            inst_name = tokens[position][1]
            position += 1
            expect('(')
            conns = {}
            master = masters.get(master_name)
            while tokens[position][1] != ')':
                expect('.')
                pin = tokens[position][1]
                position += 1
                expect('(')
                if tokens[position][1] == ')':
                    bits = []
                else:
                    bits = parse_expression()
                expect(')')
                if len(bits) == 1 and not (master and pin in master.buses):
                    conns[pin] = bits[0]
                elif bits:
                    if master and pin in master.buses:
                        high, low = master.buses[pin]
                        indices = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                    else:
                        indices = list(range(len(bits) - 1, -1, -1))
                    if len(indices) != len(bits):
                        raise ValueError('%s: %s.%s has %d bits, the master %d' % (path, inst_name, pin, len(bits), len(indices)))
                    for index, bit in zip(indices, bits):
                        conns['%s[%d]' % (pin, index)] = bit
                if tokens[position][1] == ',':
                    position += 1
            expect(')')
            expect(';')
            netlist.add_instance(inst_name, master_name, conns)
        else:
            raise ValueError('%s: unexpected token %r' % (path, tokens[position]))
    return netlist


# MODEL FOR SIMULATION

FLOP_SUFFIX = re.compile(r'\$_[A-Z]+_[A-Z0-9]+_$')


def register_key(name):
    return FLOP_SUFFIX.sub('', name)


class Model:
    """Connectivity and evaluation order of one netlist."""

    def __init__(self, netlist, masters, held_low, skip_ports):
        self.netlist = netlist
        self.masters = masters
        self.held_low = held_low
        self.skip_ports = skip_ports
        self.unknown = collections.Counter()
        self.build()

    def master(self, index):
        name = self.netlist.inst_masters[index]
        if name == '$assign':
            return None
        return self.masters.get(name)

    def pin_direction(self, index, pin):
        if self.netlist.inst_masters[index] == '$assign':
            return 'output' if pin == 'Y' else 'input'
        master = self.master(index)
        return master.pins.get(pin) if master else None

    def build(self):
        netlist = self.netlist
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.kind = []
        for index, conns in enumerate(netlist.inst_conns):
            name = netlist.inst_masters[index]
            master = self.master(index)
            if name == '$assign':
                kind = 'buffer'
            elif master is None:
                if conns:
                    self.unknown[name] += 1
                kind = 'ignore'
            else:
                prepare_master(master)
                kind = master.kind if master.kind != 'comb' else 'comb'
                if not master.pins or (kind == 'comb' and not master.outputs()):
                    kind = 'ignore'
            self.kind.append(kind)
            if kind == 'ignore':
                continue
            for pin, net in conns.items():
                direction = self.pin_direction(index, pin)
                if direction == 'output':
                    if net in self.driver:
                        raise ValueError('net %s has two drivers' % net)
                    self.driver[net] = (index, pin)
                elif direction == 'input':
                    self.sinks[net].append((index, pin))
        for port, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.sinks[port].append(('port', port))
        self.order()

    def order(self):
        """Evaluation order of the combinational instances."""
        netlist = self.netlist
        pending = {}
        ready = []
        waiting = collections.defaultdict(list)
        for index, kind in enumerate(self.kind):
            if kind not in ('comb', 'buffer'):
                continue
            count = 0
            for pin, net in netlist.inst_conns[index].items():
                if self.pin_direction(index, pin) != 'input':
                    continue
                source = self.driver.get(net)
                if source and source[0] != 'port' and self.kind[source[0]] in ('comb', 'buffer'):
                    count += 1
                    waiting[source[0]].append(index)
            pending[index] = count
            if count == 0:
                ready.append(index)
        sequence = []
        while ready:
            index = ready.pop()
            sequence.append(index)
            for follower in waiting.get(index, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(sequence) != len(pending):
            raise ValueError('combinational loop through %d instances' % (len(pending) - len(sequence)))
        self.sequence = sequence

    def simulate(self, width, source_value, sequence=None):
        """Value of every net. source_value(key) gives the shared inputs."""
        netlist = self.netlist
        mask = (1 << width) - 1
        values = {CONST0: 0, CONST1: mask}
        for port, direction in netlist.ports.items():
            if direction == 'input':
                values[port] = 0 if any(fnmatch.fnmatchcase(port, p) for p in self.held_low) \
                    else source_value('port:' + port)
        self.state_values = {}
        for index, kind in enumerate(self.kind):
            conns = netlist.inst_conns[index]
            name = netlist.inst_names[index]
            if kind in ('ff', 'latch'):
                master = self.master(index)
                data = source_value('reg:' + register_key(name))
                first = data ^ (mask if master.invert else 0)
                state = {master.state[0]: first, master.state[1]: first ^ mask}
                names = master.fn_names
                for pin, (function, _) in master.evaluators.items():
                    if pin in conns:
                        vector = [state.get(n, 0) for n in names]
                        values[conns[pin]] = function(vector, mask)
            elif kind == 'icg':
                master = self.master(index)
                for pin in master.outputs():
                    if pin in conns:
                        values[conns[pin]] = source_value('icg:' + name)
            elif kind == 'macro':
                master = self.master(index)
                for pin in master.outputs():
                    if pin in conns:
                        values[conns[pin]] = source_value('macro:%s:%s' % (name, pin))
        for index in self.sequence if sequence is None else sequence:
            conns = netlist.inst_conns[index]
            if self.kind[index] == 'buffer' and netlist.inst_masters[index] == '$assign':
                values[conns['Y']] = values.get(conns['A'], 0)
                continue
            master = self.master(index)
            for pin, (function, names) in master.evaluators.items():
                if pin in conns:
                    values[conns[pin]] = function([values.get(conns.get(n), 0) for n in names], mask)
        return values

    def endpoints(self, values, width):
        """Endpoint key -> (value, instance, data pin)."""
        netlist = self.netlist
        mask = (1 << width) - 1
        result = {}
        for index, kind in enumerate(self.kind):
            conns = netlist.inst_conns[index]
            name = netlist.inst_names[index]
            master = self.master(index)
            if kind in ('ff', 'latch'):
                key = 'reg:' + register_key(name)
                vector = [values.get(conns.get(n), 0) if n in master.pins else 0 for n in master.fn_names]
                value = master.next_fn(vector, mask) ^ (mask if master.invert else 0)
                result[key] = (value, index, master.data_pin)
                for label, function in master.extra.items():
                    result[key + ':' + label] = (function(vector, mask), index, None)
            elif kind == 'icg':
                value = 0
                for pin in master.gate_enables:
                    value |= values.get(conns.get(pin), 0)
                enable = [p for p in master.gate_enables if 'E' in p and p != 'SE'] or master.gate_enables
                result['icg:' + name] = (value, index, enable[0])
            elif kind == 'macro':
                for pin in master.inputs():
                    if pin in master.clock_pins or pin.split('[')[0] in master.clock_pins:
                        continue
                    result['macro:%s:%s' % (name, pin)] = (values.get(conns.get(pin), 0), index, pin)
        for port, direction in netlist.ports.items():
            if direction == 'output' and not any(fnmatch.fnmatchcase(port, p) for p in self.skip_ports):
                result['port:' + port] = (values.get(port, 0), 'port', port)
        return result


# RANDOM WORDS
# Blocks of different one-densities, so that wide compares and decodes are
# also seen true, not only the uniform case.
DENSITIES = ((1, 1), (1, 1), (3, 0), (3, 1), (5, 0), (5, 1), (2, 0), (2, 1))


class Sources:
    def __init__(self, seed, block, alias, focus=None):
        self.random = random.Random(seed)
        self.block = block
        self.regular = block * len(DENSITIES)
        self.focus = focus
        self.half = self.regular + (focus.bits if focus else 0)
        self.width = 2 * self.half
        self.cache = {}
        self.alias = alias

    def join(self, key, low, high):
        if self.focus:
            focus_low, focus_high = self.focus.value(key)
            low |= focus_low << self.regular
            high |= focus_high << self.regular
        return low | (high << self.half)

    def word(self):
        value = 0
        for number, kind in DENSITIES:
            bits = self.random.getrandbits(self.block)
            for _ in range(number - 1):
                more = self.random.getrandbits(self.block)
                bits = bits | more if kind else bits & more
            value = (value << self.block) | bits
        return value

    def shared(self, key):
        key = self.alias.get(key, key)
        if key not in self.cache:
            value = self.word()
            self.cache[key] = self.join(key, value, value)
        return self.cache[key]

    def held(self, key):
        """A new register: its reset value 0 in the first half, random in the second."""
        key = self.alias.get(key, key)
        if key not in self.cache:
            self.cache[key] = self.join(key, 0, self.word())
        return self.cache[key]


class Focus:
    """Words on which the new registers change some endpoint of the new netlist.

    A change behind a wide compare shows on few random words, so those words
    are gathered from many sets and appended to every later set.
    """

    def __init__(self, args, new, alias, new_keys, new_regs, seeds):
        self.values = {}
        self.bits = 0
        if not new_keys:
            return
        new_sources = [n for k in new_keys for n in output_nets(new, new_regs[k[4:]])]
        reached = spread(new, new_sources)
        ends = new.endpoints({}, 1)
        keys = [k for k, (_, i, p) in ends.items() if endpoint_taint(new, i, p, reached)]
        sequence = Prober.cone(new, [ends[k] for k in keys])
        gathered = collections.defaultdict(lambda: ['', ''])
        for seed in seeds:
            sources = Sources(seed, args.block, alias)

            def source(key):
                return sources.held(key) if key in new_keys else sources.shared(key)

            values = new.simulate(sources.width, source, sequence)
            found = new.endpoints(values, sources.width)
            first = (1 << sources.half) - 1
            active = 0
            for key in keys:
                value = found[key][0]
                active |= (value & first) ^ (value >> sources.half)
            if not active:
                continue
            text = format(active, 'b')[::-1]
            positions = [i for i, c in enumerate(text) if c == '1'][:args.focus_bits - self.bits]
            self.bits += len(positions)
            for key, value in sources.cache.items():
                low = format(value & first, 'b').zfill(sources.half)[::-1]
                high = format(value >> sources.half, 'b').zfill(sources.half)[::-1]
                entry = gathered[key]
                entry[0] += ''.join(low[i] for i in positions)
                entry[1] += ''.join(high[i] for i in positions)
            for key in gathered:
                if len(gathered[key][0]) < self.bits:
                    gathered[key][0] = gathered[key][0].ljust(self.bits, '0')
                    gathered[key][1] = gathered[key][1].ljust(self.bits, '0')
            if self.bits >= args.focus_bits:
                break
        for key, (low, high) in gathered.items():
            self.values[key] = (int(low[::-1] or '0', 2), int(high[::-1] or '0', 2))

    def value(self, key):
        return self.values.get(key, (0, 0))


def canonical(value, mask):
    if value & 1:
        return value ^ mask, 1
    return value, 0


def unary_kind(master):
    """1 for a buffer, -1 for an inverter, 0 otherwise."""
    if master is None:
        return 1
    if len(master.evaluators) != 1 or len(master.inputs()) != 1:
        return 0
    function, _ = next(iter(master.evaluators.values()))
    low, high = function([0], 1), function([1], 1)
    if (low, high) == (0, 1):
        return 1
    if (low, high) == (1, 0):
        return -1
    return 0


# PATCH

class Patcher:
    def __init__(self, args, masters, base, new):
        self.args = args
        self.masters = masters
        self.base = base
        self.new = new
        self.prefix = args.prefix
        self.cells = []
        self.nets = []
        self.rewires = []
        self.counter = collections.Counter()
        self.inverted = {}
        self.ties = {}
        self.dont_use = args.dont_use
        self.join_gates = []

    def say(self, text):
        print(text, flush=True)

    def fresh(self, kind):
        self.counter[kind] += 1
        return '%s%s%d' % (self.prefix, kind, self.counter[kind])

    def allowed(self, name):
        return not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.dont_use)

    def usable_master(self, name):
        if self.allowed(name):
            return name
        master = self.masters[name]
        signature = (tuple(sorted(master.pins.items())), tuple(sorted(master.functions.items())))
        suffix = name.rsplit('_', 1)[-1]
        choices = []
        for other in self.masters.values():
            if other.name != name and self.allowed(other.name) and other.kind == master.kind:
                if (tuple(sorted(other.pins.items())), tuple(sorted(other.functions.items()))) == signature:
                    drive = re.search(r'x(\d+)', other.name)
                    choices.append((other.name.rsplit('_', 1)[-1] != suffix, int(drive.group(1)) if drive else 99, other.name))
        if not choices:
            raise ValueError('no allowed master has the function of %s' % name)
        return min(choices)[2]

    def find_master(self, function, inputs):
        choices = []
        for master in self.masters.values():
            if master.kind == 'comb' and len(master.inputs()) == inputs and len(master.outputs()) == 1 \
                    and self.allowed(master.name):
                text = master.functions.get(master.outputs()[0], '').replace(' ', '')
                if text in function:
                    drive = re.search(r'x(\d+)', master.name)
                    choices.append((not master.name.endswith('_R'), int(drive.group(1)) if drive else 99, master.name))
        if not choices:
            raise ValueError('no allowed master for %s' % (function,))
        return min(choices)[2]

    def add_cell(self, master, pins):
        name = self.fresh('g')
        self.cells.append({'name': name, 'master': master, 'pins': pins})
        self.base.add_instance(name, master, dict(pins))
        return name

    def new_net(self):
        net = self.fresh('n')
        self.nets.append(net)
        return net

    def invert(self, net):
        if net not in self.inverted:
            master = self.find_master(('!A', '(!A)'), 1)
            output = self.new_net()
            self.add_cell(master, {'A': net, 'Y': output})
            self.inverted[net] = output
        return self.inverted[net]

    def tie(self, level):
        if level not in self.ties:
            master = self.find_master(('1',) if level else ('0',), 0)
            pin = self.masters[master].outputs()[0]
            output = self.new_net()
            self.add_cell(master, {pin: output})
            self.ties[level] = output
        return self.ties[level]


def main():
    parser = argparse.ArgumentParser(description='Functional ECO patch of a routed netlist.')
    parser.add_argument('--base', required=True, help='netlist of the routed base database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True, help='patch in JSON')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--dont-use', action='append', default=[], help='glob of barred masters')
    parser.add_argument('--hold-low', action='append', default=['scan_en'],
                        help='input ports held at 0 (functional mode)')
    parser.add_argument('--skip-port', action='append', default=['scan_out*'],
                        help='output ports that scan inserts and that are not compared')
    parser.add_argument('--block', type=int, default=512, help='bits per density block')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--iterations', type=int, default=12)
    parser.add_argument('--rounds', type=int, default=4, help='sets of fresh words in the final check')
    parser.add_argument('--seed-rounds', type=int, default=8, help='most sets of words that build the patch')
    parser.add_argument('--clean-rounds', type=int, default=2, help='sets of words in a row that must need no change')
    parser.add_argument('--probe-rounds', type=int, default=200, help='most word sets through the affected cones')
    parser.add_argument('--confirm-rounds', type=int, default=16, help='word sets that confirm a moved net')
    parser.add_argument('--focus-seeds', type=int, default=64, help='word sets searched for words that show the change')
    parser.add_argument('--focus-bits', type=int, default=2048, help='most such words kept')
    parser.add_argument('--z3', default='z3', help='z3 program that proves moved nets; empty to skip')
    parser.add_argument('--prove-timeout', type=int, default=60, help='seconds per proof')
    parser.add_argument('--abc', default='yosys-abc', help='ABC program for the equivalence check; empty to skip')
    parser.add_argument('--cec-seconds', type=int, default=600)
    parser.add_argument('--cec-rounds', type=int, default=40, help='most counterexamples built on')
    parser.add_argument('--cec-keep', type=int, default=1, help='most recent counterexamples kept in the words')
    parser.add_argument('--verbose', action='store_true', help='name the differing endpoints of each iteration')
    parser.add_argument('--join-endpoints', action='store_true',
                        help='in counterexample rounds, join an endpoint at one net of its own cone where cheaper than a copy')
    parser.add_argument('--absorb-joins', action='store_true',
                        help='merge each join gate into the one gate that reads it where one allowed cell has the merged function')
    parser.add_argument('--join-limit', type=int, default=400, help='most gates counted for a copy')
    parser.add_argument('--join-cone', type=int, default=400, help='most gates of an endpoint\'s own cone searched')
    parser.add_argument('--join-members', type=int, default=64, help='most nets of the new cone tried')
    parser.add_argument('--check-probes', type=int, default=64, help='word sets through the affected cones in the check')
    parser.add_argument('--probe-clean', type=int, default=64, help='clean probes in a row that end the search')
    parser.add_argument('--limit', type=int, default=300, help='cells added and moved per ECO')
    parser.add_argument('--rectify-register', action='append', default=[],
                        help='new register to join into the base at one net first (register name as in the report)')
    parser.add_argument('--rectify-candidates', type=int, default=2000, help='most nets tried for each such register')
    parser.add_argument('--rectify-proofs', type=int, default=8, help='most tied gates told apart by proof')
    parser.add_argument('--rectify-checks', type=int, default=400, help='fixed endpoints proved for each such gate')
    args = parser.parse_args()
    started = time.time()

    masters = {}
    for path in args.liberty:
        read_liberty(path, masters)
    masters_read = time.time()
    base_netlist = read_netlist(args.base, masters)
    new_netlist = read_netlist(args.new, masters)
    print('read %d masters, base %d and new %d instances in %.0f s' % (
        len(masters), len(base_netlist.inst_names), len(new_netlist.inst_names), time.time() - masters_read), flush=True)
    result = run(args, masters, base_netlist, new_netlist)
    result['seconds'] = round(time.time() - started)
    write_outputs(args, result)
    print('ENDPOINT CHECK %s' % ('PASS' if result['pass'] else 'FAIL'))
    return 0 if result['pass'] else 1


def output_nets(model, index):
    conns = model.netlist.inst_conns[index]
    return [net for pin, net in conns.items() if model.pin_direction(index, pin) == 'output']


def input_nets(model, index):
    conns = model.netlist.inst_conns[index]
    return [net for pin, net in conns.items() if model.pin_direction(index, pin) == 'input']


def evaluate_outputs(model, values, index, override, mask):
    """Outputs of a combinational instance with some input pins overridden."""
    conns = model.netlist.inst_conns[index]
    if model.netlist.inst_masters[index] == '$assign':
        return {'Y': override.get('A', values.get(conns['A'], 0))}
    master = model.master(index)
    result = {}
    for pin, (function, names) in master.evaluators.items():
        vector = [override[n] if n in override else values.get(conns.get(n), 0) for n in names]
        result[pin] = function(vector, mask)
    return result


def evaluate_endpoint(model, values, index, pin, value, mask):
    """Endpoint value of a sequential instance or macro with one input pin replaced."""
    conns = model.netlist.inst_conns[index]
    master = model.master(index)
    kind = model.kind[index]
    if kind in ('ff', 'latch'):
        vector = [value if n == pin else values.get(conns.get(n), 0) if n in master.pins else 0
                  for n in master.fn_names]
        return master.next_fn(vector, mask) ^ (mask if master.invert else 0)
    if kind == 'icg':
        result = 0
        for enable in master.gate_enables:
            result |= value if enable == pin else values.get(conns.get(enable), 0)
        return result
    return value


def clock_root(model, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        source = model.driver.get(net)
        if source is None:
            return None
        if source[0] == 'port':
            return source[1]
        index = source[0]
        kind = model.kind[index]
        if kind == 'icg':
            return model.netlist.inst_names[index]
        if kind in ('comb', 'buffer') and unary_kind(model.master(index)):
            net = input_nets(model, index)[0]
            continue
        return None
    return None


def spread(model, nets):
    """Nets in the combinational fan-out of the given nets."""
    reached = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for index, _ in model.sinks.get(net, ()):
            if index != 'port' and model.kind[index] in ('comb', 'buffer'):
                for output in output_nets(model, index):
                    if output not in reached:
                        reached.add(output)
                        stack.append(output)
    return reached


def endpoint_taint(model, index, pin, reached):
    if index == 'port':
        return pin in reached
    master = model.master(index)
    conns = model.netlist.inst_conns[index]
    kind = model.kind[index]
    if kind in ('ff', 'latch'):
        pins = [p for p in master.inputs() if p not in master.clock_pins]
    elif kind == 'icg':
        pins = master.gate_enables
    else:
        pins = [pin]
    return any(conns.get(p) in reached for p in pins)


def match_registers(args, base, new, base_regs, new_regs):
    """Pair registers whose names differ, by their next state."""
    alias = {}
    # Each round can pair one more stage of a renamed pipeline, since a
    # register's next state is read through the pairs found before it.
    for _ in range(32):
        only_new = sorted(k for k in new_regs if k not in base_regs and 'reg:' + k not in alias)
        paired = set(v[4:] for v in alias.values())
        only_base = sorted(k for k in base_regs if k not in new_regs and k not in paired)
        if not only_new or not only_base:
            break
        sources = Sources(args.seed + 7, 64, alias)
        half = sources.half
        loose = set('reg:' + k for k in only_new) | set('reg:' + k for k in only_base)
        high = ((1 << half) - 1) << half

        def source(key):
            if key in loose:
                return high
            return sources.shared(key)

        width = sources.width
        signatures = {}
        for label, model, keys in (('new', new, only_new), ('base', base, only_base)):
            values = model.simulate(width, source)
            ends = model.endpoints(values, width)
            table = collections.defaultdict(list)
            for key in keys:
                value = ends['reg:' + key][0]
                if value not in (0, (1 << width) - 1):
                    table[value].append(key)
            signatures[label] = table
        found = 0
        for value, names in signatures['new'].items():
            partners = signatures['base'].get(value, [])
            if len(names) == 1 and len(partners) == 1:
                alias['reg:' + names[0]] = 'reg:' + partners[0]
                found += 1
        if not found:
            break
    return alias


def run(args, masters, base_netlist, new_netlist):
    base = Model(base_netlist, masters, args.hold_low, args.skip_port)
    new = Model(new_netlist, masters, args.hold_low, args.skip_port)
    problems = []
    for label, model in (('base', base), ('new', new)):
        if model.unknown:
            problems.append('%s: masters without a Liberty view: %s' % (label, ', '.join(sorted(model.unknown))))
    if problems:
        raise ValueError('; '.join(problems))

    def registers(model):
        result = {}
        for index, kind in enumerate(model.kind):
            if kind in ('ff', 'latch'):
                key = register_key(model.netlist.inst_names[index])
                if key in result:
                    raise ValueError('two registers are named %s' % key)
                result[key] = index
        return result

    base_regs = registers(base)
    new_regs = registers(new)
    alias = match_registers(args, base, new, base_regs, new_regs)
    paired_base = set(v[4:] for v in alias.values())
    new_keys = set('reg:' + k for k in new_regs if k not in base_regs and 'reg:' + k not in alias)
    base_only = sorted(k for k in base_regs if k not in new_regs and k not in paired_base)
    print('registers: base %d, new %d, %d paired by next state, %d new, %d only in the base' % (
        len(base_regs), len(new_regs), len(alias), len(new_keys), len(base_only)), flush=True)

    def boundary_names(model, kinds):
        return set(model.netlist.inst_names[i] for i, k in enumerate(model.kind) if k in kinds)

    unmatched_boundary = sorted(boundary_names(new, ('icg', 'macro')) - boundary_names(base, ('icg', 'macro')))

    patcher = Patcher(args, masters, base_netlist, new_netlist)
    outcome = iterate(args, patcher, base_netlist, new, alias, new_keys, new_regs, args.seed)
    outcome['alias'] = alias
    outcome['new_registers'] = sorted(k[4:] for k in new_keys)
    outcome['base_only'] = base_only
    outcome['unmatched_boundary'] = unmatched_boundary
    outcome['patcher'] = patcher

    # FRESH VECTORS
    check = endpoint_check(args, base_netlist, new, masters, alias, new_keys, new_regs, args.seed + 1000)
    outcome['check'] = check
    outcome['cec'] = None
    if args.abc:
        folder = os.path.dirname(os.path.abspath(args.out))
        outcome['cec'] = cec(args, base_netlist, new, masters, alias, new_keys, folder)
    outcome['pass'] = check['pass'] and outcome['converged'] and not base_only and not unmatched_boundary \
        and (outcome['cec'] is None or outcome['cec']['equivalent'])
    return outcome


def cone_sequence(model, nets):
    """Evaluation order of the combinational fan-in of the nets."""
    nets = list(nets)
    inside = set()
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        source = model.driver.get(net)
        if source and source[0] != 'port' and model.kind[source[0]] in ('comb', 'buffer'):
            if source[0] not in inside:
                inside.add(source[0])
                nets.extend(input_nets(model, source[0]))
    return [i for i in model.sequence if i in inside]


class Prover:
    """Equivalence of a new net and a base net in reset mode, by z3 on their cones."""

    def __init__(self, args, alias, reset_keys):
        self.args = args
        self.alias = alias
        self.reset_keys = reset_keys
        self.lines = ['(set-option :timeout %d)' % (args.prove_timeout * 1000)]
        self.symbols = {}
        self.inputs = {}

    def shared(self, key):
        key = self.alias.get(key, key)
        if key not in self.inputs:
            self.inputs[key] = 's%d' % len(self.inputs)
            self.lines.append('(declare-const %s Bool)' % self.inputs[key])
        return self.inputs[key]

    def net(self, model, side, net):
        memo = (side, net)
        if memo in self.symbols:
            return self.symbols[memo]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.symbols:
                stack.pop()
                continue
            source = model.driver.get(current)
            waiting = []
            if source and source[0] != 'port' and model.kind[source[0]] in ('comb', 'buffer'):
                waiting = [n for n in input_nets(model, source[0]) if (side, n) not in self.symbols]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.symbols[(side, current)] = self.define(model, side, current, source)
        return self.symbols[memo]

    def define(self, model, side, net, source):
        if net in (CONST0, CONST1):
            return 'true' if net == CONST1 else 'false'
        if source is None:
            return 'false'
        if source[0] == 'port':
            if any(fnmatch.fnmatchcase(net, p) for p in self.args.hold_low):
                return 'false'
            return self.shared('port:' + net)
        index, pin = source
        kind = model.kind[index]
        name = model.netlist.inst_names[index]
        if kind in ('ff', 'latch'):
            master = model.master(index)
            key = 'reg:' + register_key(name)
            data = 'false' if self.alias.get(key, key) in self.reset_keys or key in self.reset_keys \
                else self.shared(key)
            first = '(not %s)' % data if master.invert else data
            symbols = {master.state[0]: first, master.state[1]: '(not %s)' % first}
            expression = smt_expression(master.functions[pin], symbols)
        elif kind == 'icg':
            return self.shared('icg:' + name)
        elif kind == 'macro':
            return self.shared('macro:%s:%s' % (name, pin))
        else:
            conns = model.netlist.inst_conns[index]
            if model.netlist.inst_masters[index] == '$assign':
                return self.symbols[(side, conns['A'])]
            master = model.master(index)
            symbols = {p: self.symbols[(side, conns[p])] if p in conns else 'false' for p in master.inputs()}
            expression = smt_expression(master.functions[pin], symbols)
        symbol = '%s%d' % (side, len(self.symbols))
        self.lines.append('(define-fun %s () Bool %s)' % (symbol, expression))
        return symbol

    def prove(self, queries):
        """queries: (new symbol, base symbol, inverted). True where proved equal."""
        return [answer == 'unsat' for answer in self.answers(queries)]

    def answers(self, queries):
        """z3's answer to each query: unsat where equal, sat where not, else unknown."""
        if not queries:
            return []
        text = list(self.lines)
        for left, right, inverted in queries:
            target = '(not %s)' % right if inverted else right
            text += ['(push 1)', '(assert (not (= %s %s)))' % (left, target), '(check-sat)', '(pop 1)']
        try:
            result = subprocess.run([self.args.z3, '-in', '-smt2'], input='\n'.join(text) + '\n',
                                    capture_output=True, text=True, timeout=self.args.prove_timeout * len(queries) + 60)
        except (OSError, subprocess.TimeoutExpired):
            return ['unknown'] * len(queries)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ('sat', 'unsat', 'unknown')]
        if len(answers) != len(queries):
            return ['unknown'] * len(queries)
        return answers


def cover(function, inputs):
    """On-set cubes of a compiled function of the given number of inputs."""
    rows = []
    for point in range(1 << inputs):
        vector = [(point >> (inputs - 1 - k)) & 1 for k in range(inputs)]
        if function(vector, 1):
            rows.append(''.join(str(bit) for bit in vector) + ' 1')
    return rows


def write_blif(model, keys, endpoint_keys, alias, held_low):
    """The netlist cut at its registers, clock gates, macros and ports, as BLIF.

    Register, clock gate and macro outputs and input ports become inputs named
    by their shared key, and endpoints become outputs, so that ABC can compare
    two netlists by name.
    """
    netlist = model.netlist
    names = {}

    def symbol(net):
        if net not in names:
            names[net] = 'n%d' % len(names)
        return names[net]

    def key_symbol(key):
        key = alias.get(key, key)
        if key not in keys:
            keys[key] = 'k%d' % len(keys)
        return keys[key]

    lines = []

    def gate(inputs, output, rows):
        lines.append('.names %s %s' % (' '.join(inputs), output))
        lines.extend(rows)

    used_keys = set()
    gate([], symbol(CONST0), [])
    gate([], symbol(CONST1), ['1'])
    for port, direction in netlist.ports.items():
        if direction != 'input':
            continue
        if any(fnmatch.fnmatchcase(port, p) for p in held_low):
            gate([], symbol(port), [])
        else:
            used_keys.add(key_symbol('port:' + port))
            gate([key_symbol('port:' + port)], symbol(port), ['1 1'])
    for index, kind in enumerate(model.kind):
        conns = netlist.inst_conns[index]
        name = netlist.inst_names[index]
        master = model.master(index)
        if kind in ('ff', 'latch'):
            data = key_symbol('reg:' + register_key(name))
            used_keys.add(data)
            for pin, (function, function_names) in master.evaluators.items():
                if pin not in conns:
                    continue
                values = []
                for bit in (0, 1):
                    first = bit ^ master.invert
                    vector = [first if n == master.state[0] else 1 - first if n == master.state[1] else 0
                              for n in function_names]
                    values.append(function(vector, 1))
                gate([data], symbol(conns[pin]), [str(b) + ' 1' for b in (0, 1) if values[b]])
        elif kind in ('icg', 'macro'):
            for pin in master.outputs():
                if pin in conns:
                    key = key_symbol('icg:' + name if kind == 'icg' else 'macro:%s:%s' % (name, pin))
                    used_keys.add(key)
                    gate([key], symbol(conns[pin]), ['1 1'])
    for index in model.sequence:
        conns = netlist.inst_conns[index]
        if netlist.inst_masters[index] == '$assign':
            gate([symbol(conns['A'])], symbol(conns['Y']), ['1 1'])
            continue
        master = model.master(index)
        for pin, (function, function_names) in master.evaluators.items():
            if pin in conns:
                inputs = [symbol(conns[n]) if n in conns else symbol(CONST0) for n in function_names]
                gate(inputs, symbol(conns[pin]), cover(function, len(function_names)))
    outputs = []
    ends = model.endpoints({}, 1)
    for key in sorted(endpoint_keys):
        _, index, pin = ends[key] if key in ends else ends[next(k for k, v in alias.items() if v == key)]
        output = 'e%d' % len(outputs)
        if index == 'port':
            gate([symbol(pin)], output, ['1 1'])
        else:
            master = model.master(index)
            conns = netlist.inst_conns[index]
            kind = model.kind[index]
            if kind in ('ff', 'latch'):
                label = key.rsplit(':', 1)[1] if key.count(':') > 1 else None
                function = master.extra[label] if label else master.next_fn
                pins = [n for n in master.fn_names if n in master.pins]
                rows = cover(lambda vector, mask: function(vector + [0] * (len(master.fn_names) - len(vector)), mask)
                             ^ (0 if label else master.invert), len(pins))
                gate([symbol(conns.get(n, CONST0)) for n in pins], output, rows)
            elif kind == 'icg':
                enables = master.gate_enables
                gate([symbol(conns.get(n, CONST0)) for n in enables], output,
                     ['-' * k + '1' + '-' * (len(enables) - k - 1) + ' 1' for k in range(len(enables))])
            else:
                gate([symbol(conns.get(pin, CONST0))], output, ['1 1'])
        outputs.append((key, output))
    return lines, outputs


def cec(args, base_netlist, new, masters, alias, new_keys, folder):
    """Combinational equivalence of every endpoint by ABC."""
    base = Model(base_netlist, masters, args.hold_low, args.skip_port)
    base_keys = set(base.endpoints({}, 1))
    new_keys_found = set(alias.get(k, k) for k in new.endpoints({}, 1))
    common = sorted(base_keys & new_keys_found)
    keys = {}
    texts = {}
    outputs = {}
    for label, model, local_alias in (('base', base, {}), ('new', new, alias)):
        endpoint_keys = common if label == 'base' else [next((k for k, v in alias.items() if v == c), c)
                                                        for c in common]
        lines, outputs[label] = write_blif(model, keys, endpoint_keys, local_alias, args.hold_low)
        texts[label] = lines
    paths = {}
    for label in ('base', 'new'):
        # Output names are the endpoint keys in base terms, the same in both files.
        order = {}
        for key, output in outputs[label]:
            order[alias.get(key, key)] = output
        rename = {order[c]: 'o%d' % i for i, c in enumerate(common)}
        body = []
        for line in texts[label]:
            if line.startswith('.names'):
                parts = line.split()
                if parts[-1] in rename:
                    parts[-1] = rename[parts[-1]]
                line = ' '.join(parts)
            body.append(line)
        header = ['.model %s' % label, '.inputs ' + ' '.join(sorted(keys.values())),
                  '.outputs ' + ' '.join('o%d' % i for i in range(len(common)))]
        paths[label] = '%s/%s.blif' % (folder, label)
        with open(paths[label], 'w') as handle:
            handle.write('\n'.join(header + body + ['.end']) + '\n')
    command = 'cec -T %d %s %s' % (args.cec_seconds, paths['base'], paths['new'])
    try:
        result = subprocess.run([args.abc, '-c', command], capture_output=True, text=True,
                                timeout=args.cec_seconds + 600)
        text = result.stdout + result.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        text = str(error)
    with open('%s/cec.log' % folder, 'w') as handle:
        handle.write(text)
    equivalent = 'Networks are equivalent' in text and 'NOT' not in text.split('Networks are', 1)[-1][:20]
    symbols = {v: k for k, v in keys.items()}
    pattern = {}
    failing = []
    for line in text.splitlines():
        if line.startswith('Input pattern:'):
            for item in line.split(':', 1)[1].split():
                symbol, bit = item.split('=')
                if symbol in symbols:
                    pattern[symbols[symbol]] = int(bit)
        elif line.startswith('Verification failed for'):
            failing = [common[int(o[1:])] for o in line.split(':', 1)[1].split() if o[1:].isdigit()]
    return {'outputs': len(common), 'equivalent': equivalent, 'pattern': pattern, 'failing': failing,
            'line': next((l.strip() for l in text.splitlines() if 'Networks are' in l), text.strip()[-200:])}


class PatternFocus:
    """Copies of the counterexamples from ABC, with their free inputs random.

    Every counterexample found so far keeps a block of words, so that a later
    round cannot undo what an earlier one settled.
    """

    def __init__(self, patterns, new_keys, bits, seed):
        self.patterns = list(patterns)
        self.new_keys = new_keys
        self.block = bits
        self.bits = bits * len(self.patterns)
        self.random = random.Random(seed)
        self.values = {}

    def value(self, key):
        if key not in self.values:
            full = (1 << self.block) - 1
            high = 0
            for pattern in self.patterns:
                if key in pattern:
                    part = full if pattern[key] else 0
                else:
                    part = self.random.getrandbits(self.block)
                high = (high << self.block) | part
            self.values[key] = (0 if key in self.new_keys else high, high)
        return self.values[key]


def confirm_pairs(args, new, base, alias, new_keys, candidates, seed):
    """Keep the base nets that equal their new net in the reset half on more words."""
    kept = {net: list(members) for net, members in candidates.items()}
    if not kept or args.confirm_rounds == 0:
        return kept
    new_sequence = cone_sequence(new, list(kept))
    base_sequence = cone_sequence(base, set(m for members in kept.values() for m, _ in members))
    for round_number in range(args.confirm_rounds):
        sources = Sources(seed + 7919 * (round_number + 1), args.block, alias)

        def source(key):
            return sources.held(key) if key in new_keys else sources.shared(key)

        new_values = new.simulate(sources.width, source, new_sequence)
        base_values = base.simulate(sources.width, source, base_sequence)
        first = (1 << sources.half) - 1
        for net, members in kept.items():
            low = new_values.get(net, 0) & first
            kept[net] = [(m, relation) for m, relation in members
                         if (base_values.get(m, 0) & first) ^ (first if relation else 0) == low]
    return kept


class Prober:
    """Simulation of only the cones that lead to endpoints the change can reach."""

    def __init__(self, args, base_netlist, new, masters, alias, new_keys, new_regs):
        self.args = args
        self.alias = alias
        self.new_keys = new_keys
        self.new = new
        self.base = Model(base_netlist, masters, args.hold_low, args.skip_port)
        base = self.base
        new_sources = [n for k in new_keys for n in output_nets(new, new_regs[k[4:]])]
        new_reached = spread(new, new_sources)
        patch_nets = []
        for index, name in enumerate(base_netlist.inst_names):
            if name.startswith(args.prefix) or register_key(name) in [k[4:] for k in new_keys]:
                patch_nets.extend(output_nets(base, index))
        base_reached = spread(base, patch_nets)
        new_ends = new.endpoints({}, 1)
        base_ends = base.endpoints({}, 1)
        keys = set(alias.get(k, k) for k, (_, i, p) in new_ends.items() if endpoint_taint(new, i, p, new_reached))
        keys.update(k for k, (_, i, p) in base_ends.items() if endpoint_taint(base, i, p, base_reached))
        self.keys = sorted(k for k in keys if k in base_ends)
        back = {v: k for k, v in alias.items()}
        self.new_sequence = self.cone(new, [new_ends[back.get(k, k)] for k in self.keys if back.get(k, k) in new_ends])
        self.base_sequence = self.cone(base, [base_ends[k] for k in self.keys])

    @staticmethod
    def cone(model, ends):
        nets = []
        for _, index, pin in ends:
            if index == 'port':
                nets.append(pin)
            else:
                nets.extend(input_nets(model, index))
        return cone_sequence(model, nets)

    def differ(self, seed, focus=None):
        if not self.keys:
            return []
        sources = Sources(seed, self.args.block, self.alias, focus)

        def source(key):
            return sources.held(key) if key in self.new_keys else sources.shared(key)

        width = sources.width
        new_values = self.new.simulate(width, source, self.new_sequence)
        base_values = self.base.simulate(width, source, self.base_sequence)
        new_ends = {self.alias.get(k, k): v[0] for k, v in self.new.endpoints(new_values, width).items()}
        base_ends = self.base.endpoints(base_values, width)
        return [k for k in self.keys if new_ends.get(k) != base_ends[k][0]]


def endpoint_check(args, base_netlist, new, masters, alias, new_keys, new_regs, seed):
    """Every endpoint on fresh words, and the same endpoints reached by the new registers."""
    base = Model(base_netlist, masters, args.hold_low, args.skip_port)
    differ = set()
    missing = set()
    extra = set()
    taint = set()
    width = 0
    for round_number in range(args.rounds):
        sources = Sources(seed + round_number, args.block, alias)

        def source(key):
            return sources.held(key) if key in new_keys else sources.shared(key)

        width += sources.width
        new_values = new.simulate(sources.width, source)
        base_values = base.simulate(sources.width, source)
        new_ends = {alias.get(k, k): v for k, v in new.endpoints(new_values, sources.width).items()}
        base_ends = base.endpoints(base_values, sources.width)
        missing.update(set(new_ends) - set(base_ends))
        extra.update(set(base_ends) - set(new_ends))
        differ.update(k for k in new_ends if k in base_ends and new_ends[k][0] != base_ends[k][0])
        if round_number == 0:
            new_reached = spread(new, [n for k in new_keys for n in output_nets(new, new_regs[k[4:]])])
            base_reached = spread(base, [n for i, name in enumerate(base_netlist.inst_names)
                                         if register_key(name) in [k[4:] for k in new_keys]
                                         for n in output_nets(base, i)])
            for key, (_, index, pin) in new_ends.items():
                if key in base_ends and endpoint_taint(new, index, pin, new_reached) != \
                        endpoint_taint(base, base_ends[key][1], base_ends[key][2], base_reached):
                    taint.add(key)
    prober = Prober(args, base_netlist, new, masters, alias, new_keys, new_regs)
    focus = Focus(args, new, alias, new_keys, new_regs, [seed + 30000 + k for k in range(args.focus_seeds)])
    for probe_number in range(args.check_probes):
        differ.update(prober.differ(seed + 500 + probe_number, focus))
    return {'endpoints': len(new_ends), 'vectors': width, 'missing': sorted(missing), 'extra': sorted(extra),
            'differ': sorted(differ), 'reach': sorted(taint), 'affected': len(prober.keys),
            'probe_vectors': args.check_probes * 2 * (args.block * len(DENSITIES) + focus.bits),
            'focus': focus.bits,
            'pass': not missing and not extra and not differ and not taint}


def gate_variants(value, term, full):
    """g(n, m) for g = AND or OR, m possibly inverted: (operation, inverted, result)."""
    for operation in ('and', 'or'):
        for inverted in (False, True):
            other = term ^ full if inverted else term
            yield operation, inverted, (value & other if operation == 'and' else value | other)


def add_gate(patcher, operation, first_net, second_net):
    """One two-input AND or OR of the patch; returns its output net."""
    function = ('(A*B)',) if operation == 'and' else ('(A)+(B)',)
    output = patcher.new_net()
    patcher.add_cell(patcher.find_master(function, 2), {'A': first_net, 'B': second_net, 'Y': output})
    return output


def endpoint_keys(model, index):
    """Endpoint keys of one sequential instance or macro, as endpoints() names them."""
    name = model.netlist.inst_names[index]
    kind = model.kind[index]
    if kind in ('ff', 'latch'):
        key = 'reg:' + register_key(name)
        return [key] + [key + ':' + label for label in model.master(index).extra]
    if kind == 'icg':
        return ['icg:' + name]
    if kind == 'macro':
        master = model.master(index)
        return ['macro:%s:%s' % (name, pin) for pin in master.inputs()
                if not (pin in master.clock_pins or pin.split('[')[0] in master.clock_pins)]
    return []


def rectify(args, patcher, base_netlist, new, alias, new_keys, new_regs, flop_out, focus, register):
    """Join one new register into the base at a single net.

    A change such as one more term in a wide OR that holds commands back
    reaches many endpoints of the new netlist through logic that synthesis
    formed afresh, and copying cones from the new netlist then grows with
    every endpoint. Here the base is searched for one net n, in the fan-in of
    nearly every differing endpoint, and a two-input gate g = n AND q or
    n OR q (q the register's output or its inverse, chosen so that g equals n
    with the register at its reset value), such that moving every load of n
    to g leaves the fewest endpoints differing on the words. Endpoints are
    compared by value and by their reach from the new registers. Gates that
    tie on the words are told apart by z3 on the data cones of the endpoints
    that they fix, and only a gate proved on all of those is kept. The rest
    of the patch is then built as usual, and the final checks judge the whole.
    """
    masters = patcher.masters
    key = 'reg:' + register
    if key not in new_keys:
        raise ValueError('--rectify-register %s: not a new register of the new netlist' % register)
    sources = Sources(args.seed + 30000, args.block, alias, focus)

    def source(name):
        return sources.held(name) if name in new_keys else sources.shared(name)

    width = sources.width
    full = (1 << width) - 1
    new_values = new.simulate(width, source)
    new_sources = set()
    for name in new_keys:
        new_sources.update(output_nets(new, new_regs[name[4:]]))
    new_reached = spread(new, new_sources)
    new_found = new.endpoints(new_values, width)
    new_ends = {alias.get(k, k): v[0] for k, v in new_found.items()}
    new_taint = {alias.get(k, k): endpoint_taint(new, v[1], v[2], new_reached) for k, v in new_found.items()}

    base = Model(base_netlist, masters, args.hold_low, args.skip_port)
    values = base.simulate(width, source)
    found = base.endpoints(values, width)
    reached = spread(base, set(flop_out.values()))
    taint = {k: endpoint_taint(base, v[1], v[2], reached) for k, v in found.items()}
    wrong = set(k for k in new_ends if k in found and (found[k][0] != new_ends[k] or taint[k] != new_taint[k]))
    position = {index: order for order, index in enumerate(base.sequence)}

    index = new_regs[register]
    outputs = [(net, flop_out[net]) for net in output_nets(new, index) if net in flop_out]
    if not outputs:
        raise ValueError('--rectify-register %s: the register has no output in the patch' % register)
    register_net = outputs[0][1]
    register_value = values[register_net]

    def resimulate(moves, value):
        """Endpoints that differ with the moved pins fed the value."""
        changed = {}
        over = collections.defaultdict(dict)
        for sink, pin in moves:
            over[sink][pin] = value
        heap = []
        queued = set()
        ends = set()
        marked = set()

        def touch(net):
            for sink, _ in base.sinks.get(net, ()):
                if sink == 'port':
                    ends.add(('port', net))
                elif base.kind[sink] in ('comb', 'buffer'):
                    if sink not in queued:
                        queued.add(sink)
                        heapq.heappush(heap, (position[sink], sink))
                else:
                    ends.add(('inst', sink))

        for sink in over:
            if base.kind[sink] in ('comb', 'buffer'):
                queued.add(sink)
                heapq.heappush(heap, (position[sink], sink))
            else:
                ends.add(('inst', sink))
        while heap:
            _, sink = heapq.heappop(heap)
            conns = base.netlist.inst_conns[sink]
            local = dict(over.get(sink, {}))
            for pin, net in conns.items():
                if pin not in local and net in changed:
                    local[pin] = changed[net]
            result = evaluate_outputs(base, values, sink, local, full)
            for pin, out in result.items():
                net = conns.get(pin)
                if net is None:
                    continue
                marked.add(net)
                if out != changed.get(net, values.get(net, 0)):
                    changed[net] = out
                    touch(net)
        # Every endpoint in the structural fan-out is judged again, since the
        # endpoints are compared by their reach from the new registers too.
        starts = set()
        for sink in over:
            if base.kind[sink] in ('comb', 'buffer'):
                starts.update(output_nets(base, sink))
        structural = spread(base, starts)
        for net in structural:
            for sink, _ in base.sinks.get(net, ()):
                if sink == 'port':
                    ends.add(('port', net))
                elif base.kind[sink] not in ('comb', 'buffer'):
                    ends.add(('inst', sink))
        now_reached = reached | structural
        left = set(wrong)
        for kind, item in ends:
            if kind == 'port':
                end = 'port:' + item
                if end not in new_ends:
                    continue
                value_now = changed.get(item, values.get(item, 0))
                tainted = item in now_reached
                ends_now = {end: (value_now, tainted)}
            else:
                sink = item
                conns = base.netlist.inst_conns[sink]
                master = base.master(sink)
                local = dict(over.get(sink, {}))
                for pin, net in conns.items():
                    if pin not in local and net in changed:
                        local[pin] = changed[net]
                tainted = bool(local) or endpoint_taint(base, sink, None, now_reached)
                ends_now = {}
                kind_now = base.kind[sink]
                if kind_now in ('ff', 'latch'):
                    vector = [local.get(n, values.get(conns.get(n), 0)) if n in master.pins else 0
                              for n in master.fn_names]
                    name = 'reg:' + register_key(base.netlist.inst_names[sink])
                    ends_now[name] = (master.next_fn(vector, full) ^ (full if master.invert else 0), tainted)
                    for label, function in master.extra.items():
                        ends_now[name + ':' + label] = (function(vector, full), tainted)
                elif kind_now == 'icg':
                    value_now = 0
                    for pin in master.gate_enables:
                        value_now |= local.get(pin, values.get(conns.get(pin), 0))
                    ends_now['icg:' + base.netlist.inst_names[sink]] = (value_now, tainted)
                elif kind_now == 'macro':
                    for end in endpoint_keys(base, sink):
                        pin = end.split(':', 2)[2]
                        pin_tainted = pin in local or conns.get(pin) in now_reached
                        ends_now[end] = (local.get(pin, values.get(conns.get(pin), 0)), pin_tainted)
            for end, (value_now, tainted) in ends_now.items():
                if end not in new_ends:
                    continue
                if value_now == new_ends[end] and tainted == new_taint[end]:
                    left.discard(end)
                else:
                    left.add(end)
        return left

    # Candidates: nets in the fan-in of nearly every differing endpoint, since
    # one new term that holds commands back reaches all of them through it.
    counts = collections.Counter()
    for end in wrong:
        _, sink, pin = found[end]
        if sink == 'port':
            stack = [pin]
        elif base.kind[sink] in ('ff', 'latch', 'icg'):
            stack = [n for p, n in base.netlist.inst_conns[sink].items()
                     if base.pin_direction(sink, p) == 'input' and p not in base.master(sink).clock_pins]
        else:
            stack = [base.netlist.inst_conns[sink].get(pin)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = base.driver.get(net)
            if driver and driver[0] != 'port' and base.kind[driver[0]] in ('comb', 'buffer'):
                stack.extend(input_nets(base, driver[0]))
        counts.update(seen)
    top = max(counts.values()) if counts else 0
    candidates = [net for net, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])) if count * 10 >= top * 9
                  and values.get(net, 0) not in (0, full) and net not in (CONST0, CONST1) and net not in reached]
    patcher.say('rectify %s: %d endpoints differ, %d nets in the fan-in of %d or more of them' % (
        register, len(wrong), len(candidates), (top * 9 + 9) // 10))
    first = (1 << sources.half) - 1
    tried = []
    for net in candidates[:args.rectify_candidates]:
        moves = [(sink, pin) for sink, pin in base.sinks.get(net, ()) if sink != 'port']
        if not moves or len(moves) < len(base.sinks.get(net, ())):
            continue
        value = values[net]
        for operation, inverted, result in gate_variants(value, register_value, full):
            # With the register at its reset value the net keeps its
            # function, as the revision keeps the base's behaviour there.
            if result == value or (result ^ value) & first:
                continue
            left = resimulate(moves, result)
            tried.append((len(left), len(tried), left, net, operation, inverted, moves))
    tried.sort(key=lambda t: (t[0], t[1]))
    best = None
    if tried and tried[0][0] < len(wrong):
        # Random words seldom reach a command's enable, so the gates that tie
        # on the words are told apart by proof: z3 on the fixed endpoints'
        # data cones, every register free.
        for entry in [t for t in tried if t[0] == tried[0][0]][:args.rectify_proofs]:
            left, net, operation, inverted, moves = entry[2:]
            name = patcher.prefix + 'trial'
            other = register_net
            added = []
            if inverted:
                other = name + '_inv'
                added.append(base_netlist.add_instance(name + 'i', patcher.find_master(('!A', '(!A)'), 1),
                                                       {'A': register_net, 'Y': other}))
            function = ('(A*B)',) if operation == 'and' else ('(A)+(B)',)
            added.append(base_netlist.add_instance(name, patcher.find_master(function, 2),
                                                   {'A': net, 'B': other, 'Y': name + '_y'}))
            for sink, pin in moves:
                base_netlist.inst_conns[sink][pin] = name + '_y'
            trial_model = Model(base_netlist, masters, args.hold_low, args.skip_port)
            prover = Prover(args, alias, set())
            # An endpoint that other new registers reach needs more of the
            # patch than this gate, so its proof waits for the final check.
            others = set()
            for name in new_keys:
                if name != key:
                    others.update(output_nets(new, new_regs[name[4:]]))
            others = spread(new, others)
            queries = []
            names = []
            fixed = sorted(wrong - left)
            for end in fixed[:args.rectify_checks]:
                new_end = next((k for k, v in new_found.items() if alias.get(k, k) == end), None)
                if new_end is None:
                    continue
                _, new_index, new_pin = new_found[new_end]
                _, base_index, base_pin = found[end]
                if new_index == 'port' or base_index == 'port' or new_pin is None or base_pin is None:
                    continue
                if new.netlist.inst_conns[new_index].get(new_pin) in others:
                    continue
                if new.kind[new_index] != 'ff' or trial_model.kind[base_index] != 'ff' or \
                        new.master(new_index).invert != trial_model.master(base_index).invert:
                    continue
                names.append(end)
                queries.append((prover.net(new, 'n', new.netlist.inst_conns[new_index][new_pin]),
                                prover.net(trial_model, 'b', base_netlist.inst_conns[base_index][base_pin]), False))
            raw = prover.answers(queries)
            answers = [a == 'unsat' for a in raw]
            if args.verbose:
                for (end, answer) in zip(names, raw):
                    if answer != 'unsat':
                        patcher.say('  %s: %s' % (end, answer))
            for sink, pin in moves:
                base_netlist.inst_conns[sink][pin] = net
            for index in reversed(added):
                del base_netlist.inst_index[base_netlist.inst_names[index]]
                base_netlist.inst_names.pop()
                base_netlist.inst_masters.pop()
                base_netlist.inst_conns.pop()
            patcher.say('rectify %s: %s of %s with %s%s, %d of %d fixed endpoints proved' % (
                register, operation.upper(), net, '!' if inverted else '', register_net,
                sum(answers), len(queries)))
            if queries and all(answers):
                best = (left, net, operation, inverted, moves)
                break
    if best is None:
        patcher.say('rectify %s: no net found that leaves fewer endpoints differing' % register)
        return
    left, net, operation, inverted, moves = best
    output = add_gate(patcher, operation, net, patcher.invert(register_net) if inverted else register_net)
    for sink, pin in moves:
        base_netlist.inst_conns[sink][pin] = output
        patcher.rewires.append({'inst': base_netlist.inst_names[sink], 'pin': pin, 'from': net, 'to': output})
    patcher.say('rectify %s: %s of %s with %s%s at %d pins leaves %d of %d endpoints differing' % (
        register, operation.upper(), net, '!' if inverted else '', register_net, len(moves), len(left), len(wrong)))


def truth_words(count):
    """Bit-parallel words of count variables over all 2**count rows, and their mask."""
    rows = 1 << count
    words = [sum(1 << row for row in range(rows) if (row >> bit) & 1) for bit in range(count)]
    return words, (1 << rows) - 1


def absorb_joins(args, patcher, base_netlist, masters):
    """Merge join gates into their reader.

    A join gate (an AND or OR of a base net and a new term) that drives one
    pin of one single-output gate adds a stage in front of that gate. Where
    one allowed cell computes the reader's function with the join folded in
    (an AOI21 reading an AND2 is an AOI22), that cell takes the reader's
    loads, and the join gate and the reader are left without load for the
    clean-up to remove. The equivalence check after the search covers the
    result.
    """
    merged = 0
    for name in list(patcher.join_gates):
        base = Model(base_netlist, masters, args.hold_low, args.skip_port)
        join_index = base_netlist.inst_index.get(name)
        if join_index is None or base_netlist.inst_masters[join_index] == '$removed':
            continue
        join_master = base.master(join_index)
        join_out = output_nets(base, join_index)
        if join_master is None or len(join_out) != 1:
            continue
        sinks = base.sinks.get(join_out[0], [])
        if len(sinks) != 1 or sinks[0][0] == 'port':
            continue
        reader, read_pin = sinks[0]
        reader_master = base.master(reader)
        if base.kind[reader] != 'comb' or reader_master is None or len(reader_master.outputs()) != 1:
            continue
        reader_conns = base_netlist.inst_conns[reader]
        reader_out = reader_conns.get(reader_master.outputs()[0])
        if reader_out is None or any(sink == 'port' for sink, _ in base.sinks.get(reader_out, [])):
            continue
        others = [reader_conns.get(p) for p in reader_master.inputs() if p != read_pin]
        join_inputs = input_nets(base, join_index)
        inputs = others + join_inputs
        if len(inputs) > 5 or len(set(inputs)) != len(inputs) or any(n in (None, CONST0, CONST1) for n in inputs):
            continue
        words, mask = truth_words(len(inputs))
        word = dict(zip(inputs, words))
        join_function, join_names = join_master.evaluators[join_master.outputs()[0]]
        joined = join_function([word[base_netlist.inst_conns[join_index][n]] for n in join_names], mask)
        reader_function, reader_names = reader_master.evaluators[reader_master.outputs()[0]]
        target = reader_function([joined if n == read_pin else word[reader_conns[n]] for n in reader_names], mask)
        suffix = reader_master.name.rsplit('_', 1)[-1]
        drive = re.search(r'x(\d+)', reader_master.name)
        drive = int(drive.group(1)) if drive else 1
        best = None
        for master in masters.values():
            prepare_master(master)
            if master.kind != 'comb' or len(master.outputs()) != 1 or len(master.inputs()) != len(inputs) \
                    or not patcher.allowed(master.name) or master.outputs()[0] not in master.evaluators:
                continue
            function, names = master.evaluators[master.outputs()[0]]
            for order in itertools.permutations(inputs):
                if function([word[n] for n in order], mask) != target:
                    continue
                own = re.search(r'x(\d+)', master.name)
                rank = (master.name.rsplit('_', 1)[-1] != suffix, abs((int(own.group(1)) if own else 1) - drive), master.name)
                if best is None or rank < best[0]:
                    best = (rank, master.name, dict(zip(names, order)))
                break
        if best is None:
            continue
        output = patcher.new_net()
        pins = dict(best[2])
        pins[masters[best[1]].outputs()[0]] = output
        cell = patcher.add_cell(best[1], pins)
        for sink, pin in list(base.sinks.get(reader_out, [])):
            base_netlist.inst_conns[sink][pin] = output
            patcher.rewires.append({'inst': base_netlist.inst_names[sink], 'pin': pin, 'from': reader_out, 'to': output})
        merged += 1
        patcher.say('absorb %s (%s) into %s (%s): %s' % (
            name, join_master.name, base_netlist.inst_names[reader], reader_master.name, best[1]))
    patcher.say('join gates merged into their reader: %d of %d' % (merged, len(patcher.join_gates)))
    patcher.absorbed = merged


def iterate(args, patcher, base_netlist, new, alias, new_keys, new_regs, seed):
    masters = patcher.masters
    # NEW REGISTERS
    flop_out = {}
    flop_names = []
    for key in sorted(new_keys):
        index = new_regs[key[4:]]
        name = new.netlist.inst_names[index]
        master = new.master(index)
        conns = {}
        for pin, net in new.netlist.inst_conns[index].items():
            if master.pins.get(pin) == 'output':
                conns[pin] = patcher.fresh('q')
                patcher.nets.append(conns[pin])
                flop_out[net] = conns[pin]
        base_netlist.add_instance(name, patcher.usable_master(new.netlist.inst_masters[index]), conns)
        flop_names.append((name, index))

    history = []
    focus = Focus(args, new, alias, new_keys, new_regs, [args.seed + 20000 + k for k in range(args.focus_seeds)])
    patcher.say('words that show the change: %d' % focus.bits)
    patcher.focus_bits = focus.bits
    for register in args.rectify_register:
        rectify(args, patcher, base_netlist, new, alias, new_keys, new_regs, flop_out, focus, register)

    def build_round(round_number, seed, round_focus=None, origin='random'):
        sources = Sources(seed, args.block, alias, round_focus or focus)

        def source(key):
            return sources.held(key) if key in new_keys else sources.shared(key)

        width = sources.width
        half = sources.half
        full = (1 << width) - 1
        first = (1 << half) - 1

        # NEW NETLIST, ONCE
        new_values = new.simulate(width, source)
        new_ends = {alias.get(k, k): v for k, v in new.endpoints(new_values, width).items()}

        # A net that the new registers reach is told apart from a base net of
        # equal value, since random words seldom show the effect of a change
        # behind a wide compare.
        new_sources = set()
        for key in new_keys:
            index = new_regs[key[4:]]
            new_sources.update(output_nets(new, index))
        new_reached = spread(new, new_sources)
        new_end_taint = {alias.get(k, k): endpoint_taint(new, v[1], v[2], new_reached)
                         for k, v in new.endpoints(new_values, width).items()}
        new_functions = set()
        for net, value in new_values.items():
            new_functions.add((canonical(value, full)[0], net in new_reached))
        position = {}
        for order, index in enumerate(new.sequence):
            for net in output_nets(new, index):
                position[net] = order

        def fanins(net):
            source_pin = new.driver.get(net)
            if source_pin is None or source_pin[0] == 'port' or new.kind[source_pin[0]] not in ('comb', 'buffer'):
                return []
            return input_nets(new, source_pin[0])

        converged = False
        defer = True
        for iteration in range(1, args.iterations + 1):
            base = Model(base_netlist, masters, args.hold_low, args.skip_port)
            base_values = base.simulate(width, source)
            base_ends = base.endpoints(base_values, width)
            patch_sources = set()
            for name, _ in flop_names:
                patch_sources.update(output_nets(base, base_netlist.inst_index[name]))
            base_reached = spread(base, patch_sources)
            base_end_taint = {k: endpoint_taint(base, v[1], v[2], base_reached) for k, v in base_ends.items()}
            missing = sorted(k for k in new_ends if k not in base_ends)
            if missing:
                raise ValueError('endpoints of the new netlist missing in the base: %s' % ', '.join(missing[:20]))
            mismatched = sorted(k for k in new_ends if base_ends[k][0] != new_ends[k][0]
                                or base_end_taint[k] != new_end_taint[k])
            patcher.say('iteration %d: %d of %d endpoints differ' % (iteration, len(mismatched), len(new_ends)))
            if mismatched and args.verbose:
                patcher.say('  ' + ', '.join(mismatched[:24]))
            if not mismatched:
                converged = True
                break
            endpoint_at = {}
            for key, (value, index, pin) in base_ends.items():
                if index != 'port' and pin is not None:
                    endpoint_at[(index, pin)] = key
            wrong = set(mismatched)

            # BASE FUNCTIONS
            table_ab = {}
            table_a = {}
            for net, value in base_values.items():
                if value == 0 or value == full or net in (CONST0, CONST1):
                    continue
                key, polarity = canonical(value, full)
                table_ab.setdefault((key, net in base_reached), []).append((net, polarity))
                low = value & first
                if low == 0 or low == first:
                    continue
                key, polarity = canonical(low, first)
                table_a.setdefault(key, []).append((net, polarity))

            classes = {}

            def classify(net):
                if net in classes:
                    return classes[net]
                value = new_values.get(net, 0)
                if value == 0 or value == full:
                    result = ('const', 1 if value else 0)
                else:
                    key, polarity = canonical(value, full)
                    hit = table_ab.get((key, net in new_reached))
                    if hit:
                        member, member_polarity = next((h for h in hit if h[1] == polarity), hit[0])
                        result = ('same', member, member_polarity ^ polarity)
                    else:
                        low = value & first
                        result = ('new',)
                        if low not in (0, first) and net in new_reached:
                            key_a, polarity_a = canonical(low, first)
                            if key_a in table_a:
                                result = ('changed', key_a, polarity_a)
                classes[net] = result
                return result

            for net in new_values:
                classify(net)
            changed = set(n for n, c in classes.items() if c[0] == 'changed')
            counts = collections.Counter(c[0] for c in classes.values())
            frontier = sorted((n for n in changed if not any(f in changed for f in fanins(n))),
                              key=lambda n: position.get(n, -1))
            candidates = {}
            for net in frontier:
                _, key, polarity = classify(net)
                candidates[net] = [(m, p ^ polarity) for m, p in table_a.get(key, ())]
            confirmed = confirm_pairs(args, new, base, alias, new_keys, candidates, seed)
            if args.z3:
                prover = Prover(args, alias, new_keys | set('reg:' + register_key(n) for n, _ in flop_names))
                queries = []
                for net, members in confirmed.items():
                    for member, relation in members:
                        queries.append((net, member, relation))
                answers = prover.prove([(prover.net(new, 'n', q[0]), prover.net(base, 'b', q[1]), q[2]) for q in queries])
                proved = set((q[0], q[1]) for q, answer in zip(queries, answers) if answer)
                patcher.say('  %d of %d base nets proved equal to a patch point in reset mode' % (len(proved), len(queries)))
                confirmed = {net: [(m, r) for m, r in members if (net, m) in proved] for net, members in confirmed.items()}
            patcher.say('  new nets: %d same, %d changed, %d new, %d constant; %d patch points' % (
                counts['same'], counts['changed'], counts['new'], counts['const'], len(frontier)))

            built = dict(flop_out)

            def build(net):
                if net in built:
                    return built[net]
                kind = classify(net)
                source_pin = new.driver.get(net)
                if net in (CONST0, CONST1):
                    result = patcher.tie(1 if net == CONST1 else 0)
                elif source_pin and source_pin[0] == 'port':
                    result = net
                elif kind[0] == 'const' and source_pin and new.kind[source_pin[0]] == 'comb' \
                        and not input_nets(new, source_pin[0]):
                    result = patcher.tie(kind[1])
                elif kind[0] == 'same':
                    result = kind[1] if not kind[2] else patcher.invert(kind[1])
                else:
                    source_pin = new.driver.get(net)
                    if source_pin is None or source_pin[0] == 'port' or new.kind[source_pin[0]] not in ('comb', 'buffer'):
                        raise ValueError('net %s of the new netlist has no base equivalent and no gate to copy' % net)
                    index = source_pin[0]
                    conns = new.netlist.inst_conns[index]
                    if new.netlist.inst_masters[index] == '$assign' or unary_kind(new.master(index)) == 1:
                        result = build(input_nets(new, index)[0])
                    else:
                        pins = {}
                        for pin, pin_net in conns.items():
                            if new.pin_direction(index, pin) == 'input':
                                pins[pin] = build(pin_net)
                        for pin, pin_net in conns.items():
                            if new.pin_direction(index, pin) == 'output':
                                pins[pin] = patcher.new_net()
                                built[pin_net] = pins[pin]
                        patcher.add_cell(patcher.usable_master(new.netlist.inst_masters[index]), pins)
                        result = built[net]
                built[net] = result
                return result

            def walk(root, descend):
                """Nets of root's new fan-in, depth first; descend(net) says
                whether to go on below a net."""
                stack = list(fanins(root))
                seen = set()
                while stack:
                    current = stack.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    yield current
                    if descend(current):
                        stack.extend(fanins(current))

            def reaches_changed(net):
                for current in walk(net, lambda n: classify(n)[0] == 'new' and n not in flop_out):
                    if classify(current)[0] == 'changed':
                        return True
                return False

            def stale(net):
                value = base_values.get(net)
                if value is None or value in (0, full):
                    return False
                return (canonical(value, full)[0], net in base_reached) not in new_functions

            moved_pins = set()

            def plan(net):
                """Base pins that take the new function of a changed net."""
                target = new_values[net]
                target_key = canonical(target, full)[0]
                members = {}
                for member, relation in confirmed[net]:
                    if canonical(base_values[member], full)[0] != target_key or member not in base_reached:
                        members[member] = relation
                planned = []
                seen = set()

                def visit(member, relation):
                    if member in seen:
                        return
                    seen.add(member)
                    value = target ^ full if relation else target
                    for index, pin in base.sinks.get(member, ()):
                        if index == 'port' or (index, pin) in moved_pins:
                            continue
                        kind = base.kind[index]
                        if kind in ('ff', 'latch', 'icg', 'macro'):
                            key = endpoint_at.get((index, pin))
                            if key in wrong and new_end_taint[key] and \
                                    evaluate_endpoint(base, base_values, index, pin, value, full) == new_ends[key][0]:
                                planned.append((index, pin, member, relation))
                            continue
                        if kind not in ('comb', 'buffer') or base.netlist.inst_names[index].startswith(patcher.prefix):
                            continue
                        outputs = output_nets(base, index)
                        unary = unary_kind(base.master(index))
                        if unary and outputs and outputs[0] in members:
                            if stale(outputs[0]):
                                planned.append((index, pin, member, relation))
                            else:
                                visit(outputs[0], members[outputs[0]])
                            continue
                        if not any(stale(o) for o in outputs):
                            continue
                        trial = evaluate_outputs(base, base_values, index, {pin: value}, full)
                        if all((canonical(v, full)[0], True) in new_functions for v in trial.values()):
                            planned.append((index, pin, member, relation))

                for member, relation in members.items():
                    source_pin = base.driver.get(member)
                    if source_pin and source_pin[0] != 'port' and base.kind[source_pin[0]] in ('comb', 'buffer') \
                            and unary_kind(base.master(source_pin[0])) and input_nets(base, source_pin[0])[0] in members:
                        continue
                    visit(member, relation)
                return planned

            def move(index, pin, old, new_net):
                base_netlist.inst_conns[index][pin] = new_net
                moved_pins.add((index, pin))
                patcher.rewires.append({'inst': base_netlist.inst_names[index], 'pin': pin, 'from': old, 'to': new_net})

            def cone_cost(net, limit):
                """Gates that build() would copy for a net, up to a limit."""
                stack = [net]
                seen = set()
                cost = 0
                while stack:
                    current = stack.pop()
                    if current in seen or current in built:
                        continue
                    seen.add(current)
                    kind = classify(current)
                    source_pin = new.driver.get(current)
                    if kind[0] in ('same', 'const') or current in (CONST0, CONST1) or \
                            (source_pin and source_pin[0] == 'port'):
                        continue
                    if source_pin is None or new.kind[source_pin[0]] not in ('comb', 'buffer'):
                        return limit + 1
                    if not (new.netlist.inst_masters[source_pin[0]] == '$assign'
                            or unary_kind(new.master(source_pin[0])) == 1):
                        cost += 1
                        if cost > limit:
                            return cost
                    stack.extend(fanins(current))
                return cost

            def terms(root, whole):
                """Nets of root's new cone that the new registers reach, each
                with the gates that copying it takes, cheapest first."""
                found = []
                for current in walk(root, lambda n: n in new_reached):
                    if current in new_reached:
                        cost = cone_cost(current, args.join_limit)
                        if cost + 1 < whole:
                            found.append((cost, current))
                return sorted(found)[:args.join_members]

            def resub(net):
                """A changed net as g(b, m), b its base twin, m a cheap new net.

                A changed net equals a base net b with the new registers at
                reset. Where the new registers enter through a small term m of
                its own cone, the net is g = b AND m or b OR m (either input
                possibly inverted), which costs the gates of m and one more,
                against a copy of the whole cone. The gate must give the new
                value on every word. Returns the patch net, or None.
                """
                if not args.join_endpoints or not confirmed.get(net):
                    return None
                whole = cone_cost(net, args.join_limit)
                if whole <= 2:
                    return None
                target = new_values[net]
                members = terms(net, whole)
                best = None
                for twin, relation in confirmed[net]:
                    value_b = base_values.get(twin, 0) ^ (full if relation else 0)
                    for cost, member in members:
                        value_m = new_values.get(member, 0)
                        for operation, inverted, result in gate_variants(value_b, value_m, full):
                            if result != target:
                                continue
                            total = cost + 1 + (1 if inverted else 0) + (1 if relation else 0)
                            if best is None or total < best[0]:
                                best = (total, twin, relation, member, operation, inverted)
                if best is None or best[0] >= whole:
                    return None
                total, twin, relation, member, operation, inverted = best
                built_member = build(member)
                output = add_gate(patcher, operation, patcher.invert(twin) if relation else twin,
                                  patcher.invert(built_member) if inverted else built_member)
                patcher.join_gates.append(patcher.cells[-1]['name'])
                built[net] = output
                patcher.say('  %s: %s of %s%s with %s%s, %d gates against %d for a copy' % (
                    net, operation.upper(), '!' if relation else '', twin, '!' if inverted else '', member, total, whole))
                return output

            made = 0
            for net in frontier:
                if defer and reaches_changed(net):
                    continue
                planned = plan(net)
                if not planned:
                    continue
                patch_net = resub(net) or build(net)
                for index, pin, old, relation in planned:
                    move(index, pin, old, patcher.invert(patch_net) if relation else patch_net)
                    made += 1

            def join(key, old, data):
                """A two-input gate at one net of the endpoint's own cone.

                The endpoint's new function is sought as g(n, m): n a net whose
                loads all lie in the cone that only this endpoint reads, m a net
                of the new netlist that the new registers reach and whose cone
                copies in few gates, g an AND or OR that leaves n as it is with
                the new registers at reset. It must give the new value on every
                word; the cheapest such gate is kept if it is cheaper than a
                copy of the whole cone. Returns the net for the endpoint's pin,
                or None.
                """
                if not args.join_endpoints:
                    return None
                whole = cone_cost(data, args.join_limit)
                if whole <= 2:
                    return None
                target = new_values[data]
                # Nets that only this endpoint reads: the maximum fan-out-free cone.
                owner = {}
                exclusive = [old]
                inside = {old}
                gates = []
                stack = [old]
                while stack:
                    net = stack.pop()
                    source_pin = base.driver.get(net)
                    if not source_pin or source_pin[0] == 'port' or base.kind[source_pin[0]] not in ('comb', 'buffer'):
                        continue
                    index = source_pin[0]
                    if index in owner:
                        continue
                    owner[index] = True
                    gates.append(index)
                    for fanin in input_nets(base, index):
                        if fanin in inside or fanin in (CONST0, CONST1):
                            continue
                        sinks = base.sinks.get(fanin, ())
                        if all(sink != 'port' and sink in owner for sink, _ in sinks):
                            inside.add(fanin)
                            exclusive.append(fanin)
                            stack.append(fanin)
                    if len(gates) > args.join_cone:
                        break
                order = sorted(gates, key=lambda i: base_position.get(i, -1))
                new_index, new_pin = new_ends[key][1], new_ends[key][2]
                base_index, base_pin = base_ends[key][1], base_ends[key][2]

                def endpoint_value(net, value):
                    local = {net: value}
                    for index in order:
                        conns = base.netlist.inst_conns[index]
                        override = {p: local[n] for p, n in conns.items() if n in local and base.pin_direction(index, p) == 'input'}
                        if not override:
                            continue
                        for pin, out in evaluate_outputs(base, base_values, index, override, full).items():
                            if conns.get(pin) is not None:
                                local[conns[pin]] = out
                    return evaluate_endpoint(base, base_values, base_index, base_pin, local.get(old, base_values.get(old, 0)), full)

                members = terms(data, whole)
                want = new_ends[key][0]
                best = None
                for cost, member in members:
                    value_m = new_values.get(member, 0)
                    for net in exclusive:
                        value_n = base_values.get(net, 0)
                        for operation, inverted, result in gate_variants(value_n, value_m, full):
                            if result == value_n or (result ^ value_n) & first:
                                continue
                            if endpoint_value(net, result) != want:
                                continue
                            total = cost + 1 + (1 if inverted else 0)
                            if best is None or total < best[0]:
                                best = (total, member, net, operation, inverted)
                if best is None or best[0] >= whole:
                    return None
                total, member, net, operation, inverted = best
                built_member = build(member)
                output = add_gate(patcher, operation, net, patcher.invert(built_member) if inverted else built_member)
                patcher.join_gates.append(patcher.cells[-1]['name'])
                patcher.say('  %s: %s of %s with %s%s, %d gates against %d for a copy' % (
                    key, operation.upper(), net, '!' if inverted else '', member, total, whole))
                if net == old:
                    return output
                for sink, pin in list(base.sinks.get(net, ())):
                    if base_netlist.inst_conns[sink].get(pin) == net:
                        move(sink, pin, net, output)
                return old

            # Endpoints whose new function has no changed net in front of it are
            # driven from a copy of the new cone, or joined at one net of their
            # own cone where that is cheaper.
            base_position = {index: order for order, index in enumerate(base.sequence)}
            for key in mismatched:
                _, index, pin = base_ends[key]
                if index == 'port' or pin is None or (index, pin) in moved_pins:
                    continue
                new_index, new_pin = new_ends[key][1], new_ends[key][2]
                if new_index == 'port':
                    continue
                data = new.netlist.inst_conns[new_index].get(new_pin)
                if data is None:
                    continue
                kind = classify(data)
                if kind[0] == 'changed' and defer:
                    continue
                if defer and reaches_changed(data):
                    continue
                old = base_netlist.inst_conns[index].get(pin)
                target = join(key, old, data) if origin == 'cec' else None
                if target is None:
                    target = build(data)
                if target != old:
                    move(index, pin, old, target)
                    made += 1
            patcher.say('  %d pins moved, %d cells in the patch' % (made, len(patcher.cells)))
            history.append({'round': round_number, 'kind': origin, 'iteration': iteration, 'differ': len(mismatched),
                            'changed': counts['changed'], 'patch_points': len(frontier), 'moved': made,
                            'cells': len(patcher.cells)})
            if made == 0:
                if not defer:
                    break
                defer = False
            else:
                defer = True
        return converged

    clean = 0
    converged = False
    for round_number in range(args.seed_rounds):
        converged = build_round(round_number, args.seed + 101 * round_number)
        if not converged:
            break
        if history and history[-1]['round'] == round_number and history[-1]['kind'] == 'random':
            clean = 0
        else:
            clean += 1
        if clean >= args.clean_rounds:
            break

    # PROBES OF THE AFFECTED CONES
    # Many more words go through the cones that the patch or the new
    # registers reach, and a word set that shows a difference builds the
    # patch further.
    probes = 0
    if converged:
        prober = Prober(args, base_netlist, new, masters, alias, new_keys, new_regs)
        clean = 0
        for probe_number in range(args.probe_rounds):
            seed = args.seed + 5000 + probe_number
            probes += 1
            differ = prober.differ(seed, focus)
            if not differ:
                clean += 1
                if clean >= args.probe_clean:
                    break
                continue
            patcher.say('probe %d: %d endpoints differ, first %s' % (probe_number + 1, len(differ), differ[0]))
            clean = 0
            converged = build_round(probe_number, seed, origin='probe')
            if not converged:
                break
            prober = Prober(args, base_netlist, new, masters, alias, new_keys, new_regs)

    # COUNTEREXAMPLES FROM ABC
    # Each counterexample of the equivalence check is copied into the words
    # of one more round, which then shows the difference and builds on it.
    patcher.cec_rounds = 0
    if converged and args.abc:
        folder = os.path.dirname(os.path.abspath(args.out))
        patterns = []
        for cec_number in range(args.cec_rounds):
            result = cec(args, base_netlist, new, masters, alias, new_keys, folder)
            patcher.cec_rounds += 1
            if result['equivalent'] or not result['pattern']:
                break
            patcher.say('cec %d: %s differs' % (cec_number + 1, ', '.join(result['failing'][:3])))
            patterns = (patterns + [result['pattern']])[-args.cec_keep:]
            pattern_focus = PatternFocus(patterns, new_keys, args.block, args.seed + 40000 + cec_number)
            converged = build_round(cec_number, args.seed + 40000 + cec_number, pattern_focus, 'cec')
            if not converged:
                break

    if converged and args.absorb_joins:
        absorb_joins(args, patcher, base_netlist, masters)

    # CLEAN UP
    base = Model(base_netlist, masters, args.hold_low, args.skip_port)
    original = set(i for i, name in enumerate(base_netlist.inst_names)
                   if not name.startswith(patcher.prefix) and base.kind[i] in ('comb', 'buffer'))
    rewired_from = set(r['from'] for r in patcher.rewires)
    removed = []
    dropped = []
    candidates = [base.driver[n][0] for n in rewired_from if n in base.driver and base.driver[n][0] != 'port']
    candidates += [i for i, name in enumerate(base_netlist.inst_names) if name.startswith(patcher.prefix)
                   and base.kind[i] in ('comb', 'buffer')]
    live_sinks = {net: len(s) for net, s in base.sinks.items()}
    while candidates:
        index = candidates.pop()
        name = base_netlist.inst_names[index]
        if base_netlist.inst_masters[index] == '$removed':
            continue
        if base.kind[index] not in ('comb', 'buffer'):
            continue
        outputs = output_nets(base, index)
        if any(live_sinks.get(o, 0) for o in outputs):
            continue
        if not name.startswith(patcher.prefix) and index not in original:
            continue
        for net in input_nets(base, index):
            live_sinks[net] = live_sinks.get(net, 0) - 1
            source_pin = base.driver.get(net)
            if source_pin and source_pin[0] != 'port':
                candidates.append(source_pin[0])
        (dropped if name.startswith(patcher.prefix) else removed).append(name)
        base_netlist.inst_masters[index] = '$removed'
        base_netlist.inst_conns[index] = {}
    dropped_set = set(dropped)
    patcher.cells = [c for c in patcher.cells if c['name'] not in dropped_set]
    for cell in patcher.cells:
        cell['pins'] = dict(base_netlist.inst_conns[base_netlist.inst_index[cell['name']]])
    used = set()
    for cell in patcher.cells:
        used.update(cell['pins'].values())
    base = Model(base_netlist, masters, args.hold_low, args.skip_port)

    # CLOCKS AND NEIGHBOURS OF THE NEW REGISTERS
    leaves = collections.defaultdict(collections.Counter)
    root_of_leaf = {}
    for index, kind in enumerate(base.kind):
        if kind in ('ff', 'latch') and not base_netlist.inst_names[index].startswith(patcher.prefix):
            master = base.master(index)
            clock_pin = next((p for p in master.inputs() if p in master.clock_pins or p == master.clocked_on), None)
            net = base_netlist.inst_conns[index].get(clock_pin) if clock_pin else None
            if net:
                if net not in root_of_leaf:
                    root_of_leaf[net] = clock_root(base, net)
                leaves[root_of_leaf[net]][net] += 1
    flops = []
    for name, new_index in flop_names:
        index = base_netlist.inst_index[name]
        conns = base_netlist.inst_conns[index]
        master = base.master(index)
        new_master = new.master(new_index)
        clock_pin = next((p for p in new_master.inputs() if p in new_master.clock_pins), 'CLK')
        new_clock = new.netlist.inst_conns[new_index].get(clock_pin)
        root = clock_root(new, new_clock) if new_clock else None
        near = []
        frontier_nets = [n for p, n in conns.items() if master.pins.get(p) == 'input' and n]
        seen = set()
        while frontier_nets and len(near) < 12:
            net = frontier_nets.pop(0)
            if net in seen:
                continue
            seen.add(net)
            source_pin = base.driver.get(net)
            if not source_pin or source_pin[0] == 'port':
                continue
            driver_name = base_netlist.inst_names[source_pin[0]]
            if driver_name == name:
                continue
            if driver_name.startswith(patcher.prefix):
                frontier_nets.extend(input_nets(base, source_pin[0]))
            elif driver_name not in near:
                near.append(driver_name)
        outputs = [n for p, n in conns.items() if master.pins.get(p) == 'output']
        seen = set()
        while outputs and len(near) < 24:
            net = outputs.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in base.sinks.get(net, ()):
                if sink == 'port':
                    continue
                sink_name = base_netlist.inst_names[sink]
                if sink_name.startswith(patcher.prefix) or sink_name in dict(flop_names):
                    outputs.extend(output_nets(base, sink))
                elif sink_name not in near:
                    near.append(sink_name)
        clock_net = None
        if root is not None:
            local = collections.Counter()
            for near_name in near:
                near_index = base_netlist.inst_index.get(near_name)
                if near_index is not None and base.kind[near_index] in ('ff', 'latch'):
                    net = base_netlist.inst_conns[near_index].get('CLK')
                    if net in leaves[root]:
                        local[net] += 1
            if local:
                clock_net = local.most_common(1)[0][0]
            elif leaves[root]:
                clock_net = leaves[root].most_common(1)[0][0]
        conns[clock_pin] = clock_net
        pins = {p: conns.get(p) for p in master.pins if master.pins[p] in ('input', 'output')}
        flops.append({'name': name, 'master': base_netlist.inst_masters[index], 'pins': pins,
                      'clock_driver': root, 'near': near})
    nets = [n for n in patcher.nets if n in used or any(n in f['pins'].values() for f in flops)]

    # Rewires of one pin fold into one line.
    final = collections.OrderedDict()
    for entry in patcher.rewires:
        key = (entry['inst'], entry['pin'])
        if key in final:
            final[key]['to'] = entry['to']
        else:
            final[key] = dict(entry)
    removed_set = set(removed)
    rewires = [e for e in final.values() if e['from'] != e['to'] and e['inst'] not in removed_set
               and not e['inst'].startswith(patcher.prefix) and e['inst'] not in dict(flop_names)]
    return {'converged': converged, 'history': history, 'probes': probes, 'cec_rounds': patcher.cec_rounds, 'cells': patcher.cells, 'flops': flops,
            'nets': nets, 'rewire': rewires, 'removed': sorted(removed), 'dropped': len(dropped)}


def write_outputs(args, result):
    patch = {'cells': result['cells'], 'flops': result['flops'], 'nets': result['nets'],
             'rewire': result['rewire'], 'removed': result['removed']}
    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1)
        handle.write('\n')
    check = result['check']
    masters = collections.Counter(c['master'] for c in result['cells'])
    added = len(result['cells']) + len(result['flops'])
    lines = [
        'base      %s' % args.base,
        'new       %s' % args.new,
        'result    %s' % ('PASS' if result['pass'] else 'FAIL'),
        '',
        'registers paired by next state (new -> base): %d' % len(result['alias']),
    ]
    lines += ['  %s -> %s' % (k[4:], v[4:]) for k, v in sorted(result['alias'].items())]
    lines.append('new registers: %d' % len(result['new_registers']))
    lines += ['  %s' % k for k in result['new_registers']]
    lines.append('registers only in the base: %d' % len(result['base_only']))
    lines += ['  %s' % k for k in result['base_only']]
    lines.append('clock gates and macros without a base instance of the same name: %d' %
                 len(result['unmatched_boundary']))
    lines += ['  %s' % k for k in result['unmatched_boundary']]
    lines += ['', 'word set   iteration  differing  changed  patch points  pins moved  cells']
    for row in result['history']:
        lines.append('%-9s  %9d  %9d  %7d  %12d  %10d  %5d' % (
            '%s %d' % (row['kind'], row['round'] + 1), row['iteration'], row['differ'], row['changed'], row['patch_points'], row['moved'], row['cells']))
    lines.append('word sets through the affected cones while building: %d' % result['probes'])
    lines.append('equivalence checks while building: %d' % result['cec_rounds'])
    lines += ['', 'cells added: %d gates and %d registers (limit %d)' % (
        len(result['cells']), len(result['flops']), args.limit)]
    lines += ['  %-28s %d' % (m, n) for m, n in sorted(masters.items())]
    if getattr(result.get('patcher'), 'absorbed', None) is not None:
        lines.append('join gates merged into their reader: %d' % result['patcher'].absorbed)
    lines.append('pins rewired: %d' % len(result['rewire']))
    lines.append('base cells left without load, to remove: %d' % len(result['removed']))
    lines.append('patch gates built and dropped again: %d' % result['dropped'])
    for flop in result['flops']:
        lines.append('register %s: %s, clock %s from %s' % (
            flop['name'], flop['master'], flop['pins'].get('CLK'), flop['clock_driver']))
    lines += ['', 'endpoint check on fresh vectors: %s' % ('PASS' if check['pass'] else 'FAIL'),
              '  endpoints %d, words %d bits (half of them with the new registers at 0)' % (
                  check['endpoints'], check['vectors']),
              '  endpoints the change reaches %d, on %d more bits, %d of every set showing the change' % (
                  check['affected'], check['probe_vectors'], 2 * check['focus'])]
    for label in ('missing', 'extra', 'differ', 'reach'):
        if check[label]:
            lines.append('  %s: %d, first %s' % (label, len(check[label]), ', '.join(check[label][:10])))
    if result['cec']:
        lines += ['', 'combinational equivalence of %d endpoints by ABC cec: %s' % (
            result['cec']['outputs'], 'PASS' if result['cec']['equivalent'] else 'FAIL'),
            '  ' + result['cec']['line']]
    else:
        lines += ['', 'combinational equivalence by ABC cec: not run']
    if not result['converged']:
        lines.append('  the patch did not converge within %d iterations' % args.iterations)
    if added > args.limit:
        lines.append('  the patch adds more cells than the limit')
    lines.append('run time %d s' % result['seconds'])
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    import threading
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 2)
