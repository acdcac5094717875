# Bit-parallel simulation of a mapped netlist

import collections
import gzip
import hashlib
import os
import re

import numpy as np

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def load_liberty_file(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    cells = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)direction\s*:\s*"?(\w+)', body, re.S):
            pins[bus.group(1)] = (bus.group(3), None)
        cells[match.group(1)] = pins
    return cells


def load_liberty_functions(lib_dir):
    cells = {}
    for name in sorted(os.listdir(lib_dir)):
        if '_SS_' in name and re.search(r'\.lib(\.gz)?$', name):
            cells.update(load_liberty_file(os.path.join(lib_dir, name)))
    return cells


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
            for name in (item.strip() for item in names.split(',')):
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = direction
                else:
                    self.ports[name] = direction
        self.insts = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', body):
                value = value.strip()
                if value.startswith('{'):
                    nets = [item.strip().lstrip('\\') for item in value[1:-1].split(',')]
                    for bit, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{bit}]'] = net
                elif value:
                    pins[pin] = value.lstrip('\\')
            self.insts[name.lstrip('\\')] = (cell, pins)
        for target, source in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M):
            self.insts[f'assign:{target}'] = ('assign', {'A': source.lstrip('\\'), 'Y': target.lstrip('\\')})
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                direction, function = self.pin_info(cell, pin)
                if direction == 'output':
                    self.driver[net] = (name, pin, function)
                elif direction == 'input':
                    self.loads[net].append((name, pin))

    def pin_info(self, cell, pin):
        if cell == 'assign':
            return ('output', 'A') if pin == 'Y' else ('input', None)
        if cell not in self.cells:
            raise SystemExit(f'no Liberty view for cell {cell}')
        base = pin.split('[')[0]
        return self.cells[cell].get(pin) or self.cells[cell].get(base) or (None, None)

    def inputs_of(self, net):
        name, _, _ = self.driver[net]
        cell, pins = self.insts[name]
        return [value for pin, value in pins.items() if self.pin_info(cell, pin)[0] == 'input']

    def is_source(self, net):
        if net not in self.driver:
            return True
        function = self.driver[net][2]
        if function is None:
            return True
        if re.fullmatch(r'\s*[01]\s*', function):
            return False
        return re.search(r'\bI?QN?\b|VDD|VSS', function) is not None

    def source_key(self, net):
        if net in self.ports:
            return 'port:' + net
        if net not in self.driver:
            return 'undriven:' + net
        name, pin, _ = self.driver[net]
        return f'cell:{name}/{pin}'

    def flops(self):
        return {name: pins for name, (cell, pins) in self.insts.items()
                if cell.startswith(('SDF', 'DFF')) and 'D' in pins}


def random_words(key, words, seed):
    digest = hashlib.sha256(f'{seed}:{key}'.encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], 'little'))
    return generator.integers(0, 2**63, words, dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, words, dtype=np.uint64)


def simulate(netlist, words, seed, preset):
    values = {}
    nets = set(netlist.loads) | set(netlist.driver)
    for net in nets:
        if netlist.is_source(net):
            key = netlist.source_key(net)
            values[net] = preset[key] if key in preset else random_words(key, words, seed)
    pending = {}
    users = collections.defaultdict(list)
    for net in netlist.driver:
        if netlist.is_source(net):
            continue
        inputs = [value for value in netlist.inputs_of(net) if not netlist.is_source(value)]
        pending[net] = len(inputs)
        for value in inputs:
            users[value].append(net)
    ready = [net for net, count in pending.items() if count == 0]
    compiled = {}
    zero = np.zeros(words, np.uint64)
    ones = np.full(words, ALL_ONES)
    while ready:
        net = ready.pop()
        name, pin, function = netlist.driver[net]
        cell, pins = netlist.insts[name]
        if function not in compiled:
            expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b([A-Z]\w*)\b', r'v["\1"]', expression)
            expression = re.sub(r'\b1\b', 'ONE', re.sub(r'\b0\b', 'ZERO', expression))
            compiled[function] = compile(expression, function, 'eval')
        inputs = {key: values[value] for key, value in pins.items()
                  if netlist.pin_info(cell, key)[0] == 'input'}
        values[net] = eval(compiled[function], {'v': inputs, 'ONE': ones, 'ZERO': zero})
        for user in users[net]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    unresolved = [net for net, count in pending.items() if count > 0]
    if unresolved:
        raise SystemExit(f'{len(unresolved)} nets lie on a combinational loop, for example {unresolved[0]}')
    return values


def pack(bits):
    words = bits.astype(np.uint64).reshape(-1, 64)
    return (words << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)
