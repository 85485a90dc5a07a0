"""Bit-parallel random simulation of flat gate-level netlists.

Used by the routed functional ECO (scripts/ramp_eco.py) to find existing nets by
their function and to compare next states register by register between two
netlists. Register outputs, latch outputs, macro outputs and input ports are
the free variables; every other net is evaluated through the cells' Liberty
functions. Two netlists share a pattern set when their registers carry the same
names (the part of an instance name before '$', as the synthesis script writes
them), so a net of one can be compared with a net of the other.

This is simulation on random patterns, not a proof: the sign-off equivalence
check proves the finished layout.
"""

import hashlib
import re

import numpy as np

WORDS = 16  # 64 patterns a word


class Library:
    """Output functions and sequential cells of a Liberty file."""

    def __init__(self, path):
        self.functions = {}   # cell -> {output pin: python expression}
        self.inputs = {}      # cell -> [input pins]
        self.sequential = set()
        cell = pin = direction = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as file:
            for line in file:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    self.functions[cell] = {}
                    self.inputs[cell] = []
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None
                if cell is not None and re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped):
                    self.sequential.add(cell)
                if cell is not None and stripped.startswith('clock_gating_integrated_cell'):
                    self.sequential.add(cell)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == 'input':
                        self.inputs[cell].append(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and pin is not None and direction == 'output':
                    self.functions[cell][pin] = match.group(1)
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def compile(self, cell, pin):
        """The output function as a Python lambda over a dict of input arrays."""
        text = self.functions[cell][pin]
        tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def parse_or():
            left = parse_xor()
            while peek() in ('+', '|'):
                take()
                left = f'({left} | {parse_xor()})'
            return left

        def parse_xor():
            left = parse_and()
            while peek() == '^':
                take()
                left = f'({left} ^ {parse_and()})'
            return left

        def parse_and():
            left = parse_not()
            while peek() is not None and peek() not in ('+', '|', '^', ')'):
                if peek() in ('*', '&'):
                    take()
                left = f'({left} & {parse_not()})'
            return left

        def parse_not():
            if peek() == '!':
                take()
                value = f'(~{parse_not()})'
            else:
                value = parse_atom()
            while peek() == "'":
                take()
                value = f'(~{value})'
            return value

        def parse_atom():
            token = take()
            if token == '(':
                value = parse_or()
                if take() != ')':
                    raise ValueError(f'{cell}/{pin}: unbalanced {text}')
                return value
            if token == '0':
                return 'ZERO'
            if token == '1':
                return 'ONE'
            return f'v["{token}"]'

        expression = parse_or()
        if position != len(tokens):
            raise ValueError(f'{cell}/{pin}: unparsed {text}')
        return eval(f'lambda v, ZERO, ONE: {expression}')


class Netlist:
    """A flat structural Verilog module: instances and their pin nets."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}   # name -> (cell, {pin: net})
        self.inputs = []
        self.assigns = []     # (target, source)
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        for match in re.finditer(r'\binput\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', text):
            names = [self.name(part) for part in match.group(4).split(',')]
            for name in names:
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.append(f'{name}[{bit}]')
                else:
                    self.inputs.append(name)
        for match in re.finditer(r'\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);', text):
            self.assigns.append((self.name(match.group(1)), self.name(match.group(2))))
        pattern = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.S | re.M)
        for match in pattern.finditer(text):
            cell, name, body = match.group(1), match.group(2), match.group(3)
            if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])*(?:\s*\[\d+\])?)\s*\)', body):
                if net:
                    pins[pin] = self.name(net)
            self.instances[self.name(name)] = (cell, pins)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.outputs(cell, pins)
            for pin in outputs:
                self.drivers[pins[pin]] = (name, pin)

    @staticmethod
    def name(text):
        text = text.strip()
        if text.startswith('\\'):
            text = text[1:]
        return re.sub(r'\s+', '', text)

    def outputs(self, cell, pins):
        if cell in self.library.functions:
            inputs = set(self.library.inputs[cell])
            return [pin for pin in pins if pin not in inputs]
        # a macro: every pin whose name reads as an output
        return [pin for pin in pins if re.match(r'^[AB]_DOUT', pin)]

    @staticmethod
    def register_name(instance):
        return instance.split('$')[0]


class Simulation:
    """Values of every net of a netlist for a shared set of random patterns."""

    def __init__(self, netlist, seed_values, words=WORDS):
        self.netlist = netlist
        self.words = words
        self.values = {}
        self.zero = np.zeros(words, dtype=np.uint64)
        self.one = ~self.zero
        library = netlist.library
        combinational = []
        for name, (cell, pins) in netlist.instances.items():
            if cell in library.sequential or cell not in library.functions:
                for pin in netlist.outputs(cell, pins):
                    key = f'{netlist.register_name(name)}/{pin}'
                    self.values[pins[pin]] = seed_values(key, pins[pin])
            else:
                combinational.append(name)
        for port in netlist.inputs:
            self.values[port] = seed_values(f'port:{port}', port)
        self.values.setdefault('1\'b0', self.zero)
        self.values.setdefault('1\'b1', self.one)
        # evaluate in topological order
        compiled = {}
        waiting = {}
        ready = []
        missing = {}
        for name in combinational:
            cell, pins = netlist.instances[name]
            needs = [pins[pin] for pin in library.inputs[cell] if pin in pins]
            count = sum(1 for net in set(needs) if net not in self.values)
            missing[name] = count
            if count == 0:
                ready.append(name)
            for net in set(needs):
                if net not in self.values:
                    waiting.setdefault(net, []).append(name)
        assigns = {}
        for target, source in netlist.assigns:
            assigns.setdefault(source, []).append(target)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            cell, pins = netlist.instances[name]
            inputs = {pin: self.values[pins[pin]] for pin in library.inputs[cell] if pin in pins}
            for pin, function in library.functions[cell].items():
                if pin not in pins:
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = library.compile(cell, pin)
                value = compiled[key](inputs, self.zero, self.one)
                self.set(pins[pin], value, waiting, missing, ready, assigns)
        self.unevaluated = [name for name in combinational if missing[name] > 0]

    def set(self, net, value, waiting, missing, ready, assigns):
        pending = [(net, value)]
        while pending:
            net, value = pending.pop()
            if net in self.values:
                continue
            self.values[net] = value
            for user in waiting.pop(net, []):
                missing[user] -= 1
                if missing[user] == 0:
                    ready.append(user)
            for target in assigns.get(net, []):
                pending.append((target, value))

    def value(self, net):
        return self.values.get(net)


def seeded(seed=1, words=WORDS, override=None):
    """A function that gives each free variable's name its own random words,
    the same in every netlist and in every order of asking. override(net)
    may give the words of a register output or port by its net's name, where
    plain random patterns would seldom reach a condition."""
    cache = {}

    def values(key, net):
        if override is not None:
            value = override(net)
            if value is not None:
                return value
        if key not in cache:
            digest = hashlib.sha256(f'{seed}:{key}'.encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], 'little'))
            cache[key] = generator.integers(0, 2**64, size=words, dtype=np.uint64)
        return cache[key]
    return values
